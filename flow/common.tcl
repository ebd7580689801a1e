set design spfi_port
set build $::env(BUILD_DIR)
set out $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)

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
# or a lane pin drives it, so that nothing on VDD_CORE ever hangs on an unpowered driver. A tie joins
# the group of the cells that it feeds. Core buffers that feed link cells stay in the core, which is
# safe because every core signal into the link is held low while the link is off.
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
            if {$kind == 1 || ($kind != 0 && [drives_only $inst LINK])} {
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
    return $adopted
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
