source $::env(FLOW_DIR)/common.tcl

load_stage pdn
set block [ord::get_db_block]
sta::redirect_string_begin
read_sdc -echo $::env(FUNC_SDC)
set sdc_report [sta::redirect_string_end]
puts $sdc_report
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) -clock $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

# REGISTER FILE
# The register file, the counters and the bridge's core_clk side are kept in the central band against
# the corridor's foot. Left free, the placer split them across the transmit flag macro, and no
# vertical layer crosses a macro, so each read went round it on about 1 mm of wire. Only the
# bridge's crossings to apb_clk, bounded at one core period, now run up the corridor.
set register_flops {}
foreach cell [all_registers -clock core_clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    foreach pattern $::env(PLACE_REGISTER_INSTANCES) {
        if {[string match $pattern.* [$inst getName]] && ![string match *lgcp* [[$inst getMaster] getName]]} {
            dict set register_flops $inst 1
        }
    }
}
if {[dict size $register_flops] == 0} {
    error "no core_clk register of $::env(PLACE_REGISTER_INSTANCES) found"
}

# The logic whose every load is already in the group joins it, working back from the flops' data
# inputs, so the read multiplexer and the counters' adders go with their registers. Shared logic,
# ties, clock pins, nets to ports and cells of another group (the clamps) stay out.
set register_cells $register_flops
set front [dict keys $register_flops]
while {[llength $front]} {
    set next {}
    foreach inst $front {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "CLK" || $net eq "NULL"
                || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [set driver [$net getFirstOutput]] eq "NULL"} {
                continue
            }
            set cell [$driver getInst]
            set master [$cell getMaster]
            if {[dict exists $register_cells $cell] || [$cell findITerm CLK] ne "NULL" || [$master isBlock]
                || [$cell getGroup] ne "NULL" || [string match sg13g2_tie* [$master getName]]} {
                continue
            }
            set own 1
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                if {[llength [[$output getNet] getBTerms]] > 0} {
                    set own 0
                }
                foreach load [[$output getNet] getITerms] {
                    if {$load ne $output && ![dict exists $register_cells [$load getInst]]} {
                        set own 0
                    }
                }
            }
            if {$own} {
                dict set register_cells $cell 1
                lappend next $cell
            }
        }
    }
    set front $next
}
set register_area 0.0
foreach inst [dict keys $register_cells] {
    set master [$inst getMaster]
    set register_area [expr {$register_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# The band is the gap between the macro rows that face it, less their halos, and the corridor is the
# gap between the data macros and the flag macros. The region is a square in the band's top corner at
# the corridor's east edge, as large as the group needs at PLACE_REGISTER_DENSITY. A region of the
# band's full height spread the counters' carry chains over 400 um.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_y0 [$core yMin]
set band_y1 [$core yMax]
set data_x1 [$core xMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {[$box yMax] <= $middle} {
        set band_y0 [expr {max($band_y0, [$box yMax] + [$halo yMax])}]
    } else {
        set band_y1 [expr {min($band_y1, [$box yMin] - [$halo yMin])}]
    }
    if {[[$inst getMaster] getName] eq [lindex $::env(MACRO_NAMES) 0]} {
        set data_x1 [expr {max($data_x1, [$box xMax])}]
    }
}
set corridor_x1 [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] > $data_x1} {
        set corridor_x1 [expr {min($corridor_x1, [[$inst getBBox] xMin])}]
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set register_side [dbu [expr {sqrt($register_area / $::env(PLACE_REGISTER_DENSITY))}]]
set register_height [expr {min($register_side, $band_y1 - $band_y0)}]
set register_width [expr {int(ceil(double($register_side) * $register_side / $register_height / $site_width)) * $site_width}]
set register_x0 [expr {$corridor_x1 - $register_width}]
set register_y0 [expr {$band_y1 - $register_height}]
set register_region [odb::dbRegion_create $block REGISTERS]
$register_region setRegionType INCLUSIVE
odb::dbBox_create $register_region $register_x0 $register_y0 $corridor_x1 $band_y1
set register_group [odb::dbGroup_create $register_region REGISTERS]
foreach inst [dict keys $register_cells] {
    $register_group addInst $inst
}
puts [format "register file: %d flops, %d cells, %.0f um2, region %.1f %.1f %.1f %.1f" [dict size $register_flops] \
    [dict size $register_cells] $register_area [um $register_x0] [um $register_y0] [um $corridor_x1] [um $band_y1]]

# The placer holds every cell outside a group out of its region, so the buffers that its timing repair
# puts between two cells of the register file wait at the region's edge. A new cell whose nets reach
# only the group, directly or through other such cells, moves to the mean position of the cells on its
# nets, a few rounds for chains.
proc centre_register_buffers {before} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]] && [$inst getGroup] eq "NULL" && [$inst getPlacementStatus] ne "NONE"} {
            dict set candidates $inst 1
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [dict keys $candidates] {
            set inside 1
            foreach pin [$inst getITerms] {
                set net [$pin getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[llength [$net getBTerms]] > 0} {
                    set inside 0
                    break
                }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell ne $inst && ![dict exists $candidates $cell] && ![in_group $cell REGISTERS]} {
                        set inside 0
                        break
                    }
                }
                if {!$inside} {
                    break
                }
            }
            if {!$inside} {
                dict unset candidates $inst
                set changed 1
            }
        }
    }
    for {set round 0} {$round < 4} {incr round} {
        foreach inst [dict keys $candidates] {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach pin [$inst getITerms] {
                set net [$pin getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} {
                        lassign [[$other getInst] getLocation] x y
                        set sum_x [expr {$sum_x + $x}]
                        set sum_y [expr {$sum_y + $y}]
                        incr count
                    }
                }
            }
            if {$count > 0} {
                $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
            }
        }
    }
    return [dict size $candidates]
}

# GLOBAL PLACEMENT
# The initial placement knows no regions and leaves core cells inside the link region, where the
# placer then counts them as fixed. Cells start instead at the centre of their own region.
proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clamps [lindex [[$block findRegion CLAMPS] getBoundaries] 0]
set starts [dict create \
    LINK [box_centre [lindex [[$block findRegion LINK] getBoundaries] 0]] \
    CLAMPS [box_centre $clamps] \
    REGISTERS [box_centre [lindex [$register_region getBoundaries] 0]] \
    - [list [expr {([$clamps xMax] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} {
        continue
    }
    set group [$inst getGroup]
    $inst setLocation {*}[dict get $starts [expr {$group eq "NULL" ? "-" : [$group getName]}]]
    $inst setPlacementStatus PLACED
}
set netlist_cells [cell_names]
global_placement -skip_initial_place -timing_driven -density $::env(PLACE_DENSITY)

# The placer's timing repair adds buffers that join no group. Once they have joined the right one, an
# incremental pass moves each into its own region before its neighbours settle.
set adopted [adopt_new_cells $netlist_cells]
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
incr adopted [adopt_new_cells $netlist_cells]

# The register region only guides global placement. Later repair buffers join no group, and the
# legalizer would push each out of the region, up to half its width from its net (185 um at global
# route in a trial), so the region goes once its cells are placed.
set register_buffers [centre_register_buffers $netlist_cells]
foreach inst [$register_group getInsts] {
    $register_group removeInst $inst
}
odb::dbGroup_destroy $register_group
odb::dbRegion_destroy $register_region

# SCAN CHAINS
# Chains 0 to 4 take the core flops on core_clk, chain 5 the apb_clk flops, 6 and 7 the link flops.
# Each set is cut into strips, and a strip is threaded in bands from south to north, each band in the
# other direction from the last, so that every chain ends near the scan_out pins on the north edge.
set band $::env(PLACE_SCAN_BAND)
set apb_flops {}
foreach cell [all_registers -clock apb_clk -cells] {
    dict set apb_flops [[sta::sta_to_db_inst $cell] getName] 1
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc thread {insts} {
    upvar #0 band band
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc strips {insts count} {
    set keyed [lsort -real -index 0 [lmap inst $insts {list [lindex [centre $inst] 0] $inst}]]
    set strips {}
    set total [llength $keyed]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend strips [thread [lmap entry [lrange $keyed $first $last] {lindex $entry 1}]]
    }
    return $strips
}

set core_flops {}
set link_flops {}
set apb_chain {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL" || [string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    if {[in_link $inst]} {
        lappend link_flops $inst
    } elseif {[dict exists $apb_flops [$inst getName]]} {
        lappend apb_chain $inst
    } else {
        lappend core_flops $inst
    }
}
set chains [concat [strips $core_flops $::env(SCAN_CHAINS_CORE)] [list [thread $apb_chain]] [strips $link_flops $::env(SCAN_CHAINS_LINK)]]

# A chain must not end on the first stage of a synchronizer, whose output would then reach a pin
# directly. That stage takes its D from a pin, a tie or a flop of the other clock.
proc first_stage {inst} {
    upvar #0 apb_flops apb_flops
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 1
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        return 1
    }
    if {[$source findITerm CLK] ne "NULL" && [dict exists $apb_flops [$source getName]] != [dict exists $apb_flops [$inst getName]]} {
        return 1
    }
    return 0
}

# Nor may it end on a flop without a reset, whose scan_out would stay unknown after reset (r09's
# chain 0 ended on an MBIST capture register)
proc unreset {inst} {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return 1
    }
    set driver [[$pin getNet] getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# Nor on a flop that can take an unknown value after reset (r10's chain 0 ended on a register that
# captures macro read data). A flop settles when it has a reset and everything that reaches its D
# input, or the enable of the clock gate that clocks it, through logic is a port, a tie or a flop that
# settles in turn. A flop without a reset settles only as a stage of a synchronizer: its D is a port
# or, with no logic between, the Q of a flop that settles, at most four such stages in a row. The
# search ends at the first macro output, flop known not to settle or unreset flop behind logic, and a
# flop whose search passes PLACE_SCAN_END_LIMIT cells is not taken either.
set settled [dict create]
proc unsettled {args} {
    upvar #0 settled settled
    foreach inst $args {
        dict set settled $inst 0
    }
    return 0
}
proc settles {inst} {
    upvar #0 settled settled
    if {[dict exists $settled $inst]} {
        return [dict get $settled $inst]
    }
    set flops [list $inst]
    set stages [dict create $inst 0]
    set seen_cells [dict create]
    set reached 0
    while {[llength $flops] > 0} {
        set flops [lassign $flops flop]
        if {[dict exists $settled $flop]} {
            if {![dict get $settled $flop]} {
                return [unsettled $inst]
            }
            continue
        }
        set d_net [[$flop findITerm D] getNet]
        if {[unreset $flop]} {
            # A synchronizer stage: D straight from a port or a flop's Q
            if {$d_net eq "NULL" || [llength [$d_net getBTerms]] > 0} {
                continue
            }
            set driver [$d_net getFirstOutput]
            set stage [dict get $stages $flop]
            if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"
                || [string match *lgcp* [[[$driver getInst] getMaster] getName]] || $stage >= 4} {
                return [unsettled $inst $flop]
            }
            set source [$driver getInst]
            if {![dict exists $stages $source]} {
                dict set stages $source [expr {$stage + 1}]
                lappend flops $source
            }
            continue
        }
        set pins [list [$flop findITerm D]]
        set clock [[$flop findITerm CLK] getNet]
        if {$clock ne "NULL" && [set gate [$clock getFirstOutput]] ne "NULL"
            && [string match *lgcp* [[[$gate getInst] getMaster] getName]]} {
            lappend pins [[$gate getInst] findITerm GATE]
        }
        while {[llength $pins] > 0} {
            set pins [lassign $pins pin]
            set net [$pin getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return [unsettled $inst $flop]
            }
            set cell [$driver getInst]
            set master [$cell getMaster]
            if {[$master isBlock]} {
                return [unsettled $inst $flop]
            }
            if {[$cell findITerm CLK] ne "NULL" && ![string match *lgcp* [$master getName]]} {
                if {[dict exists $settled $cell] && ![dict get $settled $cell]} {
                    return [unsettled $inst $flop]
                }
                if {![dict exists $stages $cell]} {
                    # Behind logic, a flop without a reset is no synchronizer stage
                    if {[unreset $cell] && $pin ne [$flop findITerm D]} {
                        return [unsettled $inst $flop $cell]
                    }
                    if {[unreset $cell] && [$pin getInst] ne $flop} {
                        return [unsettled $inst $flop $cell]
                    }
                    dict set stages $cell 0
                    lappend flops $cell
                }
                continue
            }
            if {[string match sg13g2_tie* [$master getName]] || [dict exists $seen_cells $cell]} {
                continue
            }
            dict set seen_cells $cell 1
            if {[incr reached] > $::env(PLACE_SCAN_END_LIMIT)} {
                return [unsettled $inst]
            }
            foreach input [$cell getITerms] {
                if {[$input isInputSignal]} {
                    lappend pins $input
                }
            }
        }
    }
    # Every flop met was searched in full and settles too
    foreach flop [dict keys $stages] {
        dict set settled $flop 1
    }
    return 1
}

proc q_net {inst} {
    set pin [$inst findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return [$pin getNet]
}

# The clamp's enable is shared by the whole array, so its data input is the one on the smaller net
proc clamp_data_pin {clamp} {
    set best ""
    foreach pin [$clamp getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
            continue
        }
        set loads [llength [[$pin getNet] getITerms]]
        if {$best eq "" || $loads < $fewest} {
            set best $pin
            set fewest $loads
        }
    }
    return $best
}

# A tie that fed only the pin that the chain now takes is removed with its net
proc drop_constant_drivers {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]
            && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy [$pin getInst]
            odb::dbNet_destroy $net
            return
        }
    }
}

# A flop whose Q reaches a reset pin, directly or through a buffer, is a reset synchronizer's output
proc drives_reset {inst} {
    set nets [list [q_net $inst]]
    foreach net $nets {
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getName] eq "RESET_B"} {
                return 1
            }
            if {[$pin isInputSignal] && [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
                set out [[$pin getInst] findITerm X]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return 0
}

# Where no flop of its kind settles, a chain ends on its last flop with a reset whose D input is
# reached through logic from no macro output
proc cone_has_macro {inst} {
    set pins [list [$inst findITerm D]]
    set seen [dict create]
    while {[llength $pins] > 0} {
        set pins [lassign $pins pin]
        set net [$pin getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [set driver [$net getFirstOutput]] eq "NULL"} {
            continue
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] isBlock]} {
            return 1
        }
        if {[$cell findITerm CLK] ne "NULL" || [dict exists $seen $cell]} {
            continue
        }
        dict set seen $cell 1
        if {[dict size $seen] > $::env(PLACE_SCAN_END_LIMIT)} {
            return 1
        }
        foreach input [$cell getITerms] {
            if {[$input isInputSignal]} {
                lappend pins $input
            }
        }
    }
    return 0
}

# Each chain takes the settling flop of its own kind (core, apb_clk, link) nearest to its tail, which
# leaves the chain that it was threaded into
set kinds {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    lappend kinds [expr {$index < $::env(SCAN_CHAINS_CORE) ? "core" : ($index == $::env(SCAN_CHAIN_APB) ? "apb" : "link")}]
}
set pools [dict create core {} apb {} link {}]
foreach chain $chains kind $kinds {
    foreach flop $chain {
        if {![first_stage $flop] && [settles $flop] && ![drives_reset $flop]} {
            dict lappend pools $kind $flop
        }
    }
}
set ends {}
foreach chain $chains kind $kinds {
    lassign [centre [lindex $chain end]] tail_x tail_y
    set best ""
    foreach flop [dict get $pools $kind] {
        lassign [centre $flop] x y
        set distance [expr {abs($x - $tail_x) + abs($y - $tail_y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $flop
            set nearest $distance
        }
    }
    if {$best ne ""} {
        dict set pools $kind [lsearch -all -inline -exact -not [dict get $pools $kind] $best]
    }
    lappend ends $best
}
set chosen [dict create]
foreach flop $ends {
    if {$flop ne ""} {
        dict set chosen $flop 1
    }
}

set report [open $out/scan_chains.txt w]
set index 0
foreach chain $chains end $ends {
    set chain [lmap flop $chain {expr {[dict exists $chosen $flop] ? [continue] : $flop}}]
    if {$end ne ""} {
        lappend chain $end
        set rule settles
    } else {
        for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
            set flop [lindex $chain $last]
            if {![first_stage $flop] && ![unreset $flop] && ![cone_has_macro $flop]} {
                break
            }
        }
        if {$last < 0} {
            error "scan chain $index has no flop to end on"
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        set rule "reset, no macro data"
    }
    if {[llength $chain] == 0} {
        error "scan chain $index is empty"
    }
    set input [[$block findBTerm "scan_in\[$index\]"] getNet]
    set output_port [$block findBTerm "scan_out\[$index\]"]
    set link [in_link [lindex $chain 0]]
    if {$link} {
        set input [gated_net $input]
    }

    set previous $input
    foreach inst $chain {
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set previous [q_net $inst]
    }

    set output [$output_port getNet]
    set driver [[$output getFirstOutput] getInst]
    while {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set driver [[[$driver findITerm A] getNet] getFirstOutput]
        set driver [$driver getInst]
    }
    if {$link} {
        set data [clamp_data_pin $driver]
        set old [$data getNet]
        $data disconnect
        if {$old ne "NULL"} {
            drop_constant_drivers $old
        }
        $data connect $previous
    } else {
        $output_port connect $previous
        drop_constant_drivers $output
    }

    set clock [expr {$index == $::env(SCAN_CHAIN_APB) ? "apb_clk" : "core_clk"}]
    puts $report "chain $index [expr {$link ? "link" : "core"}] $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName] ends_on: $rule"
    dict set chain_order $index [list $clock $link $chain]
    incr index
}
close $report

# SCAN DESCRIPTION
# The chains in DEF SCANCHAINS form, in shift order, with the clock as the partition. Link chains enter
# and leave through gates of the clamp array, which test_mode holds open.
set scandef [open $out/$design.scandef w]
puts $scandef "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $design ;\n"
puts $scandef "SCANCHAINS [dict size $chain_order] ;"
dict for {index entry} $chain_order {
    lassign $entry clock link chain
    puts $scandef "- chain$index"
    puts $scandef "  + PARTITION $clock"
    puts $scandef "  + START PIN scan_in\[$index\]"
    puts $scandef "  + ORDERED"
    foreach inst $chain {
        puts $scandef "    [$inst getName] ( IN SCD ) ( OUT Q )"
    }
    puts $scandef "  + STOP PIN scan_out\[$index\] ;"
}
puts $scandef "END SCANCHAINS\n\nEND DESIGN"
close $scandef

# CLAMP REGISTERS
# Each copy of the always-on clamp register, with its gates on the way to its clamps, stands in the
# strip at the mean height of the clamps that it drives, so that the enable of each group stays short.
# The placer's buffers on the way are passed through and left to the repair. A clamp counts where the
# enable (B) of its AND cell is reached.
set strip_x [expr {([$clamps xMin] + [$clamps xMax]) / 2}]
set copies 0
foreach inst [$block getInsts] {
    if {![string match u_pwrctl.clamp_on* [$inst getName]] || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    set clamp_ys {}
    set parent [dict create]
    set on_path [dict create]
    set front [list [list [[$inst findITerm Q] getNet] ""]]
    for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach entry $front {
            lassign $entry net driver
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {![$load isInputSignal] || $cell eq $inst} {
                    continue
                }
                if {[string match $::env(FLOORPLAN_CLAMP_INSTANCE).* [$cell getName]]} {
                    if {[[$load getMTerm] getName] eq "B"} {
                        lappend clamp_ys [lindex [centre $cell] 1]
                        for {set gate $driver} {$gate ne ""} {set gate [dict get $parent $gate]} {
                            dict set on_path $gate 1
                        }
                    }
                } elseif {[$cell findITerm CLK] eq "NULL" && ![dict exists $parent $cell]
                          && ([string match u_pwrctl.* [$cell getName]] || [string match sg13g2_buf_* [[$cell getMaster] getName]])} {
                    dict set parent $cell $driver
                    foreach pin [$cell getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next [list [$pin getNet] $cell]
                        }
                    }
                }
            }
        }
        set front $next
    }
    set gates [lsearch -all -inline -glob [lmap gate [dict keys $on_path] {$gate getName}] u_pwrctl.*]
    set gates [lmap name $gates {$block findInst $name}]
    if {[llength $clamp_ys] == 0} {
        error "clamp register [$inst getName] reaches no clamp"
    }
    set y [dbu [expr {[tcl::mathop::+ {*}$clamp_ys] / [llength $clamp_ys]}]]
    foreach cell [concat $inst $gates] {
        $cell setLocation $strip_x $y
    }
    puts [format "clamp register %s: %d clamps, %d gates, at y %.1f um" [$inst getName] [llength $clamp_ys] [llength $gates] [um $y]]
    incr copies
}
if {$copies != $::env(PLACE_CLAMP_COPIES)} {
    error "found $copies clamp registers, expected $::env(PLACE_CLAMP_COPIES)"
}

# REPAIR
# buffer_ports passes over inputs under case analysis, so scan_en and test_mode get their buffers by hand
estimate_parasitics -placement
buffer_ports -buffer_cell sg13g2_buf_2
foreach name {scan_en test_mode} {
    set net [[$block findBTerm $name] getNet]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -buffer_name ${name}_buffer -net_name ${name}_buffered
}
# The test pins are constant in the functional constraints, which would leave their trees unbuffered
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$::env(PLACE_REPAIR_TIMING)} {
    repair_timing -setup -setup_margin 0.0 -skip_pin_swap
}
incr adopted [adopt_new_cells $netlist_cells]

# DETAILED PLACEMENT
# Timing is repaired once, before legalizing: a second round afterwards strung chains of rebuffer
# cells along the counter paths
legalize place
optimize_mirroring
check_placement -verbose
global_connect
set moved [connect_link_supply]

# TIMING
estimate_parasitics -placement
set handle [open $out/timing.txt w]
puts $handle "corner $::env(SLOW_CORNER)"
puts $handle "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $handle "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
close $handle
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end > $out/worst_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# CHECKS
# The flow stops on an unconstrained endpoint, a constraint that matched nothing, an illegal macro or a
# supply pin off its net, so none of these reaches a later stage.
# An endpoint that only an asynchronous pin's set_max_delay reaches is timed, though check_setup lists it
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
set unconstrained {}
set listing 0
foreach line [split $setup_report \n] {
    if {[string match "Warning: There*unconstrained endpoint*" $line]} {
        set listing 1
    } elseif {[string match Warning* $line]} {
        set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
        set pin [string trim $line]
        if {[llength [find_timing_paths -to [get_pins $pin] -path_delay max]] == 0} {
            lappend unconstrained $pin
        }
    }
}
set handle [open $out/checks.txt w]
puts $handle "adopted_link_cells $adopted"
puts $handle "register_file_buffers_centred $register_buffers"
puts $handle "link_supply_moved $moved"
puts $handle $setup_report
puts $handle "unconstrained_endpoints [llength $unconstrained] $unconstrained"
set failures [llength $unconstrained]

set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects).*$} $sdc_report]
puts $handle "unmatched_constraints [llength $unmatched] [join $unmatched { | }]"
incr failures [llength $unmatched]

set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || [$box xMin] % 5 || [$box yMin] % 5 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal [$inst getName]
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
            && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend illegal [$inst getName]
        }
    }
}
puts $handle "illegal_macros [llength $illegal] $illegal"
incr failures [llength $illegal]
foreach name {VDD_CORE VDD_LINK VSS} {
    set failed [catch {check_power_grid -net $name -dont_require_terminals -error_file $out/$name.rpt} message]
    puts $handle "$name [expr {$failed ? "FAIL $message" : "connected"}]"
    incr failures $failed
}
close $handle

if {$failures} {
    write_db $out/$design.place.failed.odb
    error "$failures placement checks failed, see $out/checks.txt"
}
write_db $out/$design.place.odb
write_verilog $out/$design.place.v
