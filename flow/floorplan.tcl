source $::env(FLOW_DIR)/common.tcl

read_kit
read_verilog $build/synth/$design.synth.v
link_design $design
set block [ord::get_db_block]

# SYNTHESIS BUFFERS
# ABC's fanout buffers are removed here and placement buffers the nets again from their real loads
remove_buffers

# AREA
set link_prefix $::env(FLOORPLAN_LINK_INSTANCE).
set strip_patterns [lmap instance $::env(FLOORPLAN_STRIP_INSTANCES) {string cat $instance .*}]
proc in_strip {name} {
    upvar #0 strip_patterns patterns
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set growth [expr {1.0 + $::env(FLOORPLAN_PLACE_GROWTH)}]
set cell_area 0.0
set link_area 0.0
set clamp_area 0.0
set macro_area 0.0
set libs [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$inst getName]
    if {[dict exists $scan_twin [$master getName]] && ![string match $::env(SCAN_EXCLUDE) $name]} {
        set twin [$libs findMaster [dict get $scan_twin [$master getName]]]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set area [expr {$area * $growth}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $link_prefix* $name]} {
        set link_area [expr {$link_area + $area}]
    } elseif {[in_strip $name]} {
        set clamp_area [expr {$clamp_area + $area}]
    }
}

# OUTLINE
# The die is a fixed figure, since the chip top plans with it. It is the outline that the cells with
# their scan twins and placement growth, plus the macros, gave at the target utilization for the
# frozen design. The utilization check keeps measuring against that target.
set margin $::env(FLOORPLAN_DIE_MARGIN)
set die_width $::env(FLOORPLAN_DIE_WIDTH)
set die_height $::env(FLOORPLAN_DIE_HEIGHT)
set core_target [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]
puts [format "core area for %.0f%% utilization %.0f um2, die %.2f x %.2f um" \
    [expr {100.0 * $::env(FLOORPLAN_UTILIZATION)}] $core_target $die_width $die_height]

foreach lib [$libs getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($margin / $row_height) * $row_height}]
set core_rows [expr {int(($die_height - $margin - $core_y0) / $row_height)}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set core_x1 [expr {$core_x0 + floor(($die_width - $margin - $core_x0) / $site_width) * $site_width}]
set core_height [expr {$core_y1 - $core_y0}]

# LINK DOMAIN
# Full-height west region for the link cells at the target local density. Its rows are cut apart from
# the core's by a gap, so no well or rail joins VDD_LINK to VDD_CORE.
set domain_gap $::env(FLOORPLAN_DOMAIN_GAP)
set link_width [expr {max($::env(FLOORPLAN_LINK_WIDTH_MIN), $link_area / $::env(FLOORPLAN_LINK_DENSITY) / $core_height)}]
set link_width [expr {ceil($link_width / $site_width) * $site_width}]
set link_x1 [expr {$core_x0 + $link_width}]
create_voltage_domain LINK -area [list $core_x0 [expr {$core_y0 - 0.7}] $link_x1 [expr {$core_y1 + 0.7}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite -gap $domain_gap
[$block findRegion LINK] setRegionType EXCLUSIVE

set link_group [link_group]
foreach inst [$block getInsts] {
    if {[string match $link_prefix* [$inst getName]]} {
        $link_group addInst $inst
    }
}

# CLAMP STRIP
# The clamps share the strip with the power controller, whose always-on register drives their enable,
# and with the link clock gate
set clamp_x0 [expr {$link_x1 + $domain_gap}]
set clamp_width [expr {max($::env(FLOORPLAN_CLAMP_WIDTH_MIN), $clamp_area / $::env(FLOORPLAN_CLAMP_DENSITY) / $core_height)}]
set clamp_width [expr {ceil($clamp_width / $site_width) * $site_width}]
set clamp_x1 [expr {$clamp_x0 + $clamp_width}]
set clamp_region [odb::dbRegion_create $block CLAMPS]
$clamp_region setRegionType INCLUSIVE
odb::dbBox_create $clamp_region [dbu $clamp_x0] [dbu $core_y0] [dbu $clamp_x1] [dbu $core_y1]
set clamp_group [odb::dbGroup_create $clamp_region CLAMPS]
foreach inst [$block getInsts] {
    if {[in_strip [$inst getName]]} {
        $clamp_group addInst $inst
    }
}

# TRACKS
# Metal1 to Metal5 on the cells' own grid; the platform's pitches miss it
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
proc find_macros {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set match 1
        foreach pattern $patterns {
            if {![string match $pattern [$inst getName]]} {
                set match 0
            }
        }
        if {$match} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro query {$patterns} found [llength $found] instances"
    }
    return [lindex $found 0]
}

proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

set data_macro [$libs findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set flag_macro [$libs findMaster RM_IHPSG13_2P_256x16_c2_bm_bist]
set macro_height [um [$data_macro getHeight]]
set data_width [um [$data_macro getWidth]]
set flag_width [um [$flag_macro getWidth]]
set channel $::env(FLOORPLAN_CHANNEL)
set corridor $::env(FLOORPLAN_CORRIDOR)
set back_gap $::env(FLOORPLAN_BACK_GAP)
set halo $::env(FLOORPLAN_HALO)

# Columns: data macros west of the corridor, flag macros east of it, the east column beyond
set macro_x0 [expr {ceil(($clamp_x1 + $::env(FLOORPLAN_STRIP_GAP)) / $site_width) * $site_width}]
set corridor_x0 [expr {$macro_x0 + $data_width}]
set corridor_x1 [expr {ceil(($corridor_x0 + $corridor) / $site_width) * $site_width}]
set flag_x0 $corridor_x1
set east_x0 [expr {$flag_x0 + $flag_width + $halo}]
if {$core_x1 - $east_x0 < $::env(FLOORPLAN_EAST_MIN)} {
    error "east column is [format %.1f [expr {$core_x1 - $east_x0}]] um wide, below $::env(FLOORPLAN_EAST_MIN)"
}

# Rows: every pair is bank 0 over bank 1 facing each other across a channel, so the upper row is R0
# (pins on its lower edge) and the lower row is MX. Pairs of one buffer stand back to back, transmit in
# the north half and receive in the south half, with the central band between them.
proc snap_row {y} {
    upvar core_y0 y0 row_height h
    return [expr {$y0 + floor(($y - $y0) / $h + 1e-6) * $h}]
}
proc snap_row_up {y} {
    upvar core_y0 y0 row_height h
    return [expr {$y0 + ceil(($y - $y0) / $h - 1e-6) * $h}]
}
set pairs {}
set y [expr {$core_y1 - $macro_height}]
foreach pair {tx_low tx_high} {
    set upper [snap_row $y]
    set lower [snap_row [expr {$upper - $channel - $macro_height}]]
    lappend pairs [list $pair $upper $lower]
    set y [expr {$lower - $back_gap - $macro_height}]
}
set y $core_y0
foreach pair {rx_low rx_high} {
    set lower [snap_row_up $y]
    set upper [snap_row_up [expr {$lower + $macro_height + $channel}]]
    lappend pairs [list $pair $upper $lower]
    set y [expr {$upper + $macro_height + $back_gap}]
}

set macro_plan {}
foreach entry $pairs {
    lassign $entry pair upper lower
    lassign [split $pair _] buffer half
    set buffer_pattern [expr {$buffer eq "tx" ? $::env(FLOORPLAN_MACRO_TX) : $::env(FLOORPLAN_MACRO_RX)}]
    if {$half eq "low"} {
        set parts [list LOW $macro_x0 FLAG $flag_x0]
    } else {
        set parts [list HIGH $macro_x0]
    }
    foreach {bank y orient} [list 0 $upper R0 1 $lower MX] {
        set bank_pattern $::env(FLOORPLAN_MACRO_BANK$bank)
        foreach {part x} $parts {
            set inst [find_macros [list $buffer_pattern $bank_pattern $::env(FLOORPLAN_MACRO_$part)]]
            place_macro_at $inst $x $y $orient
            lappend macro_plan [list [$inst getName] $buffer $bank [string tolower $part] $orient $x $y]
        }
    }
}

# HALOS AND ROWS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
    }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# KEEP-OUTS
# The gaps behind back-to-back rows reach no pin, so they are closed to cells. Channels and the corridor
# stay open for the capture registers: the placer counts every blockage, partial or soft, against each
# region as well, and the link region would overflow.
set keepouts {}
set channels {}
foreach entry $pairs {
    lassign $entry pair upper lower
    set east [expr {[string match *_low $pair] ? $flag_x0 + $flag_width : $corridor_x0}]
    lappend channels [list $pair $macro_x0 [expr {$lower + $macro_height}] $east $upper]
}
foreach {outer inner} {0 1 2 3} {
    if {$outer < 2} {
        set bottom [lindex $pairs $outer 2]
        set top [expr {[lindex $pairs $inner 1] + $macro_height}]
    } else {
        set bottom [expr {[lindex $pairs $outer 1] + $macro_height}]
        set top [lindex $pairs $inner 2]
    }
    odb::dbBlockage_create $block [dbu $macro_x0] [dbu $bottom] [dbu $corridor_x0] [dbu $top]
    lappend keepouts [list back $macro_x0 $bottom $corridor_x0 $top]
}

# PINS
# Each interface is spread evenly over its own stretch of one edge, in bus order, lane by lane on the west
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

proc bit_of {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
        return $bit
    }
    return 0
}

proc lane_order {names} {
    set keyed {}
    foreach name $names {
        set bit [bit_of $name]
        switch -glob $name {
            *_data* { set lane [expr {$bit / 16}] }
            *_kflag* { set lane [expr {$bit / 2}] }
            default { set lane $bit }
        }
        lappend keyed [list $lane [lsearch -glob {*_data* *_kflag* *_valid* *_code_err* *_ready*} [regsub {\[.*} $name *]] $bit $name]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]] {lindex $entry 3}]
}

proc bus_order {names} {
    set keyed {}
    set index 0
    foreach name $names {
        lappend keyed [list [regsub {\[.*} $name {}] [bit_of $name] $index $name]
        incr index
    }
    set buses {}
    foreach entry $keyed {
        if {[lindex $entry 0] ni $buses} {
            lappend buses [lindex $entry 0]
        }
    }
    set ordered {}
    foreach bus $buses {
        foreach entry [lsort -integer -index 1 [lsearch -all -inline -index 0 $keyed $bus]] {
            lappend ordered [lindex $entry 3]
        }
    }
    return $ordered
}

proc spread_pins {names edge low high layers} {
    upvar die_width width die_height height
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        set position [expr {$low + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            left { set location [list 0 $position]; set size {0.8 0.2} }
            right { set location [list $width $position]; set size {0.8 0.2} }
            top { set location [list $position $height]; set size {0.2 0.8} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

set middle [expr {$die_height / 2.0}]
set clock_gap $::env(FLOORPLAN_CLOCK_PIN_GAP)
set west_north [list [expr {$middle + $clock_gap}] [expr {$die_height - $margin}]]
set west_south [list $margin [expr {$middle - $clock_gap}]]
set north_pins [bus_order [ports {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata*
                                   apb_pready apb_pslverr core_rst_n link_* test_mode scan_en scan_in* scan_out*}]]
set north_width [expr {max($corridor, [llength $north_pins] * $::env(FLOORPLAN_NORTH_PIN_PITCH) / 2.0)}]
set north_center [expr {($corridor_x0 + $corridor_x1) / 2.0}]
set north_window [list [expr {$north_center - $north_width / 2.0}] [expr {$north_center + $north_width / 2.0}]]
set horizontal [list $::env(FLOORPLAN_PIN_LAYER_H)]
set vertical [list $::env(FLOORPLAN_PIN_LAYER_V) Metal4]

set pin_windows [list \
    lane_tx left {*}$west_north [lane_order [ports {lane_tx_*}]] \
    lane_rx left {*}$west_south [lane_order [ports {lane_rx_*}]] \
    s_axis right {*}$west_north [bus_order [ports {s_axis_*}]] \
    m_axis right {*}$west_south [bus_order [ports {m_axis_*}]] \
    north top {*}$north_window $north_pins]
foreach {group edge low high names} $pin_windows {
    spread_pins $names $edge $low $high [expr {$edge eq "top" ? $vertical : $horizontal}]
}
place_pin -pin_name core_clk -layer $::env(FLOORPLAN_PIN_LAYER_H) -location [list 0 $middle] -pin_size {0.8 0.2} -force_to_die_boundary

set placed 0
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} {
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    error "[expr {[llength [$block getBTerms]] - $placed}] ports have no pin window"
}

# TIES
set before [cell_names]
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
adopt_new_cells $before

# PLAN
set handle [open $out/floorplan.txt w]
puts $handle "die 0 0 $die_width $die_height"
puts $handle "core $core_x0 $core_y0 $core_x1 $core_y1"
puts $handle "area cells [format %.0f $cell_area] link [format %.0f $link_area] clamps [format %.0f $clamp_area] macros [format %.0f $macro_area]"
puts $handle "link $core_x0 $core_y0 $link_x1 $core_y1"
puts $handle "clamps $clamp_x0 $core_y0 $clamp_x1 $core_y1"
puts $handle "corridor $corridor_x0 $core_y0 $corridor_x1 $core_y1"
puts $handle "east $east_x0 $core_y0 $core_x1 $core_y1"
foreach macro $macro_plan {
    puts $handle "macro $macro"
}
foreach channel $channels {
    puts $handle "channel [lmap value $channel {expr {[string is double $value] ? [format %.2f $value] : $value}}]"
}
foreach keepout $keepouts {
    puts $handle "keepout [lmap value $keepout {expr {[string is double $value] ? [format %.2f $value] : $value}}]"
}
foreach {group edge low high names} $pin_windows {
    puts $handle "pins $group $edge [format %.2f $low] [format %.2f $high]"
}
close $handle

write_db $out/$design.floorplan.odb
