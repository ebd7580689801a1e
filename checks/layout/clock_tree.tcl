set odb_file $::env(ODB)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set out $::env(CHECK_OUT)
set sdc_file [file normalize constraints/spfi_port_$mode.sdc]
set insertion_limit 3.0
set skew_limit 0.6
set limited_clock core_clk
set limited_mode func
set limited_corner slow_1p08V_125C

# LIBRARIES
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one
set macro_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(MACRO_NAMES) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$macro_corner.lib
}
read_db $odb_file
set block [ord::get_db_block]

# PARASITICS
# The database counts as routed when any signal net has wires; the extracted SPEF is then required
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set unannotated {}
if {$routed} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    foreach line [lrange [split [sta::redirect_string_end] \n] 1 end] {
        if {[string trim $line] ne ""} {
            dict set unannotated [string trim $line] 1
        }
    }
} else {
    source $::env(FLOW_DIR)/rc.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, the database is not routed"
}
puts "parasitics $parasitics"

# CONSTRAINTS
# Sourced at top level so that the SDC's own variables stay readable here
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
set failures {}
if {[info exists clock_max_slew]} {
    set slew_limit $clock_max_slew
} else {
    lappend failures "[file tail $sdc_file] defines no clock_max_slew"
    set slew_limit ""
}
sta::worst_slack_cmd max

# CLOCK NETWORK
# Every pin that the clock reaches as a clock, found from the source forward through the timing graph.
# A pin that case analysis stops (the link clock gate in linkoff) carries no arrival and is not
# followed. A load pin with no onward clock edge ends the tree there.
proc clock_arrives {pin clock_name} {
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> name] && $name eq $clock_name} {
                    $paths finish
                    return 1
                }
            }
            $paths finish
        }
    }
    return 0
}

proc clock_network {clock} {
    set clock_name [get_name $clock]
    set seen {}
    set ends {}
    set queue [get_property $clock sources]
    foreach pin $queue {
        dict set seen $pin 1
    }
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set onward 0
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set next [$edge to_pin]
                if {$next eq $pin || ![sta::is_clock $next] || ![clock_arrives $next $clock_name]} {
                    continue
                }
                set onward 1
                if {![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
            $edges finish
        }
        if {!$onward} {
            lappend ends $pin
        }
    }
    return [list [dict keys $seen] $ends]
}

# The edge of the clock pin that launches or captures, from its clock-to-output arc; rise where it has none
proc active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    set active rise
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $active
}

# Early and late arrival of one clock's edge at a pin, in ns from that edge at the source
proc arrival {pin clock_name edge} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne $clock_name} {
                continue
            }
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $name] time $source_edge]}]]
            if {[dict exists $found $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $side]]
            }
            dict set found $side $time
        }
        $paths finish
    }
    return $found
}

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}

set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    dict set register_pins $pin 1
}
set unclocked $register_pins

# SINKS PER CLOCK
# Insertion and skew take each arrival midway between the early and the late path, which leaves out the
# SDC's 5% derates. The derated extremes are printed beside them.
set summary {}
set slews {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [clock_network $clock] network ends
    set flop_arrivals {}
    set macro_arrivals {}
    set late_max 0.0
    set early_min ""
    set other_ends {}
    set first ""
    set last ""
    foreach pin $ends {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq [sta::top_instance]} {
            lappend other_ends [get_full_name $pin]
            continue
        }
        set macro [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
        if {!$macro && ![dict exists $register_pins $pin]} {
            lappend other_ends [get_full_name $pin]
            continue
        }
        set times [arrival $pin $name [active_edge $pin]]
        if {![dict exists $times max] || ![dict exists $times min]} {
            lappend failures "no arrival of $name at [get_full_name $pin]"
            continue
        }
        set time [expr {([dict get $times min] + [dict get $times max]) / 2.0}]
        set late_max [expr {max($late_max, [dict get $times max])}]
        set early_min [expr {$early_min eq "" ? [dict get $times min] : min($early_min, [dict get $times min])}]
        if {$macro} {
            lappend macro_arrivals $time
        } else {
            lappend flop_arrivals $time
        }
        if {$first eq "" || $time < [lindex $first 0]} {
            set first [list $time [get_full_name $pin]]
        }
        if {$last eq "" || $time > [lindex $last 0]} {
            set last [list $time [get_full_name $pin]]
        }
    }
    set sinks [expr {[llength $flop_arrivals] + [llength $macro_arrivals]}]
    if {$sinks == 0} {
        puts [format "%-8s no sinks in this mode" $name]
        continue
    }
    set insertion [lindex $last 0]
    set skew [expr {$insertion - [lindex $first 0]}]
    puts [format "%-8s %5d register and %2d macro clock pins, insertion %.3f ns, skew %.3f ns" \
        $name [llength $flop_arrivals] [llength $macro_arrivals] $insertion $skew]
    puts [format "         with derates: latest late arrival %.3f ns, earliest early %.3f ns, spread %.3f ns" \
        $late_max $early_min [expr {$late_max - $early_min}]]
    puts [format "         earliest %.3f ns at %s" {*}$first]
    puts [format "         latest   %.3f ns at %s" {*}$last]
    if {[llength $macro_arrivals]} {
        set macro_mean [mean $macro_arrivals]
        set flop_mean [mean $flop_arrivals]
        puts [format "         macro pins mean %.3f ns, registers mean %.3f ns, macros lead by %.3f ns" \
            $macro_mean $flop_mean [expr {$flop_mean - $macro_mean}]]
        dict set summary $name macro_early [format %.3f [expr {$flop_mean - $macro_mean}]]
    }
    if {[llength $other_ends]} {
        puts "         [llength $other_ends] other ends of the tree: [lrange $other_ends 0 4]"
    }
    dict set summary $name insertion [format %.3f $insertion]
    dict set summary $name skew [format %.3f $skew]
    dict set summary $name sinks $sinks
    if {$name eq $limited_clock && $mode eq $limited_mode && $corner eq $limited_corner} {
        if {$insertion > $insertion_limit} {
            lappend failures [format "%s insertion %.3f ns over %.1f" $name $insertion $insertion_limit]
        }
        if {$skew > $skew_limit} {
            lappend failures [format "%s skew %.3f ns over %.1f" $name $skew $skew_limit]
        }
        # The plan's 48 macro clock pins must all be on the tree
        if {[llength $macro_arrivals] != 48} {
            lappend failures "$name reaches [llength $macro_arrivals] of 48 macro clock pins"
        }
    }

    # Slew at every pin of this clock's tree. The clock port itself is left out, since its slew is the
    # SDC's driving cell and the root buffer's input carries it too.
    set clock_slew 0.0
    foreach pin $network {
        if {[$pin instance] eq [sta::top_instance]} {
            continue
        }
        if {[dict exists $unannotated [get_full_name $pin]] && [$pin net] ne "NULL"} {
            lappend failures "clock net driven by [get_full_name $pin] has no extracted parasitics"
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        dict set slews $pin $slew
        set clock_slew [expr {max($clock_slew, $slew)}]
    }
    dict set summary $name slew [format %.3f $clock_slew]
    foreach pin $ends {
        dict unset unclocked $pin
    }
}
puts "[dict size $unclocked] register clock pins without a clock in this mode"

# CLOCK SLEW
set ranked [lsort -real -decreasing -stride 2 -index 1 $slews]
set over 0
foreach {pin slew} $ranked {
    if {$slew_limit ne "" && $slew > $slew_limit} {
        incr over
    }
}
puts "clock slew over [dict size $slews] tree pins, limit [expr {$slew_limit eq "" ? "none" : "$slew_limit ns"}], $over over"
foreach {pin slew} [lrange $ranked 0 19] {
    set inst [$pin instance]
    puts [format "  %.3f ns  %-16s %s" $slew [get_name [$inst liberty_cell]] [get_full_name $pin]]
}
set worst_slew [expr {[dict size $slews] ? [lindex $ranked 1] : 0.0}]
if {$over} {
    lappend failures [format "%d clock pins over %.3f ns of slew, worst %.3f ns at %s" $over $slew_limit $worst_slew [get_full_name [lindex $ranked 0]]]
}

# RESULT
set handle [open $out/$mode.$corner.result w]
puts $handle [list mode $mode corner $corner parasitics $parasitics slew_limit $slew_limit worst_slew [format %.3f $worst_slew] \
    clocks $summary failures $failures]
close $handle
if {[llength $failures]} {
    puts "FAIL clock_tree $mode $corner: [join $failures {; }]"
    exit 1
}
puts [format "PASS clock_tree %s %s: worst clock slew %.3f ns of %s" $mode $corner $worst_slew $slew_limit]
