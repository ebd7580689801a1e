set name views_lef
set lef $::env(VIEWS)/spfi_port.lef

proc fail {why} {
    puts "FAIL $::name $why"
    exit 1
}

set def_path $::env(VIEWS_FROM)/spfi_port.final.def
foreach path [list $lef $::env(VIEWS_PLAN) $::env(VIEWS_SOURCES) $def_path $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing $path"
    }
}
read_lef $::env(TECH_LEF)
# The abstract must read without a warning. The wrapper keeps the messages and returns an error's text.
set message [with_output_to_variable lef_messages [list read_lef $lef]]
if {$message ne ""} {
    fail "read_lef: $message"
}
foreach line [split $lef_messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
        fail "read_lef: $line"
    }
}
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

# ANTENNA FIGURES
# Every connected signal pin carries its net's gate and diffusion area and the partial metal and cut area
# of each layer. They are recomputed here from the final DEF and the kit's LEF files, and must agree with
# what OpenROAD holds after reading the abstract, within the 0.0001 um2 of the file's four decimals.
set antenna_tolerance 0.0001

# Default widths, layer types and via boxes of the technology
set layer_type {}
set layer_width {}
set via_boxes {}
set handle [open $::env(TECH_LEF)]
set section ""
foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    set keyword [string toupper [lindex $words 0]]
    if {$section eq "" && $keyword eq "LAYER" && [llength $words] == 2} {
        set section layer
        set current [lindex $words 1]
    } elseif {$section eq "" && $keyword eq "VIA"} {
        set section via
        set current [lindex $words 1]
        dict set via_boxes $current {}
    } elseif {$section ne "" && $keyword eq "END" && [lindex $words 1] eq $current} {
        set section ""
    } elseif {$section eq "layer" && $keyword eq "TYPE"} {
        dict set layer_type $current [lindex $words 1]
    } elseif {$section eq "layer" && $keyword eq "WIDTH" && [llength $words] == 3} {
        dict set layer_width $current [lindex $words 1]
    } elseif {$section eq "via" && $keyword eq "LAYER"} {
        set via_layer [lindex $words 1]
    } elseif {$section eq "via" && $keyword eq "RECT"} {
        dict lappend via_boxes $current [list $via_layer {*}[lrange $words 1 4]]
    }
}
close $handle

# Antenna areas of the kit's cell and macro pins
set kit_pins {}
foreach path [list $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
    set handle [open $path]
    set cell ""
    set pin ""
    foreach line [split [read $handle] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                set cell [lindex $words 1]
                dict set kit_pins $cell {}
            }
            PIN {
                set pin [lindex $words 1]
                dict set kit_pins $cell $pin {}
            }
            ANTENNAGATEAREA - ANTENNADIFFAREA {
                set kind [string range [lindex $words 0] 7 10]
                set old [expr {[dict exists $kit_pins $cell $pin $kind] ? [dict get $kit_pins $cell $pin $kind] : 0.0}]
                dict set kit_pins $cell $pin $kind [expr {max($old, [lindex $words 1])}]
            }
            ANTENNAPARTIALMETALAREA - ANTENNAPARTIALCUTAREA {
                dict set kit_pins $cell $pin [lindex $words 3] [lindex $words 1]
            }
        }
    }
    close $handle
}

# Final DEF: components, wide-wire rules, pins and the nets of the pins
set components {}
set rule_width {}
set def_pins {}
set pin_nets {}
set handle [open $def_path]
set section ""
set statement ""
while {[gets $handle line] >= 0} {
    if {$section eq ""} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
        if {[regexp {^(COMPONENTS|NONDEFAULTRULES|PINS|NETS) } $line -> section]} {
            set statement ""
        }
        continue
    }
    if {[string match "END $section" $line]} {
        set section ""
        continue
    }
    switch $section {
        COMPONENTS {
            if {[regexp {^\s*- (\S+) (\S+)} $line -> inst cell]} {
                dict set components $inst $cell
            }
        }
        NONDEFAULTRULES {
            if {[regexp {^\s*- (\S+)} $line -> rule]} {
                dict set rule_width $rule {}
            } elseif {[regexp {^\s*\+ LAYER (\S+) WIDTH (\d+)} $line -> rule_layer rule_value]} {
                dict set rule_width $rule $rule_layer $rule_value
            }
        }
        PINS - NETS {
            append statement " " [string trim $line]
            if {[string index $statement end] eq ";"} {
                if {$section eq "PINS"} {
                    regexp {^ - (\S+)} $statement -> pin
                    dict set def_pins $pin $statement
                } elseif {[string first "( PIN " $statement] >= 0} {
                    foreach {- pin} [regexp -all -inline {\( PIN (\S+) \)} $statement] {
                        dict set pin_nets $pin $statement
                    }
                }
                set statement ""
            }
        }
    }
}
close $handle
if {![info exists def_units] || [dict size $components] == 0 || [dict size $def_pins] == 0 || [dict size $pin_nets] == 0} {
    fail "no units, components, pins or pin nets read from $def_path"
}
proc def_units {microns} {
    return [expr {round($microns * $::def_units)}]
}

# A DEF pin's shapes, turned by its orientation about its place
proc pin_rects {statement} {
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} \
        $statement -> layer x0 y0 x1 y1 x y orient]} {
        error "pin shape not read: $statement"
    }
    switch $orient {
        N {set box [list $x0 $y0 $x1 $y1]}
        S {set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]]}
        W {set box [list [expr {-$y1}] $x0 [expr {-$y0}] $x1]}
        E {set box [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]]}
        default {error "pin orientation $orient not handled"}
    }
    lassign $box a b c d
    return [list [list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]]
}

# Shapes of a routed net: wire segments with their extensions, patches and via boxes
proc route_rects {route rule} {
    set rects {}
    foreach path [split [string trim [regsub -all {\s+NEW\s+} $route "\n"]] "\n"] {
        set tokens [regexp -all -inline {\S+} $path]
        set layer [lindex $tokens 0]
        set taper 0
        set last {}
        set index 1
        while {$index < [llength $tokens]} {
            set token [lindex $tokens $index]
            incr index
            set width [expr {!$taper && $rule ne "" && [dict exists $::rule_width $rule $layer] ?
                [dict get $::rule_width $rule $layer] : [def_units [dict get $::layer_width $layer]]}]
            switch -- $token {
                TAPER {
                    set taper 1
                }
                ( {
                    set close [lsearch -start $index $tokens )]
                    set values [lrange $tokens $index [expr {$close - 1}]]
                    set index [expr {$close + 1}]
                    lassign $values x y ext
                    if {$x eq "*"} {set x [lindex $last 0]}
                    if {$y eq "*"} {set y [lindex $last 1]}
                    if {[llength $last] == 3} {
                        lassign $last x_last y_last ext_last
                        set half [expr {$width / 2}]
                        if {$ext eq ""} {set ext $half}
                        if {$ext_last eq ""} {set ext_last $half}
                        if {$y == $y_last} {
                            lassign [expr {$x < $x_last ? [list $x $ext $x_last $ext_last] : [list $x_last $ext_last $x $ext]}] low low_ext high high_ext
                            lappend rects [list $layer [expr {$low - $low_ext}] [expr {$y - $half}] [expr {$high + $high_ext}] [expr {$y + $half}]]
                        } elseif {$x == $x_last} {
                            lassign [expr {$y < $y_last ? [list $y $ext $y_last $ext_last] : [list $y_last $ext_last $y $ext]}] low low_ext high high_ext
                            lappend rects [list $layer [expr {$x - $half}] [expr {$low - $low_ext}] [expr {$x + $half}] [expr {$high + $high_ext}]]
                        } else {
                            error "diagonal segment in $path"
                        }
                    }
                    set last [list $x $y $ext]
                }
                RECT {
                    lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]] dx0 dy0 dx1 dy1
                    set index [expr {$index + 6}]
                    lassign $last x y
                    lappend rects [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
                }
                default {
                    if {![dict exists $::via_boxes $token]} {
                        error "route element $token not handled in $path"
                    }
                    lassign $last x y
                    set other ""
                    foreach box [dict get $::via_boxes $token] {
                        lassign $box via_layer x0 y0 x1 y1
                        lappend rects [list $via_layer [expr {$x + [def_units $x0]}] [expr {$y + [def_units $y0]}] \
                            [expr {$x + [def_units $x1]}] [expr {$y + [def_units $y1]}]]
                        if {[dict get $::layer_type $via_layer] eq "ROUTING" && $via_layer ne $layer} {
                            set other $via_layer
                        }
                    }
                    set layer $other
                    set last [list $x $y {}]
                }
            }
        }
    }
    return $rects
}

# Area of the union of rectangles, strip by strip between their x edges
proc union_area {rects} {
    set edges {}
    foreach rect $rects {
        lappend edges [lindex $rect 0] [lindex $rect 2]
    }
    set edges [lsort -integer -unique $edges]
    set area 0
    for {set strip 0} {$strip < [llength $edges] - 1} {incr strip} {
        set left [lindex $edges $strip]
        set right [lindex $edges $strip+1]
        set spans {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0
        set top {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$top eq "" || $y0 > $top} {
                incr covered [expr {$y1 - $y0}]
                set top $y1
            } elseif {$y1 > $top} {
                incr covered [expr {$y1 - $top}]
                set top $y1
            }
        }
        incr area [expr {$covered * ($right - $left)}]
    }
    return $area
}

# Expected figures of each signal pin with a net inside the block
set expected {}
set unconnected {}
foreach term [$master getMTerms] {
    set pin [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $def_pins $pin] || ![dict exists $pin_nets $pin]} {
        lappend errors "$pin is not a pin with a net in the final DEF"
        continue
    }
    set statement [dict get $pin_nets $pin]
    set loads [regexp -all -inline {\( (\S+) (\S+) \)} [lindex [split $statement +] 0]]
    set routed [regexp {\+ ROUTED (.*?) ;$} $statement -> route]
    if {$routed && [regexp { \+ } $route]} {
        fail "net of $pin: more than the route after ROUTED: $route"
    }
    if {!$routed && [llength $loads] == 3} {
        lappend unconnected $pin
        continue
    }
    set figures [dict create GATE 0.0 DIFF 0.0]
    foreach {- inst cell_pin} $loads {
        if {$inst eq "PIN"} {
            continue
        }
        if {![dict exists $components $inst]} {
            fail "net of $pin: no component $inst"
        }
        set cell [dict get $components $inst]
        if {![dict exists $kit_pins $cell $cell_pin]} {
            fail "net of $pin: no pin $cell_pin of $cell in the kit's LEF files"
        }
        dict for {kind value} [dict get $kit_pins $cell $cell_pin] {
            dict set figures $kind [expr {([dict exists $figures $kind] ? [dict get $figures $kind] : 0.0) + $value}]
        }
    }
    set rule ""
    regexp {\+ NONDEFAULTRULE (\S+)} $statement -> rule
    if {[catch {set rects [concat [pin_rects [dict get $def_pins $pin]] [expr {$routed ? [route_rects $route $rule] : {}}]]} message]} {
        fail "net of $pin: $message"
    }
    set by_layer {}
    foreach rect $rects {
        dict lappend by_layer [lindex $rect 0] [lrange $rect 1 4]
    }
    dict for {layer boxes} $by_layer {
        set area [expr {[union_area $boxes] / double($def_units) ** 2}]
        dict set figures $layer [expr {([dict exists $figures $layer] ? [dict get $figures $layer] : 0.0) + $area}]
    }
    dict set expected $pin $figures
}

# What OpenROAD holds for each pin, as it writes the abstract back out
set held {}
set channel [file tempfile written .lef]
close $channel
odb::write_lef [$master getLib] $written
set handle [open $written]
set pin ""
set inside 0
foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {$words eq "MACRO spfi_port"} {
        set inside 1
    } elseif {$words eq "END spfi_port"} {
        set inside 0
    }
    if {!$inside} {
        continue
    }
    if {[lindex $words 0] eq "PIN"} {
        set pin [lindex $words 1]
        dict set held $pin {}
    } elseif {[regexp {^ANTENNA(GATE|DIFF)AREA$} [lindex $words 0] -> kind]} {
        dict set held $pin $kind [lindex $words 1]
    } elseif {[regexp {^ANTENNAPARTIAL(METAL|CUT)AREA$} [lindex $words 0]] && [lindex $words 2] eq "LAYER"} {
        dict set held $pin [lindex $words 3] [lindex $words 1]
    } elseif {[string match ANTENNA* [lindex $words 0]] && [lindex $words 0] ne "ANTENNAMODEL"} {
        lappend errors "$pin holds an unexpected antenna line: [string trim $line]"
    }
}
close $handle
file delete $written

proc figure_name {kind} {
    return [expr {$kind in {GATE DIFF} ? "ANTENNA${kind}AREA" : ([dict get $::layer_type $kind] eq "CUT" ?
        "ANTENNAPARTIALCUTAREA on $kind" : "ANTENNAPARTIALMETALAREA on $kind")}]
}
set checked 0
dict for {pin figures} $expected {
    set stored [expr {[dict exists $held $pin] ? [dict get $held $pin] : {}}]
    if {[dict size $stored] == 0} {
        lappend errors "$pin carries no antenna figures"
        continue
    }
    dict for {kind value} $figures {
        if {$value == 0} {
            continue
        }
        incr checked
        if {![dict exists $stored $kind]} {
            lappend errors "$pin has no [figure_name $kind], recomputed [format %.4f $value]"
        } elseif {abs([dict get $stored $kind] - $value) > $antenna_tolerance} {
            lappend errors "$pin [figure_name $kind] is [dict get $stored $kind], recomputed [format %.4f $value]"
        }
    }
    dict for {kind value} $stored {
        if {![dict exists $figures $kind] || [dict get $figures $kind] == 0} {
            lappend errors "$pin [figure_name $kind] is $value, none recomputed"
        }
    }
}
foreach pin $unconnected {
    if {[dict exists $held $pin] && [dict size [dict get $held $pin]] > 0} {
        lappend errors "$pin has no net inside the block but carries antenna figures"
    }
}
set antenna_result "$checked antenna figures on [dict size $expected] pins as recomputed from the final DEF, [llength $unconnected] unconnected pins without"

# RESULT
puts [format "size %.2f x %.2f um, signal pins %s, supply pin shapes %d on %s" $width $height $counts $supply_shapes $supply_layer]
foreach error $errors {
    puts "ERROR $error"
}
if {[llength $errors]} {
    fail "[llength $errors] errors, first: [lindex $errors 0]"
}
puts "PASS $name [tcl::mathop::+ {*}[dict values $counts]] signal pins on their planned edges and layers, $supply_shapes supply pins on $supply_layer at the taps, obstructions up to $supply_layer, nothing above, $antenna_result"
