source $::env(FLOW_DIR)/common.tcl

if {[info exists ::env(PIN_MAP_ODB)]} {
    set odb $::env(PIN_MAP_ODB)
} else {
    set odb $::env(BUILD_DIR)/final/$design.final.odb
}
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]

# PINS BY GROUP
# A group is one interface (ports of one prefix) on one edge
set groups {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^(lane_tx|lane_rx|s_axis|m_axis|apb|link|scan)_} $name -> prefix]} {
        set bus ${prefix}_*
    } else {
        set bus $name
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} {
                set edge west
                set along $y
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
                set along $y
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
                set along $x
            } else {
                set edge south
                set along $x
            }
            set key [list $edge $bus]
            dict lappend groups $key [list [um $along] [[$box getTechLayer] getName] [$bterm getIoType]]
        }
    }
}

# TABLE
set rows {}
dict for {key pins} $groups {
    lassign $key edge bus
    set positions [lsort -real [lmap pin $pins {lindex $pin 0}]]
    set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    set direction [lsort -unique [lmap pin $pins {string tolower [lindex $pin 2]}]]
    lappend rows [list $edge [lindex $positions 0] $bus $direction [llength $pins] [join $layers ", "] \
        [lindex $positions end]]
}

# North edge west to east, then the west and east edges north to south
set rank {north 0 west 1 east 2 south 3}
set keyed {}
foreach row $rows {
    set edge [lindex $row 0]
    set low [lindex $row 1]
    lappend keyed [list [dict get $rank $edge] [expr {$edge in {west east} ? -$low : $low}] $row]
}
set rows [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]

# RESTRUCTUREDTEXT
puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - Edge"
puts "     - Port"
puts "     - Dir"
puts "     - Pins"
puts "     - Layers"
puts "     - Span along the edge (um)"
foreach row $rows {
    lassign $row edge low bus direction count layers high
    set direction [join [lmap word $direction {expr {$word eq "input" ? "in" : "out"}}] ", "]
    puts "   * - $edge"
    puts "     - ``$bus``"
    puts "     - $direction"
    puts "     - $count"
    puts "     - $layers"
    if {$count == 1} {
        puts [format "     - %.2f" $low]
    } else {
        puts [format "     - %.2f to %.2f" $low $high]
    }
}
