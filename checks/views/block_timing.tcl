source [file join [file dirname [info script]] groups.tcl]
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $views/spfi_port.v
link_design spfi_port
set ::clock_tree_built 1

# The model is written with no driver on the clock ports, as flow/views.tcl reads the SDC, and with the
# SDC's derates, so the block is timed that way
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

# The SDC chooses the register that the port budgets count from by the clock arrivals that it finds,
# so the parasitics are read before it, as the sign-off and the model writer read them, and again after
# it for the loads that it sets
read_spef $views/spfi_port_$corner.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $views/spfi_port_$corner.spef
set_operating_conditions -analysis_type on_chip_variation

proc group_ports {direction patterns} {
    set found {}
    foreach port [get_ports *] {
        if {[port_matches [get_full_name $port] $patterns] && [get_property $port direction] eq "${direction}put"} {
            lappend found $port
        }
    }
    return $found
}

# Worst slack of the paths from the group's inputs or to its outputs, or "none"
proc group_slack {direction ports delay} {
    set key [expr {$direction eq "in" ? "-from" : "-to"}]
    set worst none
    foreach end [find_timing_paths $key $ports -path_delay $delay -group_path_count 1 -unique_paths_to_endpoint] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The rising edge's arrival at a register's clock pin
proc rise_arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    set found {}
    while {[$paths has_next]} {
        lappend found [sta::time_sta_ui [[$paths next] arrival]]
    }
    $paths finish
    if {[llength $found] == 0} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [tcl::mathfunc::$side {*}$found]
}

# GROUP SLACKS
set results {}
foreach {group direction clock budget patterns} $port_groups {
    set ports [group_ports $direction $patterns]
    if {[llength $ports] == 0} {
        error "group $group $direction matches no port"
    }
    foreach {check delay} {setup max hold min} {
        lappend results [list block $group $direction $check [llength $ports] [group_slack $direction $ports $delay]]
    }
}

# REFERENCE REGISTERS
# The input delays count from the late arrival at the reference register for setup and from the early
# one for hold, and the output delays the other way round. The model's wrapper clocks its neighbours
# at these arrivals.
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    lassign [split $key ,] clock
    lappend results [list latency $clock [format %.4f [rise_arrival $pin min]] [format %.4f [rise_arrival $pin max]] [get_full_name $pin]]
}

set handle [open $::env(VIEW_RESULT) w]
foreach line $results {
    puts $handle $line
}
close $handle
