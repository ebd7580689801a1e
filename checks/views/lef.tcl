set name views_lef
set lef $::env(VIEWS)/spfi_port.lef

proc fail {why} {
    puts "FAIL $::name $why"
    exit 1
}

foreach path [list $lef $::env(VIEWS_PLAN) $::env(VIEWS_SOURCES)] {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing $path"
    }
}
read_lef $::env(TECH_LEF)
read_lef $lef
set master [[ord::get_db] findMaster spfi_port]
if {$master eq "NULL"} {
    fail "$lef defines no macro spfi_port"
}
set tech [ord::get_db_tech]
set scale [$tech getDbUnitsPerMicron]
proc um {dbu} {
    return [expr {double($dbu) / $::scale}]
}

# PLAN
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set handle [open $::env(VIEWS_PLAN)]
set windows {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^pins (\S+) (\S+) (\S+) (\S+)$} $line -> group edge low high]} {
        dict set windows $group [list $low $high]
    }
    regexp {^corridor (\S+) \S+ (\S+) } $line -> corridor_x0 corridor_x1
    regexp {^core (\S+) (\S+) (\S+) (\S+)$} $line -> core_x0 core_y0 core_x1 core_y1
}
close $handle
if {![info exists corridor_x0] || ![info exists core_x0] || [dict size $windows] == 0} {
    fail "no core, corridor or pin windows in $::env(VIEWS_PLAN)"
}
set errors {}
if {abs($width - $::env(FLOORPLAN_DIE_WIDTH)) > 0.005 || abs($height - $::env(FLOORPLAN_DIE_HEIGHT)) > 0.005} {
    lappend errors "size $width x $height, planned $::env(FLOORPLAN_DIE_WIDTH) x $::env(FLOORPLAN_DIE_HEIGHT)"
}

# Edge, half and window of each interface, as the specification places them
set middle [expr {$height / 2.0}]
set north_window [dict get $windows north]
set north_centre [expr {([lindex $north_window 0] + [lindex $north_window 1]) / 2.0}]
if {$north_centre < $corridor_x0 || $north_centre > $corridor_x1} {
    lappend errors "the north pin window is centred at $north_centre um, outside the corridor $corridor_x0 to $corridor_x1 um"
}
set plan [list \
    lane_tx {lane_tx_*} west north lane_tx \
    lane_rx {lane_rx_*} west south lane_rx \
    s_axis {s_axis_*} east north s_axis \
    m_axis {m_axis_*} east south m_axis \
    north {apb_* scan_* test_mode link_* core_rst_n} north any north \
    clock {core_clk} west middle {} \
]
proc planned {pin} {
    foreach {group patterns edge half window} $::plan {
        foreach pattern $patterns {
            if {[string match $pattern $pin]} {
                return [list $group $edge $half $window]
            }
        }
    }
    return {}
}

proc edge_of {box} {
    lassign $box x0 y0 x1 y1
    if {$x0 <= 0.001} {
        return west
    } elseif {$x1 >= $::width - 0.001} {
        return east
    } elseif {$y1 >= $::height - 0.001} {
        return north
    } elseif {$y0 <= 0.001} {
        return south
    }
    return inside
}

# SIGNAL PINS
set top_level [[$tech findLayer $::env(ROUTE_MAX_LAYER)] getRoutingLevel]
set supply_nets {}
set counts {}
set lane_rx_top 0.0
set lane_tx_bottom $height
foreach term [$master getMTerms] {
    set pin [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        dict set supply_nets $pin $term
        continue
    }
    set shapes {}
    foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [[$box getTechLayer] getRoutingLevel] \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    if {[llength $shapes] == 0} {
        lappend errors "$pin has no shape"
        continue
    }
    set place [planned $pin]
    if {$place eq ""} {
        lappend errors "$pin has no planned edge"
        continue
    }
    lassign $place group edge half window
    dict incr counts $group
    foreach shape $shapes {
        lassign $shape layer level x0 y0 x1 y1
        set found [edge_of [list $x0 $y0 $x1 $y1]]
        set along [expr {$found in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
        set layers [expr {$edge eq "north" ? $::env(VIEWS_NORTH_PIN_LAYERS) : $::env(FLOORPLAN_PIN_LAYER_H)}]
        if {$level > $top_level} {
            lappend errors "$pin on $layer, above $::env(ROUTE_MAX_LAYER)"
        } elseif {$layer ni $layers} {
            lappend errors "$pin on $layer, planned [join $layers { or }]"
        }
        if {$found ne $edge} {
            lappend errors "$pin on the $found edge at [format %.2f $along] um, planned $edge"
        } elseif {$half eq "north" && $along <= $middle || $half eq "south" && $along >= $middle} {
            lappend errors "$pin at [format %.2f $along] um, planned in the $half half"
        } elseif {$window ne "" && ($along < [lindex [dict get $windows $window] 0] || $along > [lindex [dict get $windows $window] 1])} {
            lappend errors "$pin at [format %.2f $along] um, outside its planned window [dict get $windows $window]"
        }
        if {$group eq "lane_rx"} {
            set lane_rx_top [expr {max($lane_rx_top, $along)}]
        } elseif {$group eq "lane_tx"} {
            set lane_tx_bottom [expr {min($lane_tx_bottom, $along)}]
        } elseif {$group eq "clock"} {
            set clock_at $along
        }
    }
}
if {![info exists clock_at]} {
    lappend errors "no core_clk pin"
} elseif {$clock_at <= $lane_rx_top || $clock_at >= $lane_tx_bottom} {
    lappend errors "core_clk at [format %.2f $clock_at] um, not between the receive and transmit lanes"
}

# SUPPLY PINS
# One pin shape at each tap of the drop analysis, on TopMetal1 in the rows at a quarter and three
# quarters of the height
set supply_layer $::env(VIEWS_SUPPLY_LAYER)
set handle [open $::env(VIEWS_SOURCES)]
set taps {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net points]} {
        foreach {layer x y} [regsub -all {[\[\]",]} $points " "] {
            dict lappend taps $net [list $layer $x $y]
        }
    }
}
close $handle
set supply_shapes 0
dict for {net points} $taps {
    if {![dict exists $supply_nets $net]} {
        lappend errors "no supply pin $net"
        continue
    }
    set boxes {}
    foreach mpin [[dict get $supply_nets $net] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $supply_layer} {
                lappend errors "$net has a shape on $layer, planned $supply_layer"
            }
            lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            incr supply_shapes
        }
    }
    if {[llength $boxes] != [llength $points]} {
        lappend errors "$net has [llength $boxes] pin shapes for [llength $points] taps"
    }
    foreach point $points {
        lassign $point layer x y
        set covered 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set covered 1
            }
        }
        set row [expr {$y / $height}]
        if {!$covered} {
            lappend errors "no $net pin at the tap $x $y"
        } elseif {abs($row - 0.25) > 0.01 && abs($row - 0.75) > 0.01} {
            lappend errors "$net tap at $y um is in neither tap row"
        }
    }
}
dict for {net term} $supply_nets {
    if {![dict exists $taps $net]} {
        lappend errors "supply pin $net has no tap"
    }
}

# OBSTRUCTIONS AND TOPMETAL2
# Every routing layer up to the supply layer is obstructed over the core, and nothing is drawn above it
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set obstructed {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $supply_level} {
        lappend errors "obstruction on [$layer getName]"
    }
    dict lappend obstructed [$layer getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach term [$master getMTerms] {
    foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getRoutingLevel] > $supply_level} {
                lappend errors "[$term getName] has a shape on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $supply_level} {
        continue
    }
    set covered 0
    foreach box [expr {[dict exists $obstructed [$layer getName]] ? [dict get $obstructed [$layer getName]] : {}}] {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $core_x0 && $y0 <= $core_y0 && $x1 >= $core_x1 && $y1 >= $core_y1} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend errors "no obstruction over the core on [$layer getName]"
    }
}

# RESULT
puts [format "size %.2f x %.2f um, signal pins %s, supply pin shapes %d on %s" $width $height $counts $supply_shapes $supply_layer]
foreach error $errors {
    puts "ERROR $error"
}
if {[llength $errors]} {
    fail "[llength $errors] errors, first: [lindex $errors 0]"
}
puts "PASS $name [tcl::mathop::+ {*}[dict values $counts]] signal pins on their planned edges and layers, $supply_shapes supply pins on $supply_layer at the taps, obstructions up to $supply_layer, nothing above"
