set design spfi_port
set build $::env(BUILD_DIR)
set out $::env(STAGE_DIR)
# A stage of the flow runs at its own count (STAGE_THREADS, from its setting in flow/flow.mk); other
# sessions at NUM_CORES
set threads [expr {[info exists ::env(STAGE_THREADS)] ? $::env(STAGE_THREADS) : $::env(NUM_CORES)}]
set_thread_count $threads
puts "threads $threads"

# Scan twin of every flop master that synthesis uses
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc read_kit {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

# From the clock tree on, hold is repaired at the fast corner while setup is judged at the slow one
proc read_kit_corners {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

proc load_stage {stage {corners single}} {
    if {$corners eq "both"} {
        read_kit_corners
    } else {
        read_kit
    }
    read_db $::env(BUILD_DIR)/$stage/$::design.$stage.odb
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc link_group {} {
    return [[ord::get_db_block] findGroup LINK]
}

proc in_group {inst name} {
    set group [$inst getGroup]
    return [expr {$group ne "NULL" && [$group getName] eq $name}]
}

proc in_link {inst} {
    return [in_group $inst LINK]
}

# Cells that a repair or tie step adds join no group. A cell joins the link domain when a link cell
# or a lane pin drives it, so that nothing on VDD_CORE ever hangs on an unpowered driver, and when it
# feeds only link cells, so that buffer trees into the link lie inside its region. A core net may then
# drive a cell on VDD_LINK, which is safe because every core signal into the link is held low while
# the link is off. A tie joins the group of the cells that it feeds.
proc cell_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc drives_only {inst group} {
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm} {
                continue
            }
            if {![in_group [$load getInst] $group]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

# 1 for a link driver, 2 for an input pin, 0 for a core driver and -1 for a cell without inputs
proc driver_kind {inst} {
    set kind -1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 2
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [in_link [$driver getInst]]} {
            return 1
        }
        set kind 0
    }
    return $kind
}

proc adopt_new_cells {before} {
    set block [ord::get_db_block]
    set adopted 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} {
                continue
            }
            set kind [driver_kind $inst]
            if {$kind == 1 || [drives_only $inst LINK]} {
                [$block findGroup LINK] addInst $inst
            } elseif {$kind == -1 && [drives_only $inst CLAMPS]} {
                [$block findGroup CLAMPS] addInst $inst
            } else {
                continue
            }
            incr adopted
            set changed 1
        }
    }

    # A new core cell that the resizer dropped on a route through the link region would be legalized
    # out of it over the macros' reach, so it starts just east of the clamp strip at the same height.
    # Diodes stay beside their pins; the finishing stage gives them their region's domain.
    set link_box [lindex [[$block findRegion LINK] getBoundaries] 0]
    set east [expr {[[lindex [[$block findRegion CLAMPS] getBoundaries] 0] xMax] + [dbu 1.0]}]
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] || [in_group $inst LINK]
            || [[$inst getMaster] getName] eq "sg13g2_antennanp" || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$link_box xMin] && $x < [$link_box xMax]} {
            $inst setLocation $east $y
        }
    }
    return $adopted
}

# DIODE DOMAINS
# Antenna repair places its diodes without regard to the regions, so each diode takes the domain of
# the region it stands in. A diode on VDD_CORE on a link net draws nothing while the link is off, and
# the link nets that reach a diode on VDD_LINK from the core are all held low then.
proc regroup_diodes {} {
    set block [ord::get_db_block]
    set link_box [lindex [[$block findRegion LINK] getBoundaries] 0]
    set regrouped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
            continue
        }
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$link_box xMin] && [$box xMax] <= [$link_box xMax]}]
        if {$inside != [in_link $inst] || (!$inside && [$inst getGroup] ne "NULL")} {
            if {[$inst getGroup] ne "NULL"} {
                [$inst getGroup] removeInst $inst
            }
            if {$inside} {
                [$block findGroup LINK] addInst $inst
            }
            set pin [$inst findITerm VDD]
            $pin disconnect
            $pin connect [$block findNet [expr {$inside ? "VDD_LINK" : "VDD_CORE"}]]
            incr regrouped
        }
    }
    return $regrouped
}

# Ties and other cells that joined the link group under another name get VDD_LINK by hand
proc connect_link_supply {} {
    set link [[ord::get_db_block] findNet VDD_LINK]
    set moved 0
    foreach inst [[link_group] getInsts] {
        set pin [$inst findITerm VDD]
        if {$pin ne "NULL" && [$pin getNet] ne $link} {
            $pin disconnect
            $pin connect $link
            incr moved
        }
    }
    return $moved
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# The net behind the gate of the clamp array that a pin's net reaches, through any buffers on the way
proc gated_net {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match $::env(FLOORPLAN_CLAMP_INSTANCE).* [$inst getName]] || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                            lappend queue [$output getNet]
                        } else {
                            return [$output getNet]
                        }
                    }
                }
            }
        }
    }
    error "pin net passes no gate of $::env(FLOORPLAN_CLAMP_INSTANCE)"
}

# CLOCK TREE
# Buffers that the clock scripts place by hand drive a net of their own name with a _net suffix
proc add_buffer {name master x y {group ""}} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [dbu [expr {$x - [um [$cell getWidth]] / 2}]] [dbu $y]
    $inst setPlacementStatus PLACED
    if {$group ne ""} {
        [$block findGroup $group] addInst $inst
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc drive {driver pins} {
    set net [[$driver findITerm X] getNet]
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

proc input_of {inst} {
    return [$inst findITerm A]
}

# Clock pins of registers and macros below a net, through buffers and clock gates. A dummy load that
# the tree builder adds counts as a sink.
proc sink_pins_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set output [$inst findITerm X]
            if {[[$pin getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
                set output [$inst findITerm GCLK]
            }
            if {$output eq "NULL"} {
                lappend found $pin
            } elseif {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}

# Arrivals count from the clock's rising edge; the latest path at a clock pin is that of its falling
# edge, half a period later
proc mean_arrival {branch {output X}} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin [sink_pins_below [[$branch findITerm $output] getNet]] {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set path [sta::vertex_worst_arrival_path [lindex [[get_pins $name] vertices] 0] max]
        if {$path eq "NULL"} {
            error "no clock arrival at $name"
        }
        set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
        incr count
    }
    return [expr {$sum / $count - [sta::time_sta_ui [[sta::find_clock core_clk] period]] / 2}]
}

# Delay buffers go in front of a branch, beside it and in its domain. The resizer inserts them, so that
# its parasitics stay consistent for the repairs that follow; it appends a number to the name.
proc pad_branch {branch stages {input A}} {
    lassign [$branch getLocation] x y
    set group [$branch getGroup]
    set base [string trim [regsub -all {[^A-Za-z0-9]+} [$branch getName] _] _]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name clock_delay_${base}_[incr ::delay_count]
        insert_buffer -buffer_cell $::env(CTS_DELAY_CELL) -load_pins [get_pins -of_objects [get_cells [$branch getName]] -filter "lib_pin_name == $input"] \
            -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
        set delay [[[[$branch findITerm $input] getNet] getFirstOutput] getInst]
        if {![string match $name* [$delay getName]]} {
            error "delay buffer $name was not inserted"
        }
        [[$delay findITerm X] getNet] setSigType CLOCK
        if {$group ne "NULL"} {
            $group addInst $delay
        }
    }
    return $stages
}

# Every branch buffer is named clock_branch_*, and those of the macros clock_branch_macro_*
proc branch_buffers {} {
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_branch_* [$inst getName]]} {
            dict set branches [$inst getName] $inst
        }
    }
    return $branches
}

# Clock gates of register groups, each with the gated branch that it hangs on
proc gates_by_branch {} {
    set found {}
    dict for {name branch} [branch_buffers] {
        if {![string match *_gated $name]} {
            continue
        }
        set queue [list [[$branch findITerm X] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} {
                    continue
                }
                set inst [$pin getInst]
                if {[$inst findITerm GCLK] ne "NULL"} {
                    dict lappend found $name $inst
                } elseif {[set output [$inst findITerm X]] ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# The gates of one branch differ in their trees' depth and spread, which the branch's padding cannot
# even out, so the early gates of a branch are padded in front of their clock pin to its latest gate
proc pad_gates {report round} {
    set added 0
    dict for {name gates} [gates_by_branch] {
        set means {}
        foreach gate $gates {
            lappend means [mean_arrival $gate GCLK]
        }
        set target [tcl::mathfunc::max {*}$means]
        foreach gate $gates mean $means {
            set stages [expr {max(0, int(round(($target - $mean) / $::env(CTS_STAGE_DELAY))))}]
            if {$stages > 0} {
                puts $report [format "round %d gate %-48s mean %.3f goal %.3f delay stages %d" $round [$gate getName] $mean $target $stages]
            }
            incr added [pad_branch $gate $stages CLK]
        }
    }
    return $added
}

# Each round measures every branch's mean sink arrival with the parasitics given, and pads the early
# branches to the latest register branch, or to CTS_MACRO_LEAD ahead of it for the macros. The gates
# within each gated branch are evened out first.
proc balance_branches {parasitics rounds report} {
    set ::delay_count [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clock_delay_*]]
    set branches [branch_buffers]
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics $parasitics
        incr added [pad_gates $report $round]
        estimate_parasitics $parasitics
        set means {}
        dict for {name branch} $branches {
            dict set means $name [mean_arrival $branch]
        }
        set target 0.0
        dict for {name mean} $means {
            if {![string match clock_branch_macro_* $name]} {
                set target [expr {max($target, $mean)}]
            }
        }
        dict for {name mean} $means {
            set goal [expr {[string match clock_branch_macro_* $name] ? $target - $::env(CTS_MACRO_LEAD) : $target}]
            set stages [expr {max(0, int(round(($goal - $mean) / $::env(CTS_STAGE_DELAY))))}]
            puts $report [format "round %d %-32s mean %.3f goal %.3f delay stages %d" $round $name $mean $goal $stages]
            incr added [pad_branch [dict get $branches $name] $stages]
        }
    }
    return $added
}

proc report_branch_means {label report} {
    dict for {name branch} [branch_buffers] {
        puts $report [format "%s %-32s mean %.3f" $label $name [mean_arrival $branch]]
    }
}

# A failed legalization leaves its database behind for a look at the cells it could not place
proc legalize {stage} {
    if {[catch {detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)} message]} {
        write_db $::out/$::design.$stage.failed.odb
        error $message
    }
}
