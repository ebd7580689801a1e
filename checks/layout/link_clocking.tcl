set odb_file $::env(ODB)
set link_gate_pattern u_link_clkgate.*

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACRO_NAMES) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_db $odb_file
set block [ord::get_db_block]
set link_supply [$block findNet VDD_LINK]
set link_region [$block findRegion LINK]
if {$link_supply eq "NULL" || $link_region eq "NULL"} {
    error "no net VDD_LINK or region LINK in $odb_file"
}
set link_box [lindex [$link_region getBoundaries] 0]

# A cell of the link group, on VDD_LINK, or placed inside the link region
proc in_link_domain {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] eq "LINK"} {
        return 1
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$::link_box xMax] && [$box xMax] > [$::link_box xMin]
        && [$box yMin] < [$::link_box yMax] && [$box yMax] > [$::link_box yMin]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER" && [$iterm getNet] eq $::link_supply} {
            return 1
        }
    }
    return 0
}

# SINKS
# Register clock pins from the Liberty views (flops and latches), the CLK pin of every clock gate and
# every clock pin of the macros
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    dict set sinks [sta::sta_to_db_pin $pin] 1
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                dict set sinks $iterm 1
            }
        }
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        dict set sinks [$inst findITerm CLK] 1
    }
}

# TRACE
# From a clock net back to a port: the cells on the way, driver first. A cell with one signal input is
# passed through that input, a clock gate through its CLK pin. Results are kept per net, since the
# sinks share the upper tree.
set traced {}
proc trace {net} {
    global traced
    set name [$net getName]
    if {[dict exists $traced $name]} {
        return [dict get $traced $name]
    }
    dict set traced $name [list "" {} "loop at net $name"]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            dict set traced $name [list [$bterm getName] {} ""]
            return [dict get $traced $name]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        dict set traced $name [list "" {} "net $name has no driver"]
        return [dict get $traced $name]
    }
    set inst [$driver getInst]
    set inputs {}
    set clock_input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                set clock_input $iterm
            }
        }
    }
    if {$clock_input eq "" && [llength $inputs] == 1} {
        set clock_input [lindex $inputs 0]
    }
    if {$clock_input eq ""} {
        set result [list "" [list $inst] "cannot pass [$inst getName] ([[$inst getMaster] getName])"]
    } else {
        lassign [trace [$clock_input getNet]] port cells problem
        set result [list $port [linsert $cells 0 $inst] $problem]
    }
    dict set traced $name $result
    return $result
}

# CORE AND LINK SINKS
set core_sinks 0
set link_sinks 0
set ports {}
set faults {}
set link_cells_seen {}
foreach iterm [dict keys $sinks] {
    set inst [$iterm getInst]
    set sink "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [trace $net] port cells problem
    if {$problem ne ""} {
        lappend faults "$sink: $problem"
        continue
    }
    dict incr ports $port
    set gated 0
    set link_cells {}
    foreach cell $cells {
        if {[string match $link_gate_pattern [$cell getName]]} {
            set gated 1
        }
        if {[in_link_domain $cell]} {
            lappend link_cells $cell
        }
    }
    if {[in_link_domain $inst]} {
        incr link_sinks
        if {!$gated} {
            lappend faults "link sink $sink is clocked from $port without $link_gate_pattern"
        }
    } else {
        incr core_sinks
        if {[llength $link_cells]} {
            lappend faults "core sink $sink is clocked through VDD_LINK cell [[lindex $link_cells 0] getName]"
        }
        if {$gated} {
            lappend faults "core sink $sink is clocked through $link_gate_pattern"
        }
    }
}

# RESULT
puts "core sinks $core_sinks, link sinks $link_sinks, clock ports: $ports"
foreach fault [lrange $faults 0 19] {
    puts "  $fault"
}
if {$core_sinks == 0 || $link_sinks == 0} {
    lappend faults "no core or no link sinks found"
}
if {[llength $faults]} {
    puts "FAIL link_clocking: [llength $faults] faults, first: [lindex $faults 0]"
    exit 1
}
puts "PASS link_clocking: $core_sinks core clock pins reach their port through no VDD_LINK cell and not through\
      $link_gate_pattern, $link_sinks link clock pins all pass it"
