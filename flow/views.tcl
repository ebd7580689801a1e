source $::env(FLOW_DIR)/common.tcl

# Each timing view is written in a session with its corner alone, since with several corners loaded
# the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set libs $::env([dict get {slow SLOW_LIBS typ VIEWS_TYP_LIBS fast FAST_LIBS} $corner])
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(VIEWS_FROM)/$design.final.odb
set ::clock_tree_built 1

# CLOCK PORT DRIVERS
# The model writer counts a driving cell on a clock port into every arc, so the clock ports keep no
# driver here
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell {args} {
    set ports [lindex $args end]
    set clock_ports [get_ports {core_clk apb_clk}]
    set kept {}
    foreach port $ports {
        if {$port ni $clock_ports} {
            lappend kept $port
        }
    }
    uplevel 1 [list set_driving_cell_on_all {*}[lrange $args 0 end-1] $kept]
}

# DERATES
# The derates of the mode's SDC are kept for the model's delays
set derates {cell {early 1.0 late 1.0} net {early 1.0 late 1.0}}
rename set_timing_derate set_timing_derate_in_sdc
proc set_timing_derate {args} {
    set side [expr {"-late" in $args ? "late" : "early"}]
    set kinds {}
    foreach {flag kind} {-cell_delay cell -net_delay net} {
        if {$flag in $args} {
            lappend kinds $kind
        }
    }
    set values [lsearch -all -inline -not -glob $args -*]
    if {[llength $values] != 1 || [llength $kinds] == 0 || [llength $args] != [llength $kinds] + 2} {
        error "set_timing_derate $args: the model carries only design-wide derates of cell and net delays"
    }
    foreach kind $kinds {
        dict set ::derates $kind $side [lindex $values 0]
    }
    uplevel 1 [list set_timing_derate_in_sdc {*}$args]
}

# PARASITICS AND CONSTRAINTS
# The SDC picks the register that the port budgets count from by its clock arrival when it is read,
# so the parasitics are read first, as the sign-off reads them. They are read again after it, since a
# load that the SDC sets after the timer has reduced a net's parasitics does not reach that net.
read_spef $out/${design}_$corner.spef
read_sdc [file join $::env(CONSTRAINTS_DIR) ${design}_$mode.sdc]
set_propagated_clock [all_clocks]

# The model writer times the outputs without their load and adds the load's delay from the driving
# cell's table. The derated delays are taken at that load too, or the output stage would count the
# load twice.
set_load 0.0 [all_outputs]
read_spef $out/${design}_$corner.spef

set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set work [file join $out work_$name]
file mkdir $work
puts "derates of the SDC: $derates"

# UNDERATED MODEL
# Written before the derates go in, and kept beside the log for comparison and for the damaged views
write_timing_model -library_name $name -cell_name $design $out/logs/model_${mode}_$corner.underated.lib

# DERATED DELAYS
# write_timing_model drops the session's derates, so they go into the delays themselves. Every cell
# and net arc of the timing graph gets its minimum delay scaled by the early derate and its maximum
# delay by the late one, as an annotated delay, which the model writer keeps. Timing checks stay as
# they are, since the SDC derates no check.
set delay_roles {wire combinational {Reg Clk to Q} {Reg Set/Clr} {Latch En to Q} {Latch D to Q} {tristate enable} {tristate disable}}
set check_roles {setup hold recovery removal width period skew nochange}

proc annotate_delays {which} {
    set scene [sta::cmd_scene]
    set count 0
    set vertices [sta::vertex_iterator]
    while {[$vertices has_next]} {
        set edges [[$vertices next] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set role [$edge role]
            if {$role in $::check_roles} {
                continue
            }
            if {$role ni $::delay_roles} {
                error "no derate is known for a $role arc"
            }
            set kind [expr {$role eq "wire" ? "net" : "cell"}]
            foreach arc [$edge timing_arcs] {
                set min [$edge arc_delay $arc $scene min]
                if {$which eq "derated"} {
                    set max [expr {[$edge arc_delay $arc $scene max] * [dict get $::derates $kind late]}]
                    set min [expr {$min * [dict get $::derates $kind early]}]
                } else {
                    set max $min
                }
                sta::set_arc_delay $edge $arc $scene min $min
                sta::set_arc_delay $edge $arc $scene max $max
                incr count
            }
        }
        $edges finish
    }
    $vertices finish
    puts "$which delays annotated on $count arcs"
}

proc worst_slacks {} {
    return [lmap side {max min} {sta::time_sta_ui [sta::worst_slack_cmd $side]}]
}

set derated_slacks [worst_slacks]
annotate_delays derated
foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate_in_sdc $side $kind 1.0
    }
}

# The annotated session must time as the derated one did
set annotated_slacks [worst_slacks]
puts [format "worst setup and hold slack: derated %.4f %.4f ns, annotated %.4f %.4f ns" {*}$derated_slacks {*}$annotated_slacks]
foreach derated $derated_slacks annotated $annotated_slacks {
    if {abs($derated - $annotated) > 0.001} {
        error "the annotated delays time differently from the derated session"
    }
}
write_timing_model -library_name $name -cell_name $design $work/derated.lib

# EARLY MODEL
# A Liberty arc has one delay table, and the model writer fills it from the late paths. The early
# model takes its delay tables from a session in which the late delays are the early ones, and its
# setup and hold values from the derated session, so that the top reads it with read_liberty -min
# beside the model.
annotate_delays early
write_timing_model -library_name $name -cell_name $design $work/early_delays.lib

# SUPPLIES OF THE PORTS
# An output takes the supply of the cell that drives it. An input takes VDD_CORE if any cell on its
# net sits on VDD_CORE, since that cell needs a valid level whenever the core runs, and VDD_LINK only
# if every cell on it sits there. Diodes and fill carry no signal and are not counted, and a pin that
# reaches no cell is on VDD_CORE.
set block [ord::get_db_block]
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
proc cell_supply {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    error "[$inst getName] has no supply"
}

set port_supply {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set supplies {}
    if {[$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] in $physical_types} {
                continue
            }
            if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
                continue
            }
            lappend supplies [cell_supply $inst]
        }
    }
    set supply [expr {"VDD_CORE" in $supplies || [llength $supplies] == 0 ? "VDD_CORE" : [lindex $supplies 0]}]
    if {$supply ni {VDD_CORE VDD_LINK}} {
        error "port [$bterm getName] reaches a cell on $supply"
    }
    dict set port_supply [$bterm getName] $supply
}
puts "ports by supply: [dict size [dict filter $port_supply value VDD_CORE]] on VDD_CORE, [dict size [dict filter $port_supply value VDD_LINK]] on VDD_LINK"

# LIBERTY FILES
# Both models are written from the derated one, and the early model takes the delay tables of the
# early session. The two sessions must write the same lines but for values. Each file gets the
# supplies at the corner's voltage.
proc read_lines {path} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    return $lines
}

set voltage ""
foreach line [read_lines [lindex $libs 0]] {
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
        break
    }
}
if {$voltage eq ""} {
    error "no nom_voltage in [lindex $libs 0]"
}

proc write_model {path library lines delay_lines} {
    set handle [open $path w]
    set table ""
    set pins 0
    foreach line $lines delay_line $delay_lines {
        regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table
        if {$line ne $delay_line && ![string match *values(* $line]} {
            error "the early session wrote another line than the derated one: $delay_line"
        }
        if {$table in {cell_rise cell_fall}} {
            set line $delay_line
        }
        if {[regexp {^library \(} $line]} {
            set line "library ($library) \{"
        }
        puts $handle $line
        if {[regexp {^\s*nom_voltage\s*:} $line]} {
            puts $handle "  voltage_map (VDD_CORE, $::voltage);"
            puts $handle "  voltage_map (VDD_LINK, $::voltage);"
            puts $handle "  voltage_map (VSS, 0.0);"
        } elseif {[regexp {^\s*cell \("} $line]} {
            foreach {supply type} {VDD_CORE primary_power VDD_LINK primary_power VSS primary_ground} {
                puts $handle "    pg_pin ($supply) \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}"
            }
        } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            if {![dict exists $::port_supply $pin]} {
                error "model pin $pin is no port of the database"
            }
            puts $handle "      related_power_pin : [dict get $::port_supply $pin];"
            puts $handle "      related_ground_pin : VSS;"
            incr pins
        }
    }
    close $handle
    if {$pins != [dict size $::port_supply]} {
        error "$path has $pins pins for [dict size $::port_supply] ports"
    }
}

set derated [read_lines $work/derated.lib]
set early [read_lines $work/early_delays.lib]
if {[llength $derated] != [llength $early]} {
    error "the early session wrote a model of another shape"
}
write_model $work/$name.lib $name $derated $derated
write_model $work/${name}_early.lib ${name}_early $derated $early
file rename -force $work/$name.lib $work/${name}_early.lib $out
file delete -force $work
