source $::env(FLOW_DIR)/common.tcl

# Functional ECO on the released layout: the changed cones of the patched RTL's netlist come in as new
# cells in free space, only their nets are routed, and no cell of the release moves
read_kit
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) -clock $::env(CTS_CLOCK_LAYERS)

set start_cells [cell_names]
set tag $::env(ECO_TAG)
set report [open $out/$tag.txt w]

# The global router follows every net that changes from here on, and gives it new guides
global_route -start_incremental

# PATCH
# The patch lists each new cell with the nets of the layout that carry its inputs (several where
# buffers copy a signal), and each pin whose net changes
set new_cells {}
set new_endpoints {}

proc eco_cell {name master output net source inputs} {
    lappend ::new_cells [dict create name $name master $master output $output net $net source $source inputs $inputs]
}

proc eco_endpoint {instance pin old_net kind reference} {
    lappend ::new_endpoints [dict create instance $instance pin $pin old_net $old_net kind $kind reference $reference]
}

source $::env(ECO_PATCH)
puts $report "patch_cells [llength $new_cells]"
puts $report "patch_endpoints [llength $new_endpoints]"

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_point {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [center [$pin getInst]]
        }
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "net [$net getName] has no driver"
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The database keeps the brackets of bus bits escaped, as the netlist writer's names do not
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "the layout has no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "the layout has no instance $name"
    }
    return $inst
}

# Where a copy of a signal exists, the one with a pin nearest to the load is taken, since its wire then
# grows least. A copy already at the fanout limit is passed over.
proc loads_of {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $pin
        }
    }
    return [concat $loads [$net getBTerms]]
}

# Loads of gates that the patch leaves without loads do not count against the fanout limit
proc live_loads {net} {
    set count [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] ne "sg13g2_antennanp"
            && ![dict exists $::doomed [[$pin getInst] getName]]} {
            incr count
        }
    }
    return $count
}

proc pin_distance {net point} {
    set best ""
    foreach pin [$net getITerms] {
        if {[[$pin getInst] getPlacementStatus] eq "NONE"} {
            continue
        }
        set length [distance [center [$pin getInst]] $point]
        if {$best eq "" || $length < $best} {
            set best $length
        }
    }
    return $best
}

proc nearest_net {names point} {
    set best ""
    foreach name $names {
        set net [find_net $name]
        if {[live_loads $net] >= $::env(ECO_MAX_FANOUT)} {
            continue
        }
        set length [pin_distance $net $point]
        if {$best eq "" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    if {$best eq ""} {
        error "every copy of [lindex $names 0] is at the fanout limit"
    }
    return $best
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Each new cell serves the load of the cone's endpoint in the end, and lies in its power domain
set load_point {}
set consumer {}
set in_link_domain {}
foreach endpoint $new_endpoints {
    set inst [find_inst [dict get $endpoint instance]]
    if {[dict get $endpoint kind] eq "new"} {
        dict set consumer [dict get $endpoint reference] [list [center $inst] [in_link $inst]]
    }
}
for {set index [expr {[llength $new_cells] - 1}]} {$index >= 0} {incr index -1} {
    set cell [lindex $new_cells $index]
    lassign [dict get $consumer [dict get $cell net]] point link
    dict set load_point [dict get $cell name] $point
    dict set in_link_domain [dict get $cell name] $link
    foreach {pin kind reference} [dict get $cell inputs] {
        if {$kind eq "new"} {
            dict set consumer $reference [list $point $link]
        }
    }
}

# GATES THAT THE PATCH LEAVES WITHOUT LOADS
# Found ahead of the edits: the driver of a net whose loads are all pins that change net or doomed
# gates, back through the cone. Registers, macros, clock gates and the RTL's own cells stay.
set moving {}
foreach endpoint $new_endpoints {
    set inst [find_inst [dict get $endpoint instance]]
    dict set moving [[$inst findITerm [dict get $endpoint pin]] getId] 1
}
proc removable {inst} {
    return [regexp {^(.*\.)?_[0-9]+_$|^(net|split|rebuffer|hold|place|wire)[0-9]+$} [$inst getName]]
}
set doomed {}
set queue [lmap endpoint $new_endpoints {[[find_inst [dict get $endpoint instance]] findITerm [dict get $endpoint pin]] getNet}]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver ""
    set live 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        } elseif {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] ne "sg13g2_antennanp"
                  && ![dict exists $moving [$pin getId]] && ![dict exists $doomed [[$pin getInst] getName]]} {
            set live 1
        }
    }
    if {$live || [llength [$net getBTerms]] || $driver eq "" || ![removable $driver] || [dict exists $doomed [$driver getName]]} {
        continue
    }
    dict set doomed [$driver getName] 1
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
            lappend queue [$pin getNet]
        }
    }
}
puts $report "doomed [lsort [dict keys $doomed]]"

# PLACES AND SOURCES
# A cell goes beside its load, except one whose inputs all come from one spot far from the load: it
# goes beside them in a stronger size and drives the long wire itself. An input whose net ends far
# from the cell gets a buffer beside that net's nearest pin, so that the existing net barely grows.
set far [dbu $::env(ECO_FAR_UM)]
set target {}
set chosen {}
set stronger {}
foreach cell $new_cells {
    set name [dict get $cell name]
    set load [dict get $load_point $name]
    set drivers {}
    set existing 1
    foreach {pin kind reference} [dict get $cell inputs] {
        if {$kind eq "new"} {
            set existing 0
        } else {
            lappend drivers [driver_point [nearest_net $reference $load]]
        }
    }
    set spot $load
    if {$existing && [llength $drivers]} {
        set middle [mean $drivers]
        set spread 0
        foreach point $drivers {
            set spread [expr {max($spread, [distance $point $middle])}]
        }
        if {$spread < $far / 2 && [distance $middle $load] > $far} {
            set spot $middle
            dict set stronger $name 1
        }
    }
    dict set target $name $spot
    foreach {pin kind reference} [dict get $cell inputs] {
        if {$kind ne "new"} {
            dict set chosen "$name $pin" [nearest_net $reference $spot]
        }
    }
}

# NEW CELLS AND NETS
set new_nets {}
set touched {}
set buffers 0
foreach cell $new_cells {
    set name [dict get $cell name]
    set master_name [dict get $cell master]
    if {[dict exists $stronger $name]} {
        set base [regsub {_[0-9]+$} $master_name {}]
        foreach size {4 2} {
            if {[[ord::get_db] findMaster ${base}_$size] ne "NULL"} {
                set master_name ${base}_$size
                break
            }
        }
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block [dict get $cell net]]
    dict set new_nets [dict get $cell net] $net
    dict set touched [$net getName] $net
    [$inst findITerm [dict get $cell output]] connect $net
    lassign [dict get $target $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin kind reference} [dict get $cell inputs] {
        if {$kind eq "new"} {
            set source [dict get $new_nets $reference]
        } else {
            set source [dict get $chosen "$name $pin"]
            dict set touched [$source getName] $source
            if {[pin_distance $source [dict get $target $name]] > $far} {
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_BUFFER)] ${tag}_buffer_$buffers]
                set buffered [odb::dbNet_create $block ${tag}_buffered_$buffers]
                [$buffer findITerm A] connect $source
                [$buffer findITerm X] connect $buffered
                set spot {}
                foreach other [$source getITerms] {
                    if {[[$other getInst] getPlacementStatus] ne "NONE"
                        && ($spot eq "" || [distance [center [$other getInst]] [dict get $target $name]] < [distance $spot [dict get $target $name]])} {
                        set spot [center [$other getInst]]
                        dict set in_link_domain [$buffer getName] [in_link [$other getInst]]
                    }
                }
                $buffer setLocation {*}$spot
                $buffer setPlacementStatus PLACED
                dict set touched [$buffered getName] $buffered
                lappend new_cells [dict create name [$buffer getName] master $::env(ECO_BUFFER) net [$buffered getName]]
                puts $report "cell_added [$buffer getName] $::env(ECO_BUFFER) for $name/$pin from [$source getName]"
                set source $buffered
                incr buffers
            }
        }
        [$inst findITerm $pin] connect $source
    }
    puts $report "cell_added $name $master_name from [dict get $cell source]"
}

# PINS THAT CHANGE NET
set released {}
foreach endpoint $new_endpoints {
    set inst [find_inst [dict get $endpoint instance]]
    set pin [$inst findITerm [dict get $endpoint pin]]
    set old [$pin getNet]
    if {$old eq "NULL" || $old ne [find_net [dict get $endpoint old_net]]} {
        error "[dict get $endpoint instance]/[dict get $endpoint pin] is not on [dict get $endpoint old_net]"
    }
    if {[dict get $endpoint kind] eq "new"} {
        set net [dict get $new_nets [dict get $endpoint reference]]
    } else {
        set net [nearest_net [dict get $endpoint reference] [center $inst]]
        dict set touched [$net getName] $net
    }
    $pin disconnect
    $pin connect $net
    dict set released [$old getName] $old
    dict set touched [$old getName] $old
    puts $report "pin_moved [dict get $endpoint instance]/[dict get $endpoint pin] [$old getName] -> [$net getName]"
}

# DEAD LOGIC
# A net that lost its last load takes its driver with it, back through the cone, and antenna diodes
# on such a net go too. Registers, macros, clock gates and the RTL's own cells stay.
set removed {}
set queue [dict values $released]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[llength [loads_of $net]]} {
        continue
    }
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$driver eq "" || ![removable $driver]} {
        continue
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    set inputs {}
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend inputs [$pin getNet]
        }
    }
    lappend removed [$driver getName]
    puts $report "cell_removed [$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
        if {[$input getSigType] ni {POWER GROUND}} {
            dict set touched [$input getName] $input
            lappend queue $input
        }
    }
}

# FANOUT
# The fanout limit is counted once more after the sweep, on every net that the patch touched
set doomed {}
dict for {name net} $touched {
    if {[$net getSigType] ni {POWER GROUND} && [live_loads $net] > $::env(ECO_MAX_FANOUT)} {
        error "net $name has [live_loads $net] loads, over the fanout limit of $::env(ECO_MAX_FANOUT)"
    }
}

# PLACEMENT IN FREE SPACE
# A new cell takes the place of fill cells that abut in one row and cover its width, the nearest such
# run to the cell's place in its domain, and one that it fills exactly if one lies within 20 um more.
# A core cell stays outside the link region and the clamp strip, and a link cell inside the link
# region, whose group it joins. Only fill cells leave, and new fill cells close what is left over.
set keep_out {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set link_area [lindex [[$block findRegion LINK] getBoundaries] 0]
proc inside_link {x0 y0 x1 y1} {
    set area $::link_area
    return [expr {$x0 >= [$area xMin] && $x1 <= [$area xMax] && $y0 >= [$area yMin] && $y1 <= [$area yMax]}]
}
set fill_at {}
set fill_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict set fill_at "[$box xMin] [$box yMin]" $inst
        lappend fill_cells $inst
    }
}

proc outside_regions {x0 y0 x1 y1} {
    foreach area $::keep_out {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
            return 0
        }
    }
    return 1
}

# The fill cells from the first one on that cover the width, and the width that they cover
proc fill_run {first width} {
    set box [$first getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set run {}
    set covered 0
    while {$covered < $width} {
        if {![dict exists $::fill_at "[expr {$x + $covered}] $y"]} {
            return {}
        }
        set inst [dict get $::fill_at "[expr {$x + $covered}] $y"]
        lappend run $inst
        incr covered [[$inst getMaster] getWidth]
    }
    return [list $run $covered]
}

set inexact_penalty [dbu 20]

# Where the ECO names them, fill cells that a wire on Metal1 or Metal2 passes over or near count as
# further away, since a new cell there makes that net be laid again
set covered_fill {}
set covered_penalty 0
if {[info exists ::env(ECO_COVERED_FILL)]} {
    set handle [open $::env(ECO_COVERED_FILL)]
    foreach name [split [read $handle]] {
        dict set covered_fill $name 1
    }
    close $handle
    set covered_penalty [dbu $::env(ECO_COVERED_PENALTY_UM)]
}
set taken_fill {}
foreach cell $new_cells {
    set inst [$block findInst [dict get $cell name]]
    set target [center $inst]
    set width [[$inst getMaster] getWidth]
    set link [dict get $in_link_domain [dict get $cell name]]
    set best ""
    foreach fill $fill_cells {
        if {[dict exists $taken_fill [$fill getName]]} {
            continue
        }
        set box [$fill getBBox]
        set cost [distance [list [$box xMin] [$box yMin]] $target]
        if {$best ne "" && $cost >= $best_cost} {
            continue
        }
        set corners [list [$box xMin] [$box yMin] [expr {[$box xMin] + $width}] [$box yMax]]
        if {$link ? ![inside_link {*}$corners] : ![outside_regions {*}$corners]} {
            continue
        }
        set found [fill_run $fill $width]
        if {![llength $found]} {
            continue
        }
        lassign $found run run_width
        if {$run_width != $width} {
            incr cost $inexact_penalty
        }
        foreach fill $run {
            if {[dict exists $covered_fill [$fill getName]]} {
                incr cost $covered_penalty
                break
            }
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $run
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no free space for [$inst getName]"
    }
    set first [lindex $best 0]
    lassign [$first getLocation] x y
    set orient [$first getOrient]
    foreach fill $best {
        dict set taken_fill [$fill getName] 1
        dict unset fill_at "[[$fill getBBox] xMin] [[$fill getBBox] yMin]"
        $fill setPlacementStatus NONE
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$link} {
        [link_group] addInst $inst
    }
    puts $report "placed [$inst getName] at [um $x] [um $y] $orient, [format %.1f [um [distance [list $x $y] $target]]] um from its place, in place of [join [lmap fill $best {$fill getName}] { }], [expr {$link ? "link" : "core"}] domain"
}
foreach name [dict keys $taken_fill] {
    lappend removed $name
    odb::dbInst_destroy [$block findInst $name]
}
puts $report "fill_cells_removed [dict size $taken_fill]"

set status {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

# Fill cells close the gaps, on the supply of the region around them. The global connection puts
# every fill cell on VDD_CORE, so those in the link region go back to VDD_LINK as in the finishing
# stage.
proc refill {} {
    set block [ord::get_db_block]
    filler_placement $::env(FINAL_FILL_CELLS)
    global_connect
    set link_box [lindex [[$block findRegion LINK] getBoundaries] 0]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] >= [$link_box xMin] && [$box xMax] <= [$link_box xMax]
            && [$box yMin] >= [$link_box yMin] && [$box yMax] <= [$link_box yMax]} {
            set pin [$inst findITerm VDD]
            $pin disconnect
            $pin connect [$block findNet VDD_LINK]
        }
    }
    connect_link_supply
}
refill
check_placement -verbose

# ROUTING
# Metal fill is taken off the routing layers, since the router does not see it, and laid again by the
# finishing step. The router moves the wires of nets that it was not asked to lay (422 nets and the
# clock tree's on the first trial), so the touched nets lose their wires here and are laid in a scratch
# session of their own, in which every other net is a special net (flow/eco_route.tcl).
set fill_removed 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        odb::dbFill_destroy $fill
        incr fill_removed
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# REPORTS
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        incr added
    }
}
puts $report "cells_added $added"
puts $report "cells_removed [llength $removed]"
puts $report "nets_rerouted [dict size $touched]"
puts $report "rerouted [lsort [dict keys $touched]]"
puts $report "metal_fill_removed $fill_removed"
close $report
set handle [open $out/new_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        puts $handle "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $handle
set handle [open $out/touched.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}
write_db $out/$design.patched.odb
write_def $out/$design.patched.def
