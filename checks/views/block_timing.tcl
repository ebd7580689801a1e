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

# The model is written with no driver on the clock ports, as flow/views.tcl reads the SDC, and without
# derates. The block is timed that way first, and then with the mode's electrical constraints read
# again as they stand.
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

proc measure {label} {
    set lines {}
    foreach {group direction clock budget patterns} $::port_groups {
        set ports [group_ports $direction $patterns]
        if {[llength $ports] == 0} {
            error "group $group $direction matches no port"
        }
        foreach {check delay} {setup max hold min} {
            lappend lines [list $label $group $direction $check [llength $ports] [group_slack $direction $ports $delay]]
        }
    }
    return $lines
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

# AS THE MODEL IS WRITTEN
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set results [measure nominal]

# The neighbours of the model's wrapper are clocked at the arrival of the register that the port
# budgets count from
set latencies {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    lassign [split $key ,] clock
    set late [rise_arrival $pin max]
    set early [rise_arrival $pin min]
    lappend latencies [list latency $clock [format %.4f [expr {($late + $early) / 2.0}]] [format %.4f $late] [format %.4f $early] [get_full_name $pin]]
}

# AS THE BLOCK IS SIGNED OFF
rename set_driving_cell {}
rename set_driving_cell_on_all set_driving_cell
source [file join [file dirname $::env(VIEW_SDC)] spfi_port_electrical.sdc]
lappend results {*}[measure block]

set handle [open $::env(VIEW_RESULT) w]
foreach line [concat $results $latencies] {
    puts $handle $line
}
close $handle
