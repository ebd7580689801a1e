source $::env(FLOW_DIR)/common.tcl

load_stage place both
set block [ord::get_db_block]
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/rc.tcl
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

# SINKS OF CORE_CLK
# Every load of the pin's net is taken off it. Sinks of the clamp strip get a small branch of their own,
# macro clock pins go to the macro leaves, and every other register to the branch of its area: the
# band, the north or south half of the east column, or one side of the corridor in one channel.
# The clock gates of register groups hang on branches of their own, one per zone, so that balancing
# sets their later registers against the rest.
proc is_clock_gate {inst} {
    return [string match *slgcp* [[$inst getMaster] getName]]
}

set clock_net [port_net core_clk]
set zones [dict create strip {} band {} east_north {} east_south {} macro {}]
set gate_clock ""
set group_gates {}
foreach pin [$clock_net getITerms] {
    set inst [$pin getInst]
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    set suffix [expr {[is_clock_gate $inst] ? "_gated" : ""}]
    if {[[$inst getMaster] isBlock]} {
        dict lappend zones macro $pin
        continue
    } elseif {[$inst getName] eq $::env(CTS_LINK_GATE)} {
        set gate_clock $pin
        continue
    } elseif {[in_group $inst CLAMPS]} {
        set zone strip
    } elseif {$x >= $east_x} {
        set zone [expr {$y >= $band_y ? "east_north" : "east_south"}]
    } elseif {$y > $band_top || $y < $band_bottom} {
        set zone [channel_name [nearest_channel $y]]_[expr {$x < $corridor_x ? "west" : "east"}]
    } else {
        set zone band
    }
    if {$suffix ne "" && $zone eq "strip"} {
        error "clock gate [$inst getName] lies in the clamp strip"
    }
    if {$suffix ne ""} {
        lappend group_gates $inst
    }
    dict lappend zones $zone$suffix $pin
}
if {$gate_clock eq ""} {
    error "the link clock gate $::env(CTS_LINK_GATE) is not on core_clk"
}
set gate [$gate_clock getInst]

# Link registers are cut by height into slices of the link region, each with its own branch
set link_box [lindex [[$block findRegion LINK] getBoundaries] 0]
set link_x [expr {([um [$link_box xMin]] + [um [$link_box xMax]]) / 2}]
set link_bottom [um [$link_box yMin]]
set slice_height [expr {([um [$link_box yMax]] - $link_bottom) / $::env(CTS_LINK_BRANCHES)}]
foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$pin isInputSignal]} {
        continue
    }
    set y [um [lindex [[$pin getInst] getLocation] 1]]
    set slice [expr {min($::env(CTS_LINK_BRANCHES) - 1, int(($y - $link_bottom) / $slice_height))}]
    if {[is_clock_gate [$pin getInst]]} {
        lappend group_gates [$pin getInst]
        dict lappend zones link${slice}_gated $pin
    } else {
        dict lappend zones link$slice $pin
    }
}
puts "[llength $group_gates] clock gates of register groups"
dict for {zone pins} $zones {
    puts "zone $zone [llength $pins] clock pins"
}

proc centroid {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] px py
        set x [expr {$x + [um $px]}]
        set y [expr {$y + [um $py]}]
    }
    set count [expr {max(1, [llength $pins])}]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ROOT AND LINK GATE
# The pin's net crosses the link region with no buffer to the root in the clamp strip, and the link
# clock gate stands beside the root, so that every cell below the gate can lie in the link region.
set trunk $::env(CTS_TRUNK_CELL)
set branch $::env(CTS_BRANCH_CELL)
set root [add_buffer clock_root $trunk $clamp_x $pin_y CLAMPS]
[input_of $root] connect $clock_net
$gate setLocation [dbu [expr {$clamp_x - [um [[$gate getMaster] getWidth]] / 2}]] [dbu [expr {$pin_y + 7.56}]]
drive $root [list $gate_clock]
set strip [add_buffer clock_branch_strip $branch $clamp_x [expr {$pin_y - 7.56}] CLAMPS]
drive $root [list [input_of $strip]]
drive $strip [dict get $zones strip]
set tree_nets [list clock_branch_strip_net]

# LINK SPINE
# One buffer beside the gate in the link region feeds a branch at the middle of each slice
set spine [add_buffer clock_link_spine $trunk $link_x $pin_y LINK]
set gate_net [[$gate findITerm GCLK] getNet]
[input_of $spine] connect $gate_net
for {set slice 0} {$slice < $::env(CTS_LINK_BRANCHES)} {incr slice} {
    set y [expr {$link_bottom + ($slice + 0.5) * $slice_height}]
    set buffer [add_buffer clock_branch_link$slice $trunk $link_x $y LINK]
    drive $spine [list [input_of $buffer]]
    drive $buffer [dict get $zones link$slice]
    lappend tree_nets clock_branch_link${slice}_net
    if {[dict exists $zones link${slice}_gated]} {
        lassign [centroid [dict get $zones link${slice}_gated]] x y
        set buffer [add_buffer clock_branch_link${slice}_gated $branch $x $y LINK]
        drive $spine [list [input_of $buffer]]
        drive $buffer [dict get $zones link${slice}_gated]
        lappend tree_nets clock_branch_link${slice}_gated_net
    }
}

# TRUNK ALONG THE CENTRAL BAND
set trunk_west [add_buffer clock_trunk_west $trunk [expr {($clamp_east + $corridor_x) / 2}] $band_y]
drive $root [list [input_of $trunk_west]]
set trunk_centre [add_buffer clock_trunk_centre $trunk $corridor_x $band_y]
drive $trunk_west [list [input_of $trunk_centre]]

# HUBS AND BRANCHES
# A hub at each end of the corridor's band crossing feeds the channel branches of its half, each of
# which stands at the centre of its registers. The band and the two halves of the east column hang on
# the trunk directly.
set hubs [dict create \
    north [add_buffer clock_hub_north $trunk $corridor_x [expr {$band_top - 15.12}]] \
    south [add_buffer clock_hub_south $trunk $corridor_x [expr {$band_bottom + 7.56}]]]
dict for {half hub} $hubs {
    drive $trunk_centre [list [input_of $hub]]
}
# The far channel of each half gets a relay in the corridor for its branches. Hung on the hub with
# the near branches, the far west branch read 0.267 ns of slew on the routed net and 0.488 ns once an
# ECO round had laid the net again (r13).
set far_channels [dict create \
    north [lindex [lsort -real -index 0 $north_channels] end] \
    south [lindex [lsort -real -index 0 $south_channels] 0]]
set channel_relays {}
dict for {zone pins} $zones {
    if {$zone in {strip macro} || [string match link* $zone] || [llength $pins] == 0} {
        continue
    }
    lassign [centroid $pins] x y
    if {[string match channel* $zone]} {
        set channel [nearest_channel $y]
        set y [mid_of [list $channel]]
        set half [expr {[lindex $channel 0] > $band_top ? "north" : "south"}]
        set driver [dict get $hubs $half]
        if {$channel eq [dict get $far_channels $half]} {
            if {![dict exists $channel_relays $half]} {
                set relay [add_buffer clock_channel_relay_$half $trunk [expr {$corridor_x - 12}] [expr {$y - 7.56}]]
                drive $driver [list [input_of $relay]]
                dict set channel_relays $half $relay
            }
            set driver [dict get $channel_relays $half]
        }
    } else {
        set driver $trunk_centre
    }
    set buffer [add_buffer clock_branch_$zone [expr {[string match *_gated $zone] ? $branch : $trunk}] $x $y]
    drive $driver [list [input_of $buffer]]
    drive $buffer $pins
    lappend tree_nets clock_branch_${zone}_net
}

# MACRO LEAVES
# Each pair of macros that face one another across a channel shares a leaf buffer in the channel, in
# line with their clock pins. The leaves of each half hang on a macro branch at its hub.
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
set macro_branches {}
dict for {half hub} $hubs {
    lassign [$hub getLocation] x y
    set buffer [add_buffer clock_branch_macro_$half $trunk [expr {$corridor_x + 12}] [um $y]]
    drive $hub [list [input_of $buffer]]
    dict set macro_branches $half $buffer
}
# The far channel of each half gets a relay in the corridor, so that its leaves hang on a short net of
# their own. On one net with the near leaf, the far leaves read 0.53 ns of slew (r07).
set near_channels {}
foreach key [dict keys $leaves] {
    lassign $key column bottom top
    set half [expr {$bottom > $band_top ? "north" : "south"}]
    set distance [expr {$half eq "north" ? $bottom - $band_top : $band_bottom - $top}]
    if {![dict exists $near_channels $half] || $distance < [lindex [dict get $near_channels $half] 1]} {
        dict set near_channels $half [list $bottom $distance]
    }
}
set relays {}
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
    set feed [dict get $macro_branches $half]
    if {$bottom != [lindex [dict get $near_channels $half] 0]} {
        if {![dict exists $relays $half]} {
            set relay [add_buffer clock_macro_relay_$half $branch [expr {$corridor_x + 12}] [expr {($bottom + $top) / 2 + 7.56}]]
            drive $feed [list [input_of $relay]]
            dict set relays $half $relay
        }
        set feed [dict get $relays $half]
    }
    drive $feed [list [input_of $leaf]]
    drive $leaf $pins
    puts "macro leaf $index $column channel $bottom-$top: [llength $pins] clock pins"
    incr index
}
if {[dict size $relays] != 2 || [dict size $channel_relays] != 2} {
    error "expected a macro and a channel relay in each half, found [dict size $relays] and [dict size $channel_relays]"
}
if {[llength [dict get $zones macro]] != 48 || $index != 6} {
    error "expected 48 macro clock pins on 6 leaves, one per facing pair, found [llength [dict get $zones macro]] on $index"
}

# TREES BELOW THE BRANCHES
# Each clock gate's own net is listed too, since the builder leaves a net behind a gate unbuffered
# otherwise. The nets are renamed first, because the builder finds no net whose name has brackets.
# The builder's dummy loads are left out: in r14 they were 300 buf_16 cells drawing 1.96 mW of their
# own at the peak workload, and without them the branch means on r14's placement moved by at most
# 5 ps.
set before [cell_names]
lappend tree_nets [[port_net apb_clk] getName]
foreach inst $group_gates {
    set net [[$inst findITerm GCLK] getNet]
    $net rename clock_gated_[string trim [regsub -all {[^A-Za-z0-9]+} [$inst getName] _] _]
    lappend tree_nets [$net getName]
}
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list $::env(CTS_BUFFERS) -root_buf $branch \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -dont_use_dummy_load

# Long leaf wires of the builder's trees break the clock slew limit, so they get repeaters
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# The builder can leave a root with more loads than the kit's fanout limit of 8 (the apb_clk root had
# 16). Such loads are split, in order of place, under new buffers of eight loads each.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [lsearch -all -inline -not [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : ""}}] {}]
    if {[llength $loads] <= 8} {
        continue
    }
    if {[llength $loads] > 64} {
        error "clock net [$net getName] has [llength $loads] loads, more than one level of splitting serves"
    }
    set keyed [lsort -real -index 0 [lmap pin $loads {list [um [lindex [[$pin getInst] getLocation] 0]] $pin}]]
    for {set first 0} {$first < [llength $keyed]} {incr first 8} {
        set group [lmap entry [lrange $keyed $first [expr {$first + 7}]] {lindex $entry 1}]
        set names [lmap pin $group {expr {"[[$pin getInst] getName]/[[$pin getMTerm] getName]"}}]
        lassign [centroid $group] x y
        insert_buffer -buffer_cell $::env(CTS_BRANCH_CELL) -load_pins [get_pins $names] -location [list $x $y] \
            -buffer_name clock_split_[$net getName] -net_name clock_split_[$net getName]_net
    }
    puts "split [$net getName]: [llength $loads] loads under [expr {([llength $loads] + 7) / 8}] buffers"
}

# DOMAINS OF THE NEW BUFFERS
# Every buffer below the link clock gate joins the link domain, and those below the strip branch stay
# in the clamp strip.
# The builder's dummy loads are inverters, so a cell with a Y output counts as well as a buffer
proc subtree_buffers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
            }
            if {$output eq "NULL"} {
                set output [$inst findITerm GCLK]
            }
            if {![$pin isInputSignal] || ![[$inst getMaster] isCore] || $output eq "NULL"} {
                continue
            }
            lappend found $inst
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}
foreach {start group} [list [[$gate findITerm GCLK] getNet] LINK [$block findNet clock_branch_strip_net] CLAMPS] {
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
# The builder balances each branch alone, so early branches are padded with delay buffers until every
# branch's mean arrival meets the latest one's. A second round takes up the error of the first guess.
set_propagated_clock [all_clocks]
set balance [open $out/balance.txt w]
set delays [balance_branches -placement 2 $balance]
estimate_parasitics -placement
report_branch_means placed $balance
close $balance
global_connect
incr moved [connect_link_supply]

# LEGALIZING
# The builder can leave a buffer of the strip branch straddling the 20 um strip's edge, which the
# legalizer then cannot place (DPL-0017 on a trial placement), so strip cells are moved inside first.
# The hand-placed trunk is legalized with the rest, then fixed, so that no later repair moves it.
foreach inst [[$block findGroup CLAMPS] getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$clamp_box xMin] || [$box xMax] > [$clamp_box xMax]} {
        $inst setLocation [expr {([$clamp_box xMin] + [$clamp_box xMax] - [[$inst getMaster] getWidth]) / 2}] [$box yMin]
    }
}
set hand_built [lmap inst [$block getInsts] {expr {[string match clock_* [$inst getName]] ? $inst : ""}}]
set hand_built [lsearch -all -inline -not $hand_built {}]
legalize cts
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
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin 0.0 -skip_pin_swap
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
adopt_new_cells $repair_before
legalize cts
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
