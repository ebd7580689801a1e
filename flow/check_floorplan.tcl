source $::env(FLOW_DIR)/common.tcl

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place/$design.place.odb"}]
read_kit
read_db $db_file
set block [ord::get_db_block]

# TARGETS
set target_utilization 0.52
set utilization_tolerance 0.01
set target_aspect 1.2
set die_area_max 3540000.0
set link_density_max 0.60
set target_channel 100.0
set target_corridor 70.0
set top_signal_layer Metal5
set top_supply_layer TopMetal1

set failures 0
proc result {name ok detail} {
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

proc area {inst} {
    set master [$inst getMaster]
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# SETTINGS
result setting/utilization [near $::env(FLOORPLAN_UTILIZATION) $target_utilization 1e-6] "FLOORPLAN_UTILIZATION $::env(FLOORPLAN_UTILIZATION)"
result setting/die [expr {$::env(FLOORPLAN_DIE_WIDTH) * $::env(FLOORPLAN_DIE_HEIGHT) <= $die_area_max}] \
    "FLOORPLAN_DIE_WIDTH $::env(FLOORPLAN_DIE_WIDTH), FLOORPLAN_DIE_HEIGHT $::env(FLOORPLAN_DIE_HEIGHT)"
result setting/link_density [expr {$::env(FLOORPLAN_LINK_DENSITY) <= $link_density_max}] "FLOORPLAN_LINK_DENSITY $::env(FLOORPLAN_LINK_DENSITY)"
result setting/channel [near $::env(FLOORPLAN_CHANNEL) $target_channel 10.0] "FLOORPLAN_CHANNEL $::env(FLOORPLAN_CHANNEL)"
result setting/corridor [near $::env(FLOORPLAN_CORRIDOR) $target_corridor 10.0] "FLOORPLAN_CORRIDOR $::env(FLOORPLAN_CORRIDOR)"
result setting/signal_layers [expr {$::env(ROUTE_MIN_LAYER) in {Metal1 Metal2} && $::env(ROUTE_MAX_LAYER) eq $top_signal_layer}] \
    "ROUTE_MIN_LAYER $::env(ROUTE_MIN_LAYER), ROUTE_MAX_LAYER $::env(ROUTE_MAX_LAYER)"
result setting/scan_chains [expr {$::env(SCAN_CHAINS_CORE) == 5 && $::env(SCAN_CHAIN_APB) == 5 && $::env(SCAN_CHAINS_LINK) == 2}] \
    "core $::env(SCAN_CHAINS_CORE), apb chain $::env(SCAN_CHAIN_APB), link $::env(SCAN_CHAINS_LINK)"

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
result outline/die [expr {$die_width * $die_height <= $die_area_max}] [format "die area %.0f um2" [expr {$die_width * $die_height}]]
result outline/aspect [near [expr {$die_height / $die_width}] $target_aspect 0.002] \
    [format "die %.2f x %.2f um, height/width %.4f" $die_width $die_height [expr {$die_height / $die_width}]]
set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + [area $inst]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$used / $core_area}]
result outline/utilization [near $utilization $target_utilization $utilization_tolerance] \
    [format "%.2f%% of %.0f um2 (cells and macros %.0f um2)" [expr {100 * $utilization}] $core_area $used]

# LINK REGION AND CLAMP STRIP
set link_region [$block findRegion LINK]
set clamp_region [$block findRegion CLAMPS]
result region/present [expr {$link_region ne "NULL" && $clamp_region ne "NULL"}] "LINK and CLAMPS regions"
set link_box [lindex [$link_region getBoundaries] 0]
set clamp_box [lindex [$clamp_region getBoundaries] 0]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
result region/link_full_height [expr {[um [$link_box yMin]] <= [um [$core yMin]] + $row_height
    && [um [$link_box yMax]] >= [um [$core yMax]] - $row_height && [$link_box xMin] <= [$core xMin]}] \
    [format "x %.2f to %.2f, y %.2f to %.2f" [um [$link_box xMin]] [um [$link_box xMax]] [um [$link_box yMin]] [um [$link_box yMax]]]
result region/link_exclusive [expr {[$link_region getRegionType] eq "EXCLUSIVE"}] [$link_region getRegionType]
result region/clamps_beside_link [expr {[$clamp_box xMin] >= [$link_box xMax] && [um [$clamp_box xMin]] - [um [$link_box xMax]] < 10.0}] \
    [format "clamp strip x %.2f to %.2f" [um [$clamp_box xMin]] [um [$clamp_box xMax]]]

proc inside {inst box} {
    set bbox [$inst getBBox]
    return [expr {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]}]
}
set link_prefix $::env(FLOORPLAN_LINK_INSTANCE).
set clamp_prefix $::env(FLOORPLAN_CLAMP_INSTANCE).
set stray {}
set outside {}
set link_area 0.0
set clamps 0
set clamps_out {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $link_prefix* $name] && ![in_link $inst]} {
        lappend stray $name
    }
    if {[in_link $inst]} {
        set link_area [expr {$link_area + [area $inst]}]
        if {![inside $inst $link_box]} {
            lappend outside $name
        }
    } elseif {[$inst getBBox] ne "" && [inside $inst $link_box] && ![[$inst getMaster] isBlock]} {
        lappend outside $name
    }
    if {[string match $clamp_prefix* $name]} {
        incr clamps
        if {![inside $inst $clamp_box]} {
            lappend clamps_out $name
        }
    }
}
result region/link_members [expr {[llength $stray] == 0}] "[llength $stray] cells of $link_prefix* outside the LINK group [lrange $stray 0 2]"
result region/link_placement [expr {[llength $outside] == 0}] "[llength $outside] cells on the wrong side of the link edge [lrange $outside 0 2]"
set link_rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$link_box xMin] && [$box xMax] <= [$link_box xMax]} {
        set link_rows [expr {$link_rows + [um [$box dx]] * [um [$box dy]]}]
    }
}
set link_density [expr {$link_rows > 0 ? $link_area / $link_rows : 1.0}]
result region/link_density [expr {$link_density <= $link_density_max}] [format "%.1f%% of the link rows" [expr {100 * $link_density}]]
result region/clamps [expr {$clamps > 0 && [llength $clamps_out] == 0}] "$clamps clamp cells, [llength $clamps_out] outside the strip"

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        set buffer [expr {[string match $::env(FLOORPLAN_MACRO_TX) $name] ? "tx" : "rx"}]
        set bank [expr {[string match $::env(FLOORPLAN_MACRO_BANK0) $name] ? 0 : 1}]
        set part [expr {[string match $::env(FLOORPLAN_MACRO_FLAG) $name] ? "flag" : [string match $::env(FLOORPLAN_MACRO_LOW) $name] ? "low" : "high"}]
        dict set macros $buffer,$bank,$part $inst
    }
}
result macro/count [expr {[dict size $macros] == 12}] "[dict size $macros] of 12 roles filled"
set middle [expr {[um [$die yMin]] + $die_height / 2.0}]
set wrong {}
dict for {role inst} $macros {
    lassign [split $role ,] buffer bank part
    set box [$inst getBBox]
    set y [um [$box yMin]]
    set orient [$inst getOrient]
    if {$orient ne [expr {$bank == 0 ? "R0" : "MX"}] || ($buffer eq "tx") != ($y > $middle) || ![inside $inst $core]} {
        lappend wrong "$role $orient"
    }
}
result macro/orientation [expr {[llength $wrong] == 0}] "bank 0 R0 with pins down, bank 1 MX with pins up, transmit north: [join $wrong {, }]"

# Pairs: bank 0 over bank 1, facing across the channel; low and flag macros across the corridor
set faults {}
foreach buffer {tx rx} {
    foreach part {low high flag} {
        set upper [dict get $macros $buffer,0,$part]
        set lower [dict get $macros $buffer,1,$part]
        set gap [expr {[um [[$upper getBBox] yMin]] - [um [[$lower getBBox] yMax]]}]
        if {![near $gap $target_channel 10.0] || [[$upper getBBox] xMin] != [[$lower getBBox] xMin]} {
            lappend faults [format "%s %s channel %.1f" $buffer $part $gap]
        }
    }
    foreach bank {0 1} {
        set low [dict get $macros $buffer,$bank,low]
        set flag [dict get $macros $buffer,$bank,flag]
        set high [dict get $macros $buffer,$bank,high]
        set corridor [expr {[um [[$flag getBBox] xMin]] - [um [[$low getBBox] xMax]]}]
        if {![near $corridor $target_corridor 10.0] || [[$low getBBox] yMin] != [[$flag getBBox] yMin] || [[$low getBBox] xMin] != [[$high getBBox] xMin]} {
            lappend faults [format "%s bank %d corridor %.1f" $buffer $bank $corridor]
        }
    }
}
result macro/pairs [expr {[llength $faults] == 0}] "channels near $target_channel um, corridor near $target_corridor um: [join $faults {, }]"

# HALOS AND KEEP-OUTS
set halo [dbu $::env(FLOORPLAN_HALO)]
set thin {}
set rowed {}
dict for {role inst} $macros {
    set box [$inst getHalo]
    if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
        lappend thin $role
    }
    set bbox [$inst getBBox]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < [$bbox xMax] + $halo && [$rbox xMax] > [$bbox xMin] - $halo
            && [$rbox yMin] < [$bbox yMax] + $halo && [$rbox yMax] > [$bbox yMin] - $halo} {
            lappend rowed $role
            break
        }
    }
}
result halo/present [expr {[llength $thin] == 0}] "halo of $::env(FLOORPLAN_HALO) um on every macro: [join $thin {, }]"
result halo/rows_cut [expr {[llength $rowed] == 0}] "no row within a halo: [join $rowed {, }]"
set open_gaps {}
foreach buffer {tx rx} {
    set outer [dict get $macros $buffer,[expr {$buffer eq "tx" ? 1 : 0}],low]
    set inner [dict get $macros $buffer,[expr {$buffer eq "tx" ? 0 : 1}],high]
    set y0 [expr {min([[$outer getBBox] yMin], [[$inner getBBox] yMin])}]
    set y1 [expr {max([[$outer getBBox] yMax], [[$inner getBBox] yMax])}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage getMaxDensity] == 0 && [$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] <= [[$inner getBBox] xMin]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_gaps $buffer
    }
}
result keepout/back_gaps [expr {[llength $open_gaps] == 0}] "a hard keep-out behind each pair of back-to-back rows: [join $open_gaps {, }]"

# PINS
set corridor_x0 [um [[[dict get $macros tx,0,low] getBBox] xMax]]
set corridor_x1 [um [[[dict get $macros tx,0,flag] getBBox] xMin]]
proc pin_box {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
}
set north {}
foreach bterm [$block getBTerms] {
    if {[string match {apb_*} [$bterm getName]] || [string match {scan_*} [$bterm getName]] || [$bterm getName] in {test_mode link_iso link_pwr_req link_pwr_good core_rst_n}} {
        lappend north $bterm
    }
}
set north_half [expr {max($target_corridor, [llength $north] * $::env(FLOORPLAN_NORTH_PIN_PITCH) / 2.0) / 2.0 + 1.0}]
set north_center [expr {($corridor_x0 + $corridor_x1) / 2.0}]
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [pin_box $bterm] x y layer
    dict set layers $layer 1
    set west [expr {$x < 1.0}]
    set east [expr {$x > $die_width - 1.0}]
    set top [expr {$y > $die_height - 1.0}]
    set upper [expr {$y > $middle}]
    switch -glob $name {
        core_clk { set ok [expr {$west && abs($y - $middle) < 25.0}] }
        lane_tx_* { set ok [expr {$west && $upper}] }
        lane_rx_* { set ok [expr {$west && !$upper}] }
        s_axis_* { set ok [expr {$east && $upper}] }
        m_axis_* { set ok [expr {$east && !$upper}] }
        default { set ok [expr {$top && abs($x - $north_center) <= $north_half}] }
    }
    if {!$ok} {
        lappend misplaced [format "%s at %.1f %.1f" $name $x $y]
    }
}
result pins/sides [expr {[llength $misplaced] == 0}] "lanes west, streams east, APB and test north over the corridor: [lrange $misplaced 0 3]"

# LAYERS
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $top_signal_layer] getRoutingLevel]
set top_supply [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_pins [lsearch -all -inline -not [lmap layer [dict keys $layers] {expr {[[$tech findLayer $layer] getRoutingLevel] > $top_signal ? $layer : ""}}] {}]
result layers/pins [expr {[llength $high_pins] == 0}] "pin layers [dict keys $layers]"
set high_wires {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? "" : [$box getTechLayer]}]
            if {$layer ne "" && [$layer getRoutingLevel] > $top_supply} {
                dict set high_wires [$layer getName] 1
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != 9} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
                dict set high_wires "[$layer getName] (signal)" 1
            }
        }
    }
}
result layers/wires [expr {[dict size $high_wires] == 0}] "signals up to $top_signal_layer, supply up to $top_supply_layer: [dict keys $high_wires]"

# SCAN CHAINS
# Each chain is traced from its scan_in pin through the scan inputs to its scan_out pin
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [[$net getFirstOutput] getInst]
        set next ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# From a net, search through buffers, clamps and the scan output gates for the scan inputs and the scan_out
# pin that it reaches
proc scan_reach {net index} {
    set seen [dict create [$net getName] 1]
    set queue [list $net]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} {
                lappend found end
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[$iterm isInputSignal] && ([string match sg13g2_buf_* [[$inst getMaster] getName]]
                      || [string match $::env(FLOORPLAN_CLAMP_INSTANCE).* [$inst getName]]
                      || ([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"))} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match *lgcp* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set chain_faults {}
for {set index 0} {$index < 8} {incr index} {
    set domain [expr {$index >= 6 ? "link" : "core"}]
    set clock [expr {$index == $::env(SCAN_CHAIN_APB) ? "apb_clk" : "core_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    set ended 0
    while {1} {
        set reached [scan_reach $net $index]
        if {$reached eq "end"} {
            set ended 1
            break
        }
        if {[llength $reached] != 1} {
            lappend chain_faults "chain $index branches or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        set last $reached
        set name [$last getName]
        incr length
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            lappend chain_faults "chain $index repeats $name"
            break
        }
        dict set scan_flops $name 1
        if {([in_link $last] ? "link" : "core") ne $domain} {
            lappend chain_faults "chain $index holds $name of the wrong domain"
        }
        if {[clock_source $last] ne $clock} {
            lappend chain_faults "chain $index holds $name on [clock_source $last]"
        }
        if {[string match $::env(SCAN_EXCLUDE) $name]} {
            lappend chain_faults "chain $index holds $name"
        }
        set net [[$last findITerm Q] getNet]
    }
    if {!$ended || $length == 0} {
        lappend chain_faults "chain $index does not reach scan_out\[$index\] ($length flops)"
    } else {
        set d_net [[$last findITerm D] getNet]
        set driver [expr {$d_net eq "NULL" ? "NULL" : [$d_net getFirstOutput]}]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
            || ([[$driver getInst] findITerm CLK] ne "NULL" && [clock_source [$driver getInst]] ne [clock_source $last])} {
            lappend chain_faults "chain $index ends on the first stage of a synchronizer, [$last getName]"
        }
    }
    puts [format "     chain %d: %s on %s, %d flops" $index $domain $clock $length]
}
set unchained [lsearch -all -inline -exact [dict values $scan_flops] 0]
result scan/chains [expr {[llength $chain_faults] == 0}] [join [lrange $chain_faults 0 3] {; }]
result scan/coverage [expr {[llength $unchained] == 0}] "[llength $unchained] of [dict size $scan_flops] scan flops on no chain"
set scanned_excluded {}
foreach inst [$block getInsts] {
    if {[string match $::env(SCAN_EXCLUDE) [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        lappend scanned_excluded [$inst getName]
    }
}
result scan/unscanned [expr {[llength $scanned_excluded] == 0}] "flops of $::env(SCAN_EXCLUDE) keep plain masters: [lrange $scanned_excluded 0 2]"

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
