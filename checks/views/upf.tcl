set name views_upf
set upf_file $::env(VIEWS)/spfi_port.upf
set netlist $::env(VIEWS)/spfi_port.pwr.v

proc fail {why} {
    puts "FAIL $::name $why"
    exit 1
}

foreach path [list $upf_file $netlist] {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing view $path"
    }
}

# POWER INTENT
# The UPF is read by a plain interpreter in which each UPF command only records its arguments
set upf_commands {}
proc record {command args} {
    lappend ::upf_commands [list $command {*}$args]
}
set reader [interp create -safe]
foreach command {upf_version set_scope create_power_domain create_supply_port create_supply_net connect_supply_net
                 set_domain_supply_net add_port_state create_pst add_pst_state set_isolation} {
    interp alias $reader $command {} record $command
}
set handle [open $upf_file]
set text [read $handle]
close $handle
if {[catch {$reader eval $text} message]} {
    fail "the UPF does not read: $message"
}
interp delete $reader

proc option {arguments key} {
    set index [lsearch -exact $arguments $key]
    return [expr {$index < 0 ? "" : [lindex $arguments $index+1]}]
}

set domains {}
set supply_ports {}
set isolation {}
foreach entry $upf_commands {
    set arguments [lassign $entry command]
    switch $command {
        create_power_domain {
            dict lappend domains [lindex $arguments 0] {*}[option $arguments -elements]
        }
        create_supply_port {
            lappend supply_ports [lindex $arguments 0]
        }
        set_isolation {
            foreach pair [option $arguments -instance] {
                dict set isolation [string map {/ .} [lindex $pair 0]] [option $arguments -isolation_power_net]
            }
        }
    }
}
if {![dict exists $domains PD_LINK]} {
    fail "the UPF has no PD_LINK"
}
set link_elements [dict get $domains PD_LINK]

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $netlist
link_design spfi_port
set block [ord::get_db_block]

set netlist_ports [lmap net {VDD_CORE VDD_LINK VSS} {expr {[$block findBTerm $net] eq "NULL" ? [continue] : $net}}]
set errors {}
if {[lsort $netlist_ports] ne [lsort $supply_ports]} {
    lappend errors "supply ports: UPF {$supply_ports}, netlist {$netlist_ports}"
}

# A cell belongs to PD_LINK when the UPF names it or an instance above it; the flat netlist keeps the
# hierarchy in its names, joined by dots
proc in_upf_link {name} {
    foreach element $::link_elements {
        if {$name eq $element || [string first $element. $name] == 0} {
            return 1
        }
    }
    return 0
}

set on_link 0
set in_link 0
set only_netlist {}
set only_upf {}
set supplies {}
set cells {}
foreach inst [$block getInsts] {
    set cell [string map {\\ {}} [$inst getName]]
    set power {}
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] eq "POWER" && [$pin getNet] ne "NULL" && [[$pin getNet] getName] ni $power} {
            lappend power [[$pin getNet] getName]
        }
    }
    dict set cells $cell $power
    dict incr supplies [join $power +]
    set link_supply [expr {"VDD_LINK" in $power}]
    set link_upf [in_upf_link $cell]
    incr on_link $link_supply
    incr in_link $link_upf
    if {$link_supply && !$link_upf} {
        lappend only_netlist $cell
    } elseif {$link_upf && !$link_supply} {
        lappend only_upf $cell
    }
    if {[llength $power] != 1} {
        lappend errors "$cell has power pins on {$power}"
    }
}
if {[llength $only_netlist]} {
    lappend errors "[llength $only_netlist] cells on VDD_LINK outside PD_LINK, first [lindex $only_netlist 0]"
}
if {[llength $only_upf]} {
    lappend errors "[llength $only_upf] cells of PD_LINK not on VDD_LINK, first [lindex $only_upf 0]"
}

# Each clamp that the isolation strategy names exists and sits on its isolation supply
set clamps_found 0
dict for {clamp supply} $isolation {
    if {![dict exists $cells $clamp]} {
        lappend errors "no isolation cell $clamp in the netlist"
    } elseif {[dict get $cells $clamp] ne $supply || [in_upf_link $clamp]} {
        lappend errors "isolation cell $clamp on [dict get $cells $clamp], the UPF asks for $supply outside PD_LINK"
    } else {
        incr clamps_found
    }
}

puts "UPF: domains [dict keys $domains], PD_LINK [llength $link_elements] elements, supply ports {$supply_ports}, [dict size $isolation] isolation cells"
puts "netlist: [dict size $cells] cells, by supply $supplies; $on_link on VDD_LINK, $in_link in PD_LINK by the UPF"
foreach error $errors {
    puts "ERROR $error"
}
if {[llength $errors]} {
    fail "[llength $errors] errors, first: [lindex $errors 0]"
}
puts "PASS $name $on_link cells on VDD_LINK, all in PD_LINK and none else; $clamps_found clamps on VDD_CORE"
