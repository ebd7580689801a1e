lassign $argv views out corners layout
set name views_netlists
set started [clock seconds]
set here [file dirname [file normalize [info script]]]
file mkdir $out

proc fail {why} {
    puts "FAIL $::name $why"
    exit 1
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

set errors {}
foreach {kind file} {logic spfi_port.v supply spfi_port.pwr.v} {
    set netlist $views/$file
    if {![file readable $netlist] || [file size $netlist] == 0} {
        fail "missing view $netlist"
    }
    set log $out/link_$kind.log
    file delete -force $out/instances_$kind.txt
    set failed [catch {exec env VIEW_NETLIST=$netlist VIEW_NETLIST_KIND=$kind VIEW_INSTANCES=$out/instances_$kind.txt \
        openroad -exit -no_init -threads $::env(NUM_CORES) [file join $here netlist_link.tcl] > $log 2>@1}]
    set text [read_file $log]
    if {![regexp -line {^LINKED cells (\d+) masters (\d+) without_liberty (\d+) open_supply_pins (\d+) supply_ports \{(.*)\}$} \
            $text -> cells masters missing open ports]} {
        lappend errors "$file does not link: [lindex [regexp -all -inline -line {^\[ERROR.*$|^Error.*$} $text] 0]"
        continue
    }
    # An instance pin that the cell lacks is only warned of
    set unknown [regexp -all -line {STA-0201} $text]
    puts [format "%-17s %6d cells of %2d masters, %d without Liberty, %d unknown pins, %d open supply pins, supply ports %s" \
        $file $cells $masters $missing $unknown $open [expr {$ports eq "" ? "none" : $ports}]]
    if {$failed || $missing || $unknown || $open} {
        lappend errors "$file: $missing cells without Liberty, $unknown unknown pins, $open open supply pins"
    }
    if {$kind eq "supply" && $ports ne "VDD_CORE VDD_LINK VSS" || $kind eq "logic" && $ports ne ""} {
        lappend errors "$file has supply ports {$ports}"
    }
}

# Instance name and master, without the escapes of DEF, Verilog and SPEF
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc read_instances {path} {
    set found {}
    foreach line [split [string trim [read_file $path]] "\n"] {
        dict set found [plain [lindex $line 0]] [lindex $line 1]
    }
    return $found
}

# The first few names of a list, for a message
proc first {names} {
    set shown [lrange [lsort -dictionary $names] 0 4]
    return "[join $shown {, }][expr {[llength $names] > 5 ? ", ..." : ""}]"
}

# MASTERS WITHOUT DEVICES
# A master holds no device when the kit's CDL gives it an empty subcircuit. The macros are not in that
# file and count as devices.
if {![file readable $::env(CELL_CDL)]} {
    fail "missing kit netlist $::env(CELL_CDL)"
}
set cdl [open $::env(CELL_CDL)]
set empty {}
set current ""
while {[gets $cdl line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    set keyword [string toupper [lindex $words 0]]
    if {$keyword eq ".SUBCKT"} {
        set current [lindex $words 1]
        set devices 0
    } elseif {$keyword eq ".ENDS"} {
        if {$current ne "" && !$devices} {
            lappend empty $current
        }
        set current ""
    } elseif {$current ne "" && [llength $words] && ![string match {[*+.]*} $keyword]} {
        set devices 1
    }
}
close $cdl
if {[llength $empty] == 0} {
    lappend errors "no empty subcircuit in $::env(CELL_CDL)"
}

# INSTANCES OF THE LAYOUT
# Every instance of the final DEF whose master holds a device must be in the supply netlist, on the
# same master, and the netlist must hold nothing else
if {![file readable $layout]} {
    fail "missing layout $layout"
}
set def [open $layout]
set placed {}
set inside 0
while {[gets $def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master]} {
        dict set placed [plain $instance] $master
    }
}
close $def
if {[dict size $placed] == 0} {
    fail "no components in $layout"
}
foreach kind {supply logic} {
    if {![file readable $out/instances_$kind.txt]} {
        fail [join [concat $errors [list "no instance list of the $kind netlist"]] "; "]
    }
    set netlist_instances($kind) [read_instances $out/instances_$kind.txt]
}
set supply_instances $netlist_instances(supply)
set missing {}
set left_out 0
set wrong {}
dict for {instance master} $placed {
    if {$master in $empty} {
        incr left_out
    } elseif {![dict exists $supply_instances $instance]} {
        lappend missing $instance
    } elseif {[dict get $supply_instances $instance] ne $master} {
        lappend wrong $instance
    }
}
set extra [lmap instance [dict keys $supply_instances] {expr {[dict exists $placed $instance] ? [continue] : $instance}}]
puts [format "%-17s %6d of %d layout instances, %d without devices left out (%s)" spfi_port.pwr.v \
    [expr {[dict size $placed] - $left_out - [llength $missing]}] [dict size $placed] $left_out \
    [join [lsort -unique [lmap {instance master} $placed {expr {$master in $empty ? $master : [continue]}}]] { }]]
if {[llength $missing]} {
    lappend errors "spfi_port.pwr.v lacks [llength $missing] of the layout's instances with devices ([first $missing])"
}
if {[llength $wrong]} {
    lappend errors "spfi_port.pwr.v gives [llength $wrong] instances another master than the layout ([first $wrong])"
}
if {[llength $extra]} {
    lappend errors "spfi_port.pwr.v holds [llength $extra] instances that the layout lacks ([first $extra])"
}

# INSTANCES OF THE SPEF
# Every instance that a SPEF connects must be in the logic netlist, on the same master
set logic_instances $netlist_instances(logic)
foreach corner $corners {
    set path $views/spfi_port_$corner.spef
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing view $path"
    }
    set spef [open $path]
    set names {}
    set connected {}
    while {[gets $spef line] >= 0} {
        if {[string match {\*I *} $line]} {
            set reference [lindex $line 1]
            set instance [string range $reference 0 [expr {[string last : $reference] - 1}]]
            if {[dict exists $names $instance]} {
                set instance [dict get $names $instance]
            }
            dict set connected [plain $instance] [lindex $line 4]
        } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index full]} {
            dict set names $index $full
        }
    }
    close $spef
    if {[dict size $connected] == 0} {
        lappend errors "spfi_port_$corner.spef connects no instance"
        continue
    }
    set absent {}
    dict for {instance master} $connected {
        if {![dict exists $logic_instances $instance] || [dict get $logic_instances $instance] ne $master} {
            lappend absent $instance
        }
    }
    puts [format "%-17s %6d instances connected, %d not in spfi_port.v" spfi_port_$corner.spef [dict size $connected] [llength $absent]]
    if {[llength $absent]} {
        lappend errors "spfi_port.v lacks [llength $absent] instances of spfi_port_$corner.spef ([first $absent])"
    }
}

# SIMULATION MODELS
# The logic netlist elaborates with the kit's cell models and the macros' models
set models [list $::env(CELL_MODELS)/sg13g2_stdcell.v $::env(CELL_MODELS)/sg13g2_udp.v]
foreach model {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal} {
    lappend models $::env(SRAM_DIR)/verilog/$model.v
}
set log $out/elaborate.log
if {[catch {exec iverilog -g2012 -DFUNCTIONAL -s spfi_port -o $out/spfi_port.vvp $views/spfi_port.v {*}$models > $log 2>@1}]} {
    set text [read_file $log]
    set unresolved [regexp -all -line {Unknown module type} $text]
    lappend errors "spfi_port.v does not elaborate with the cell models: $unresolved unknown module types, see $log"
} else {
    puts "spfi_port.v        elaborates with the kit's cell models and the macro models"
}

if {[llength $errors]} {
    fail [join $errors "; "]
}
puts "PASS $name both netlists link with no unresolved cell and hold every instance with devices, [expr {[clock seconds] - $started}] s"
