source $::env(FLOW_DIR)/common.tcl

load_stage scan
set block [ord::get_db_block]

# SUPPLY NETS
foreach {name type} {VDD_CORE POWER VDD_LINK POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
}

# The first rule that matches a pin wins, so the link rule stands ahead of the core rule
add_global_connection -net VDD_LINK -inst_pattern "$::env(FLOORPLAN_LINK_INSTANCE)\\..*" -pin_pattern {^VDD$} -power
add_global_connection -net VDD_CORE -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_CORE -pin_pattern {^VDD!$} -power
add_global_connection -net VDD_CORE -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set moved [connect_link_supply]

# VOLTAGE DOMAINS
set_voltage_domain -name CORE -power VDD_CORE -ground VSS
set_voltage_domain -name LINK -region LINK -power VDD_LINK -ground VSS

# GRID GEOMETRY
# Metal5 straps sit between two rails and stay narrower than 1.4 um, so the rail via stacks of the
# other net fit beside them. The core grid's TopMetal1 pairs are placed so that one pair lands in
# the clamp strip, whose short rails would otherwise reach no strap; the link grid's start at its edge.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set core [$block getCoreArea]
set core_y0 [um [$core yMin]]
set m5_width $::env(PDN_M5_WIDTH)
set m5_pitch $::env(PDN_M5_PITCH)
set m5_spacing [expr {$m5_pitch / 2.0 - $m5_width}]
set tm1_width $::env(PDN_TM1_WIDTH)
set tm1_pitch $::env(PDN_TM1_PITCH)
set tm1_spacing [expr {$tm1_pitch / 2.0 - $tm1_width}]

set clamps [lindex [[$block findRegion CLAMPS] getBoundaries] 0]
set clamp_x0 [um [$clamps xMin]]
set link_box [lindex [[$block findRegion LINK] getBoundaries] 0]

# One Metal5 pattern for both grids: a VSS strap every pitch from the core's first rail pair and the
# supply half a pitch higher, each with its upper edge on the midline between two rails. That leaves
# 0.38 um to the via pads of the rail below and 1.58 um to those above. pdngen centres a strap on its
# offset, counted from its own grid's lower edge, and the link region reaches 0.7 um below the core, so
# each grid gets its own offset.
# Straps centred on the midline left several tap squares over no node of the drop analysis's model,
# which then read VDD_CORE at 1.9% for a grid that reads 0.65% with every tap fed at a strap crossing.
set m5_phase [expr {$core_y0 + $row_height / 2.0 - $m5_width / 2.0}]

proc grid_offsets {x0 y0 first} {
    upvar tm1_pitch pitch m5_phase m5_phase m5_pitch m5_pitch
    set x [expr {$first + 1.0 - $x0}]
    set x [expr {$x - floor($x / $pitch) * $pitch}]
    set y [expr {$m5_phase - $y0}]
    set y [expr {$y - floor($y / $m5_pitch) * $m5_pitch}]
    return [list $x $y]
}

# CORE AND LINK GRIDS
set domains [list core_grid CORE [um [$core xMin]] $core_y0 $clamp_x0 \
                  link_grid LINK [um [$link_box xMin]] [um [$link_box yMin]] [um [$link_box xMin]]]
foreach {grid domain x0 y0 first} $domains {
    lassign [grid_offsets $x0 $y0 $first] tm1_offset m5_offset
    define_pdn_grid -name $grid -voltage_domains $domain
    add_pdn_stripe -grid $grid -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
    add_pdn_stripe -grid $grid -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset -spacing $m5_spacing
    add_pdn_stripe -grid $grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset -spacing $tm1_spacing
    add_pdn_connect -grid $grid -layers {Metal1 TopMetal1}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

# MACROS
# The core grid's Metal5 straps run over the macros, whose obstructions stop at Metal4
define_pdn_grid -name macro_grid -macro -cells $::env(MACRO_NAMES) -voltage_domains CORE
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}

pdngen

# SHARED GROUND
# pdngen leaves the link grid's VSS apart from the core's. Each VSS strap of Metal5 is carried on from
# the link grid's last VSS strap of TopMetal1 to the core grid's first, at its own height. Only whole
# straps are matched: the rail via stacks leave short Metal5 pads at every rail, and a bridge drawn
# from a pad 0.31 um below a VSS rail covers the VDD_LINK strap just above it.
set vss [$block findNet VSS]
proc metal5_straps {net min_length} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5" && [$box getDX] > $min_length} {
                lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $found
}

# Every strap of both grids must lie on the pattern, VSS on whole pitches and the supply between
set edge [$link_box xMax]
set phase [dbu $m5_phase]
set strap_pitch [dbu $m5_pitch]
set left {}
set right {}
set counts {}
foreach {net parity} {VSS 0 VDD_CORE 1 VDD_LINK 1} {
    foreach strap [metal5_straps $net [dbu $tm1_pitch]] {
        lassign $strap x0 y0 x1 y1
        set side [expr {$x1 <= $edge ? "link" : "core"}]
        set steps [expr {($y0 + $y1 - 2 * $phase) / double($strap_pitch)}]
        if {$y1 - $y0 != [dbu $m5_width] || $steps != round($steps) || round($steps) % 2 != $parity} {
            error "$net Metal5 strap of the $side grid at y [um $y0] to [um $y1] is off the planned pattern"
        }
        dict incr counts "$side $net"
        if {$net eq "VSS" && $side eq "link"} {
            dict set left $y0 $x1
        } elseif {$net eq "VSS"} {
            dict set right $y0 $x0
        }
    }
}

# A bridge within the layer's spacing of another net's Metal5 shape is left out, with its reason
set others {}
foreach name {VDD_CORE VDD_LINK} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
                lappend others [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set metal5 [[ord::get_db_tech] findLayer Metal5]
proc conflict {x0 y0 x1 y1} {
    upvar others others metal5 metal5
    set gap [$metal5 getSpacing [expr {$y1 - $y0}] [expr {$x1 - $x0}]]
    foreach other $others {
        lassign $other name ox0 oy0 ox1 oy1
        if {$x0 < $ox1 + $gap && $ox0 < $x1 + $gap && $y0 < $oy1 + $gap && $oy0 < $y1 + $gap} {
            return [format "within %.2f um of %s Metal5 at x %.2f to %.2f, y %.2f to %.2f" [um $gap] $name \
                [um $ox0] [um $ox1] [um $oy0] [um $oy1]]
        }
    }
    return ""
}
set bridge [odb::dbSWire_create $vss ROUTED]
set bridges 0
set left_out {}
foreach y [lsort -integer -unique [concat [dict keys $left] [dict keys $right]]] {
    if {![dict exists $right $y]} {
        lappend left_out [list $y "no core grid strap at this height"]
        continue
    }
    if {![dict exists $left $y]} {
        lappend left_out [list $y "no link grid strap at this height"]
        continue
    }
    set box [list [expr {[dict get $left $y] - [dbu 1.0]}] $y [expr {[dict get $right $y] + [dbu 1.0]}] [expr {$y + [dbu $m5_width]}]]
    set reason [conflict {*}$box]
    if {$reason ne ""} {
        lappend left_out [list $y $reason]
        continue
    }
    odb::dbSBox_create $bridge $metal5 {*}$box STRIPE
    incr bridges
}
if {$bridges == 0} {
    error "no VSS strap joins the link grid to the core grid"
}

# CHECKS
# Cells are not placed yet, so only the grid shapes are held together here
set handle [open $out/pdn.txt w]
puts $handle "link_supply_moved $moved"
puts $handle [format "metal5_pattern VSS %.2f VDD %.2f pitch %.2f" $m5_phase [expr {$m5_phase + $m5_pitch / 2.0}] $m5_pitch]
foreach key [lsort [dict keys $counts]] {
    puts $handle "metal5_straps $key [dict get $counts $key]"
}
puts $handle "vss_bridges $bridges skipped [llength $left_out]"
foreach item $left_out {
    puts $handle [format "vss_bridge_skipped %.2f %s" [expr {[um [lindex $item 0]] + $m5_width / 2.0}] [lindex $item 1]]
}
foreach name {VDD_CORE VDD_LINK VSS} {
    set failed [catch {check_power_grid -net $name -floorplanning -dont_require_terminals -error_file $out/$name.rpt} message]
    puts $handle "$name [expr {$failed ? "FAIL $message" : "connected"}]"
    if {$failed} {
        close $handle
        error "$name: $message"
    }
}

# SUPPLY TAPS
# Two rows of TopMetal1 taps at a quarter and three quarters of the height, the sources for the drop
# analysis: per row three VDD_CORE over the core region, two VDD_LINK over the link region and three
# VSS spread over both.
proc straps {net x0 x1 y} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [um [$box xMin]] >= $x0 && [um [$box xMax]] <= $x1
                && [um [$box yMin]] <= $y && [um [$box yMax]] >= $y} {
                lappend found [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
            }
        }
    }
    return [lsort -real -unique $found]
}

proc spread {positions count} {
    set picked {}
    set total [llength $positions]
    for {set i 0} {$i < $count} {incr i} {
        lappend picked [lindex $positions [expr {int(($i + 0.5) * $total / $count)}]]
    }
    return $picked
}

set die [$block getDieArea]
set link_x1 [um [$link_box xMax]]
set core_x1 [um [$core xMax]]
set core_x0 [um [$core xMin]]
set taps {}
foreach fraction {0.25 0.75} {
    set y [expr {[um [$die yMin]] + $fraction * [um [$die dy]]}]
    foreach {net count x0 x1} [list VDD_CORE 3 $link_x1 $core_x1 VDD_LINK 2 $core_x0 $link_x1 VSS 1 $core_x0 $link_x1 VSS 2 $link_x1 $core_x1] {
        foreach x [spread [straps $net $x0 $x1 $y] $count] {
            lappend taps [list $net $x $y]
        }
    }
}
foreach tap $taps {
    puts $handle "tap [lindex $tap 0] TopMetal1 [format %.2f [lindex $tap 1]] [format %.2f [lindex $tap 2]]"
}
close $handle

write_db $out/$design.pdn.odb
