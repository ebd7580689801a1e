source $::env(FLOW_DIR)/common.tcl

# A second round starts from the first one's database
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set stage [file tail $out]
load_stage $from both
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) -clock $::env(CTS_CLOCK_LAYERS)
set_dont_use $::env(PLACE_DONT_USE)

# The resizer counts antenna diodes as fanout, which the sign-off does not, and split a net of five
# diodes with a buf_1 that then drove a macro's enables across a macro row at 2.05 ns of slew (trial
# on the r07 RTL). The diodes leave their nets ahead of the parasitics, which the resizer would
# otherwise find out of date, and come back after the repair.
set diodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        set pin [$inst findITerm A]
        if {[$pin getNet] ne "NULL"} {
            lappend diodes $pin [$pin getNet]
            $pin disconnect
        }
    }
}

# PARASITICS
# The routed wires, extracted in a session of their own, are read at both corners. The global routes'
# estimate comes first, so that the resizer has Steiner trees to buffer along and estimates the nets
# that it changes; on extracted wires alone it fell back to wire load models and could not rebuffer.
# A second round estimates from placement: the first round's global routes left a net whose tree
# the resizer could not build (RSZ-0074 on r10).
estimate_parasitics [expr {$from eq "route" ? "-global_routing" : "-placement"}]
read_spef -corner slow $out/$design.$from.slow.spef
read_spef -corner fast $out/$design.$from.fast.spef
proc summary {label} {
    upvar #0 out out
    set handle [open $out/timing_$label.txt w]
    puts $handle "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $handle "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $handle "hold_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    puts $handle "hold_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
    close $handle
}
summary before
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/worst_paths_before.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/worst_hold_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_before.rpt

# A second round that finds nothing to repair passes the first round's database on unchanged
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [sta::redirect_string_end]
if {$from ne "route" && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
    && ![string match *VIOLATED* $electrical]} {
    foreach {pin net} $diodes {
        $pin connect $net
    }
    set handle [open $out/eco.txt w]
    puts $handle "repair skipped, no violation on the extracted wires"
    close $handle
    write_db $out/$design.$stage.odb
    file copy -force $build/$from/$design.scandef $out/$design.scandef
    exit
}

# REPAIR
# Only new and resized cells may move, so every placed cell is locked around the legalization
set before [cell_names]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# A buffer that a macro output drives alone goes beside the macro's pin, in the channel, so that the
# macro drives a short wire. On r22 the global route's repair had put one 200 um away, the resizer
# leaves a net driven by a macro as it is, and the pin read 66 fF against its 64 fF limit once routed.
# A moved buffer is legalized and its nets laid again like a new cell's.
set relocated {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {![$pin isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads [lsearch -all -inline -not [lmap load [$net getITerms] {expr {$load eq $pin ? "" : $load}}] {}]
        if {[llength $loads] != 1} {
            continue
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$pin getAvgXY] found px py
        lassign [$inst getLocation] x y
        if {abs($x - $px) + abs($y - $py) < [dbu 40]} {
            continue
        }
        set height [[$inst getMaster] getHeight]
        set below [expr {$py - [$box yMin] < [$box yMax] - $py}]
        set y [expr {$below ? [$box yMin] - 2 * $height : [$box yMax] + $height}]
        $inst setLocation [expr {$px - [[$inst getMaster] getWidth] / 2}] $y
        dict set relocated [$inst getName] 1
        puts "macro output buffer [$inst getName] moved beside [$macro getName]/[[$pin getMTerm] getName]"
    }
}
set diode_nets {}
foreach {pin net} $diodes {
    $pin connect $net
    dict set diode_nets [$net getName] $net
}
adopt_new_cells $before
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $relocated $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize $stage
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
set moved [connect_link_supply]

# The wires of every net whose pins changed or moved are taken up, and the router lays them again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
        || [dict exists $relocated $name]} {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
# The nets that the diodes left and rejoined are laid again too
dict for {name net} $diode_nets {
    dict set touched $name $net
}
# Nets under the trunk's non-default rule are laid again whole: left as they were, the router's
# incremental pass broke seven of them open (r07)
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
set route_args [list -output_drc $out/drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# The rerouted nets break the ratio again (16 nets on r07), so diodes and a route follow as in routing
set before [cell_names]
set rounds 0
while {[check_antennas -report_file $out/antennas_round$rounds.rpt] && $rounds < $::env(ROUTE_ANTENNA_ROUNDS)} {
    repair_antennas sg13g2_antennanp -iterations 1
    adopt_new_cells $before
    regroup_diodes
    global_connect
    incr moved [connect_link_supply]
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $out/antennas.rpt

# REPORTS
set handle [open $out/eco.txt w]
puts $handle "cells_added [expr {[llength [$block getInsts]] - [dict size $masters]}]"
puts $handle "nets_rerouted [dict size $touched]"
puts $handle "link_supply_moved $moved"
puts $handle "antenna_rounds $rounds"
close $handle
write_db $out/$design.$stage.odb
file copy -force $build/$from/$design.scandef $out/$design.scandef
