read_db $::env(ODB)
set block [ord::get_db_block]
set link_supply [$block findNet VDD_LINK]
set link_region [$block findRegion LINK]
if {$link_supply eq "NULL" || $link_region eq "NULL"} {
    error "no net VDD_LINK or region LINK in $::env(ODB)"
}
set link_box [lindex [$link_region getBoundaries] 0]

# Core drivers that hold their nets low while the link is off: the gates and clamps of the clamp array,
# the link clock gate, and the power controller's link reset
set held_low_patterns {u_iso.* u_link_clkgate.*}
set reset_pattern u_pwrctl.*

proc in_link_domain {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] eq "LINK"} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER" && [$iterm getNet] eq $::link_supply} {
            return 1
        }
    }
    return 0
}

proc inside_link_region {inst} {
    set box [$inst getBBox]
    return [expr {[$box xMin] < [$::link_box xMax] && [$box xMax] > [$::link_box xMin]
        && [$box yMin] < [$::link_box yMax] && [$box yMax] > [$::link_box yMin]}]
}

proc supply_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return none
}

proc is_diode {master} {
    return [expr {[$master getType] eq "CORE_ANTENNACELL" || [string match -nocase *diode* [$master getName]]
        || [string match -nocase *antenna* [$master getName]]}]
}

proc is_buffer {master} {
    return [expr {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]}]
}

# Whether a net feeds a link cell, directly or through core buffers. Diodes are no loads here, since
# their own group would make every net look like a crossing.
proc reaches_link {net {depth 0}} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [is_diode [$inst getMaster]]} {
            continue
        }
        if {[in_link_domain $inst]} {
            return 1
        }
        if {$depth < 20 && [is_buffer [$inst getMaster]] && [$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
            if {[reaches_link [[$inst findITerm X] getNet] [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# An input port is on the link side when every cell that its net feeds is a link cell
proc link_port {bterm} {
    set loads 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[is_diode [[$iterm getInst] getMaster]]} {
            continue
        }
        if {![in_link_domain [$iterm getInst]]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

# DRIVER OF A NET
# Returns the driver's domain (link or core), its name, and for a core driver whether the net is held
# low while the link is off. Core buffers are passed back to the cell that sets the value.
proc driver {net} {
    set name [$net getName]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list [expr {[link_port $bterm] ? "link" : "core"}] "port [$bterm getName]" 0]
        }
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        return [list core "nothing (net $name is undriven)" 0]
    }
    set inst [$output getInst]
    if {[in_link_domain $inst]} {
        return [list link [$inst getName] 0]
    }
    set source $inst
    set source_net $net
    for {set depth 0} {$depth < 50 && [is_buffer [$source getMaster]]} {incr depth} {
        set input [$source findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
            break
        }
        set next [[[$input getNet] getFirstOutput] getInst]
        if {[in_link_domain $next]} {
            break
        }
        set source $next
        set source_net [$input getNet]
    }
    set held 0
    foreach pattern $::held_low_patterns {
        if {[string match $pattern [$source getName]]} {
            set held 1
        }
    }
    if {[string match $::reset_pattern [$source getName]] && [reaches_link $source_net]} {
        set held 1
    }
    return [list core [$source getName] $held]
}

# DIODES
set diodes 0
set link_side {}
set faults {}
foreach inst [$block getInsts] {
    if {![is_diode [$inst getMaster]]} {
        continue
    }
    incr diodes
    set supply [supply_of $inst]
    if {$supply ne "VDD_LINK" && ![in_link_domain $inst] && ![inside_link_region $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        lassign [driver $net] domain source held
        set where [expr {[inside_link_region $inst] ? "link region" : "core region"}]
        set line "[$inst getName] on $supply in the $where, net [$net getName] driven by $domain $source"
        lappend link_side $line
        if {$domain eq "core" && !$held} {
            lappend faults $line
        }
    }
}

# RESULT
puts "$diodes antenna diodes, [llength $link_side] pins of diodes on VDD_LINK or in the link region"
foreach line $link_side {
    puts "  [expr {$line in $faults ? "FAULT" : "ok   "}] $line"
}
if {[llength $faults]} {
    puts "FAIL link_diodes: [llength $faults] diodes on the link supply hold a core net, first: [lindex $faults 0]"
    exit 1
}
puts "PASS link_diodes: $diodes diodes, [llength $link_side] on the link side, none on a core net that is not held low with the link off"
