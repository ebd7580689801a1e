source $::env(FLOW_DIR)/common.tcl

load_stage place both
set block [ord::get_db_block]
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) -clock $::env(CTS_CLOCK_LAYERS)
set_dont_use $::env(PLACE_DONT_USE)

# GEOMETRY
# The corridor runs between the data macros and the flag macros, the east column starts at the flag
# macros' east edge, channels are the gaps between facing macro rows, and the central band is the
# widest gap.
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
set data_east 0.0
set flag_west 1e9
set east_x 0.0
set rows {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[string match $::env(FLOORPLAN_MACRO_FLAG) [$inst getName]]} {
        set flag_west [expr {min($flag_west, [um [$box xMin]])}]
        set east_x [expr {max($east_x, [um [$box xMax]])}]
    } else {
        set data_east [expr {max($data_east, [um [$box xMax]])}]
    }
    lappend rows [list [um [$box yMin]] [um [$box yMax]]]
}
set corridor_x [expr {($data_east + $flag_west) / 2}]
set rows [lsort -real -index 0 -unique $rows]

set channels {}
set band {0 0}
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    set bottom [lindex $lower 1]
    set top [lindex $upper 0]
    set gap [expr {$top - $bottom}]
    if {$gap > [lindex $band 1] - [lindex $band 0]} {
        set band [list $bottom $top]
    }
    if {$gap > $::env(FLOORPLAN_CHANNEL) / 2.0 && $gap < $::env(FLOORPLAN_CHANNEL) * 2.0} {
        lappend channels [list $bottom $top]
    }
}
lassign $band band_bottom band_top
set band_y [expr {($band_bottom + $band_top) / 2}]
set north_channels {}
set south_channels {}
foreach channel $channels {
    if {[lindex $channel 0] >= $band_top} {
        lappend north_channels $channel
    } else {
        lappend south_channels $channel
    }
}
if {[llength $north_channels] != 2 || [llength $south_channels] != 2} {
    error "expected two channels on each side of the central band, found $channels (band $band)"
}
proc mid_of {intervals} {
    set sum 0.0
    foreach interval $intervals {
        set sum [expr {$sum + [lindex $interval 0] + [lindex $interval 1]}]
    }
    return [expr {$sum / (2 * [llength $intervals])}]
}
set clamp_box [lindex [[$block findRegion CLAMPS] getBoundaries] 0]
set clamp_x [expr {([um [$clamp_box xMin]] + [um [$clamp_box xMax]]) / 2}]
set clamp_east [um [$clamp_box xMax]]
set pin_y [um [[[$block findBTerm core_clk] getBBox] yMin]]
proc channel_name {channel} {
    return channel[expr {int([lindex $channel 0])}]
}

proc nearest_channel {y} {
    upvar #0 channels channels
    set best ""
    foreach channel $channels {
        set distance [expr {abs($y - ([lindex $channel 0] + [lindex $channel 1]) / 2)}]
        if {$best eq "" || $distance < $nearest} {
            set best $channel
            set nearest $distance
        }
    }
    return $best
}
puts "corridor x $corridor_x, east column from x $east_x, band $band_bottom to $band_top"
puts "channels north $north_channels south $south_channels"

# BUFFERS BY HAND
proc add_buffer {name master x y {group ""}} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [dbu [expr {$x - [um [$cell getWidth]] / 2}]] [dbu $y]
    $inst setPlacementStatus PLACED
    if {$group ne ""} {
        [$block findGroup $group] addInst $inst
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc drive {driver pins} {
    set net [[$driver findITerm X] getNet]
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

proc input_of {inst} {
    return [$inst findITerm A]
}

# SINKS OF CORE_CLK
# Every load of the pin's net is taken off it. Sinks of the clamp strip stay on a small branch of their
# own, macro clock pins go to the macro leaves and every other register to the branch of its area.
set clock_net [port_net core_clk]
set zones [dict create strip {} band {} east {} macro {}]
foreach channel $channels {
    dict set zones [channel_name $channel] {}
}
set gate_clock ""
foreach pin [$clock_net getITerms] {
    set inst [$pin getInst]
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    if {[[$inst getMaster] isBlock]} {
        dict lappend zones macro $pin
    } elseif {[string match *slgcp* [[$inst getMaster] getName]]} {
        set gate_clock $pin
    } elseif {[in_group $inst CLAMPS]} {
        dict lappend zones strip $pin
    } elseif {$x >= $east_x} {
        dict lappend zones east $pin
    } elseif {$y > $band_top || $y < $band_bottom} {
        dict lappend zones [channel_name [nearest_channel $y]] $pin
    } else {
        dict lappend zones band $pin
    }
}
if {$gate_clock eq ""} {
    error "the link clock gate is not on core_clk"
}
dict for {zone pins} $zones {
    puts "zone $zone [llength $pins] clock pins"
}

# ROOT AND LINK GATE
# The pin's net crosses the link region with no buffer to the root in the clamp strip, and the link
# clock gate stands beside the root, so that every cell below the gate can lie in the link region.
set trunk $::env(CTS_TRUNK_CELL)
set branch $::env(CTS_BRANCH_CELL)
set root [add_buffer clock_root $trunk $clamp_x $pin_y CLAMPS]
[input_of $root] connect $clock_net
set gate [$gate_clock getInst]
$gate setLocation [dbu [expr {$clamp_x - [um [[$gate getMaster] getWidth]] / 2}]] [dbu [expr {$pin_y + 7.56}]]
drive $root [list $gate_clock]
set strip [add_buffer clock_strip $branch $clamp_x [expr {$pin_y - 7.56}] CLAMPS]
drive $root [list [input_of $strip]]
drive $strip [dict get $zones strip]

# TRUNK ALONG THE CENTRAL BAND
set trunk_west [add_buffer clock_trunk_west $trunk [expr {($clamp_east + $corridor_x) / 2}] $band_y]
drive $root [list [input_of $trunk_west]]
set trunk_centre [add_buffer clock_trunk_centre $trunk $corridor_x $band_y]
drive $trunk_west [list [input_of $trunk_centre]]

# BRANCHES
# A branch buffer stands where each channel meets the corridor, one at the centre of the band's
# registers and one where the band meets the east column.
proc centroid_x {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [um [lindex [[$pin getInst] getLocation] 0]]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}
set branch_at [dict create \
    band [list [centroid_x [dict get $zones band]] $band_y] \
    east [list [expr {$east_x + 20}] $band_y]]
foreach channel $channels {
    dict set branch_at [channel_name $channel] [list $corridor_x [mid_of [list $channel]]]
}
set tree_nets {}
set branches [dict create strip $strip link $gate]
dict for {zone place} $branch_at {
    set buffer [add_buffer clock_$zone $trunk {*}$place]
    drive $trunk_centre [list [input_of $buffer]]
    drive $buffer [dict get $zones $zone]
    lappend tree_nets clock_${zone}_net
    dict set branches $zone $buffer
}

# MACRO LEAVES
# Each pair of macros that face one another across a channel shares a leaf buffer in the channel, in
# line with their clock pins. The leaves hang on a branch buffer per half, a few stages above the
# register leaves, so that the macros are clocked ahead of the mean register.
set leaves {}
foreach pin [dict get $zones macro] {
    set inst [$pin getInst]
    set box [$inst getBBox]
    set column [expr {[string match $::env(FLOORPLAN_MACRO_FLAG) [$inst getName]] ? "flag" : "data"}]
    foreach channel $channels {
        lassign $channel bottom top
        if {abs([um [$box yMax]] - $bottom) < 1 || abs([um [$box yMin]] - $top) < 1} {
            dict lappend leaves [list $column $bottom $top] $pin
        }
    }
}
set half_buffers {}
foreach half {north south} {
    set half_channels [set ${half}_channels]
    set half_buffer [add_buffer clock_macro_$half $branch $corridor_x [expr {[mid_of $half_channels] + 7.56}]]
    drive $trunk_centre [list [input_of $half_buffer]]
    dict set half_buffers $half $half_buffer
    dict set branches macro_$half $half_buffer
}
set index 0
dict for {key pins} $leaves {
    lassign $key column bottom top
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + ([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0}]
    }
    set x [um [expr {$sum / [llength $pins]}]]
    set half [expr {$bottom > $band_top ? "north" : "south"}]
    set leaf [add_buffer clock_macro_leaf$index $branch $x [expr {($bottom + $top) / 2}]]
    drive [dict get $half_buffers $half] [list [input_of $leaf]]
    drive $leaf $pins
    puts "macro leaf $index $column channel $bottom-$top: [llength $pins] clock pins"
    incr index
}
if {[llength [dict get $zones macro]] != 48 || $index != 6} {
    error "expected 48 macro clock pins on 6 leaves, one per facing pair, found [llength [dict get $zones macro]] on $index"
}

# TREES BELOW THE BRANCHES
set before [cell_names]
lappend tree_nets clock_strip_net [[[$gate findITerm GCLK] getNet] getName] [[port_net apb_clk] getName]
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list $::env(CTS_BUFFERS) -root_buf $branch \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -balance_levels -obstruction_aware

# DOMAINS OF THE NEW BUFFERS
# Every buffer below the link clock gate joins the link domain, and those below the strip branch stay
# in the clamp strip.
proc subtree_buffers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![[$inst getMaster] isCore] || [$inst findITerm X] eq "NULL"} {
                continue
            }
            lappend found $inst
            if {[[$inst findITerm X] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}
foreach {start group} [list [[$gate findITerm GCLK] getNet] LINK [$block findNet clock_strip_net] CLAMPS] {
    foreach inst [subtree_buffers $start] {
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        [$block findGroup $group] addInst $inst
    }
}
global_connect
set moved [connect_link_supply]

# BALANCING
# The builder balances each branch alone. Each branch's mean sink arrival is measured with estimated
# wires, and delay buffers go in front of the early branches, so that every register branch meets the
# latest one and the macros lead it by CTS_MACRO_LEAD. A second round takes up the error of the first.
proc sink_pins_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set output [$inst findITerm X]
            if {[[$pin getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
                set output [$inst findITerm GCLK]
            }
            if {$output eq "NULL"} {
                lappend found $pin
            } elseif {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}

# Arrivals count from the clock's rising edge; the latest path at a clock pin is that of its falling edge
proc mean_arrival {branch} {
    set output [$branch findITerm X]
    if {$output eq "NULL"} {
        set output [$branch findITerm GCLK]
    }
    set sum 0.0
    set count 0
    foreach pin [sink_pins_below [$output getNet]] {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set path [sta::vertex_worst_arrival_path [lindex [[get_pins $name] vertices] 0] max]
        if {$path eq "NULL"} {
            error "no clock arrival at $name"
        }
        set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
        incr count
    }
    return [expr {$sum / $count - $::core_period / 2}]
}

set delay_count 0
proc pad_branch {branch stages} {
    set input [$branch findITerm A]
    if {$input eq "NULL"} {
        set input [$branch findITerm CLK]
    }
    lassign [$branch getLocation] x y
    set group [expr {[$branch getGroup] eq "NULL" ? "" : [[$branch getGroup] getName]}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set delay [add_buffer clock_delay[incr ::delay_count] $::env(CTS_DELAY_CELL) [um $x] [um $y] $group]
        [$delay findITerm A] connect [$input getNet]
        $input disconnect
        $input connect [[$delay findITerm X] getNet]
    }
}

set_propagated_clock [all_clocks]
set balance [open $out/balance.txt w]
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    report_wns
    set means {}
    dict for {name branch} $branches {
        dict set means $name [mean_arrival $branch]
    }
    set target 0.0
    dict for {name mean} $means {
        if {![string match macro_* $name]} {
            set target [expr {max($target, $mean)}]
        }
    }
    dict for {name mean} $means {
        set goal [expr {[string match macro_* $name] ? $target - $::env(CTS_MACRO_LEAD) : $target}]
        set stages [expr {max(0, int(round(($goal - $mean) / $::env(CTS_STAGE_DELAY))))}]
        puts $balance [format "round %d %-14s mean %.3f goal %.3f delay stages %d" $round $name $mean $goal $stages]
        pad_branch [dict get $branches $name] $stages
    }
}
estimate_parasitics -placement
report_wns
dict for {name branch} $branches {
    puts $balance [format "final %-14s mean %.3f" $name [mean_arrival $branch]]
}
close $balance

# LEGALIZING
# The hand-placed trunk is legalized with the rest, then fixed, so that no later repair moves it
set hand_built [lmap inst [$block getInsts] {expr {[string match clock_* [$inst getName]] ? $inst : ""}}]
set hand_built [lsearch -all -inline -not $hand_built {}]
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
foreach inst $hand_built {
    $inst setPlacementStatus FIRM
}

# TIMING REPAIR
# Port budgets follow the tree once it is built, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $out/latency_before_repair.rpt
set repair_before [cell_names]
repair_design
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
adopt_new_cells $repair_before
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
check_placement -verbose
global_connect
incr moved [connect_link_supply]

# REPORTS
estimate_parasitics -placement
set handle [open $out/timing.txt w]
puts $handle "link_supply_moved $moved"
puts $handle "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $handle "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $handle "hold_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $handle "hold_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $handle
report_clock_latency -include_internal_latency > $out/latency.rpt
report_clock_skew > $out/skew.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_db $out/$design.cts.odb
file copy -force $build/place/$design.scandef $out/$design.scandef
