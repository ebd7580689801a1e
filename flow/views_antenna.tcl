source $::env(FLOW_DIR)/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_db $::env(VIEWS_FROM)/$design.final.odb
set block [ord::get_db_block]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# KIT FIGURES
# Gate and diffusion area of every cell and macro pin, and the partial areas that a macro pin declares
# for its own wiring. A pin that gives one figure on several layers keeps the largest.
set kit {}
foreach lef [list $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
    set handle [open $lef]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([-\d.eE+]+)} $line -> kind value]} {
            set key [list $macro $pin [string tolower $kind]]
            set old [expr {[dict exists $kit $key] ? [dict get $kit $key] : 0.0}]
            dict set kit $key [expr {max($old, $value)}]
        } elseif {[regexp {^\s*ANTENNAPARTIAL(METAL|CUT)AREA\s+([-\d.eE+]+)\s+LAYER\s+(\S+)} $line -> kind value layer]} {
            dict set kit [list $macro $pin partial $layer] $value
        }
    }
    close $handle
}
proc kit_area {macro pin kind} {
    set key [list $macro $pin $kind]
    return [expr {[dict exists $::kit $key] ? [dict get $::kit $key] : 0.0}]
}

# Every box that a via puts on its layers, at the via's place
proc via_boxes {shape point} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + [$point x]}] [expr {[$box yMin] + [$point y]}] \
            [expr {[$box xMax] + [$point x]}] [expr {[$box yMax] + [$point y]}]]
    }
    return $boxes
}

# The path iterator leaves out the router's patches, so they are read from the wire's opcodes. A patch
# holds four offsets from the last point, on the layer of its path.
set layer_names {}
foreach layer [[ord::get_db_tech] getLayers] {
    dict set layer_names [$layer getId] [$layer getName]
}
proc wire_patches {wire} {
    set patches {}
    set points {}
    set layer ""
    set after_via 0
    set x 0
    set y 0
    for {set index 0} {$index < [$wire length]} {incr index} {
        set data [$wire getData $index]
        switch [expr {[$wire getOpcode $index] & 0x1f}] {
            0 {
                set layer [dict get $::layer_names $data]
                set after_via 0
            }
            1 - 2 {
                lassign [dict get $points $data] x y
            }
            4 {
                set x $data
            }
            5 {
                set y $data
            }
            7 - 8 {
                set after_via 1
            }
            14 {
                if {$after_via} {
                    error "patch after a via on [[$wire getNet] getName]"
                }
                set offsets [list $data]
                for {set operand 1} {$operand <= 3} {incr operand} {
                    lappend offsets [$wire getData [expr {$index + $operand}]]
                }
                lassign $offsets x0 y0 x1 y1
                lappend patches [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
                incr index 3
            }
        }
        dict set points $index [list $x $y]
    }
    return $patches
}

# NET FIGURES
# Each layer's figure is the area of the union of the net's shapes on it, in um2: wires, patches, via
# pads and cuts, and the block pin itself, plus what the macro pins on the net declare for their own
# wiring on that layer. The whole net counts, also where it joins the pin only through a higher layer,
# because that is the most a top wire at the pin can see on the layer. Gate and diffusion areas carry no
# layer and so hold for every layer.
proc net_figures {bterm} {
    set net [$bterm getNet]
    set gate 0.0
    set diff 0.0
    set diodes 0
    set partial {}
    foreach iterm [$net getITerms] {
        set macro [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        set gate [expr {$gate + [kit_area [$macro getName] $pin gate]}]
        set diff [expr {$diff + [kit_area [$macro getName] $pin diff]}]
        if {[$macro getType] eq "CORE_ANTENNACELL"} {
            incr diodes
        }
        dict for {key value} $::kit {
            lassign $key kit_macro kit_pin kind layer
            if {$kind eq "partial" && $kit_macro eq [$macro getName] && $kit_pin eq $pin} {
                dict set partial $layer [expr {([dict exists $partial $layer] ? [dict get $partial $layer] : 0.0) + $value}]
            }
        }
    }

    set boxes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set step [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} {
                    lappend boxes {*}[via_boxes $shape [$step cget -point]]
                } else {
                    lappend boxes [list [[$step cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        lappend boxes {*}[wire_patches $wire]
    }

    set sets {}
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set rectangle [odb::newSetFromRect $x0 $y0 $x1 $y1]
        dict set sets $layer [expr {[dict exists $sets $layer] ? [odb::orSet [dict get $sets $layer] $rectangle] : $rectangle}]
    }
    dict for {layer shapes} $sets {
        set area 0
        foreach rectangle [odb::getRectangles $shapes] {
            incr area [$rectangle area]
        }
        dict set partial $layer [expr {([dict exists $partial $layer] ? [dict get $partial $layer] : 0.0) + $area / $::square}]
    }
    return [dict create gate $gate diff $diff diodes $diodes partial $partial]
}

# Routing and cut layers from the bottom up, for the order of the LEF lines
set routing {}
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    } elseif {[$layer getType] eq "CUT"} {
        lappend cuts [$layer getName]
    }
}

# SIGNAL PINS
set figures {}
set open_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 0 && [$net getWire] eq "NULL")} {
        lappend open_pins $name
        continue
    }
    dict set figures $name [net_figures $bterm]
    dict set figures $name direction [$bterm getIoType]
    dict set figures $name pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

proc pin_lines {pin} {
    set lines {}
    set figure [dict get $::figures $pin]
    set partial [dict get $figure partial]
    foreach layer $::routing {
        if {[dict exists $partial $layer] && [dict get $partial $layer] > 0} {
            lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" [dict get $partial $layer] $layer]
        }
    }
    foreach layer $::cuts {
        if {[dict exists $partial $layer] && [dict get $partial $layer] > 0} {
            lappend lines [format "    ANTENNAPARTIALCUTAREA %.4f LAYER %s ;" [dict get $partial $layer] $layer]
        }
    }
    if {[dict get $figure diff] > 0} {
        lappend lines [format "    ANTENNADIFFAREA %.4f ;" [dict get $figure diff]]
    }
    if {[dict get $figure gate] > 0} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f ;" [dict get $figure gate]]
    }
    return $lines
}

# ABSTRACT
# The figures go after each pin's USE line. Antenna lines already in the file are dropped first, so
# that the step can run again on its own output.
set lef $out/$design.lef
set handle [open $lef]
set text [read $handle]
close $handle
set lines {}
set written 0
foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^\s*ANTENNA} $line]} {
        continue
    }
    lappend lines $line
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set current $pin
    } elseif {[regexp {^    USE } $line] && [info exists current] && [dict exists $figures $current]} {
        lappend lines {*}[pin_lines $current]
        incr written
        unset current
    }
}
if {$written != [dict size $figures]} {
    error "antenna figures for [dict size $figures] pins, but $written pins found in $lef"
}
set handle [open $lef.new w]
puts $handle [join $lines "\n"]
close $handle
file rename -force $lef.new $lef

# REPORT
# The block's own ratio of each pin is its whole net's metal (and cut) area over its gate area. The top's
# wire adds to it, against the kit's cumulative limits without a diode.
set report [open $out/logs/antenna.txt w]
puts $report [format "%-24s %-6s %-7s %-7s %9s %9s %6s %10s %8s %8s  %s" pin dir pin top gate diff diodes metal ratio cut_ratio "partial metal and cut by layer"]
dict for {pin figure} $figures {
    set metal 0.0
    set cut 0.0
    set layers {}
    set top ""
    foreach layer $::routing {
        if {[dict exists $figure partial $layer]} {
            set top $layer
        }
    }
    dict for {layer area} [dict get $figure partial] {
        if {$layer in $::routing} {
            set metal [expr {$metal + $area}]
        } else {
            set cut [expr {$cut + $area}]
        }
        lappend layers [format "%s %.3f" $layer $area]
    }
    set gate [dict get $figure gate]
    set ratio [expr {$gate > 0 ? $metal / $gate : 0.0}]
    set cut_ratio [expr {$gate > 0 ? $cut / $gate : 0.0}]
    puts $report [format "%-24s %-6s %-7s %-7s %9.4f %9.4f %6d %10.3f %8.2f %8.3f  %s" $pin [dict get $figure direction] \
        [dict get $figure pin_layer] $top $gate \
        [dict get $figure diff] [dict get $figure diodes] $metal $ratio $cut_ratio [join $layers ", "]]
}
puts $report "\nunconnected inside the block, no figures: [llength $open_pins] pins"
puts $report [join $open_pins " "]
close $report
puts "antenna figures for $written pins, [llength $open_pins] unconnected pins without"
