source [file join [file dirname [info script]] groups.tcl]

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# The early model gives the block's delays to the hold checks, as at the chip top
read_liberty -max $::env(VIEW_MODEL)
read_liberty -min $::env(VIEW_MODEL_EARLY)
read_verilog $::env(VIEW_WRAPPER).v
link_design spfi_port_neighbours
read_sdc $::env(VIEW_WRAPPER).sdc
read_sdf $::env(VIEW_WRAPPER).sdf

# The block's pins by name, since bus bits in a pattern read as a glob
set block_pins {}
foreach pin [get_pins u_block/*] {
    dict set block_pins [get_property $pin lib_pin_name] $pin
}
set model_ports [dict keys $block_pins]

proc group_slack {direction pins delay} {
    set key [expr {$direction eq "in" ? "-to" : "-through"}]
    set worst none
    foreach end [find_timing_paths $key $pins -path_delay $delay -group_path_count 1 -unique_paths_to_endpoint] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set handle [open $::env(VIEW_RESULT) w]
foreach {group direction clock budget patterns} $port_groups {
    set pins {}
    foreach name $model_ports {
        set pin [dict get $block_pins $name]
        if {[port_matches $name $patterns] && [get_property $pin direction] eq "${direction}put"} {
            lappend pins $pin
        }
    }
    foreach {check delay} {setup max hold min} {
        set slack [expr {[llength $pins] ? [group_slack $direction $pins $delay] : "none"}]
        puts $handle [list model $group $direction $check [llength $pins] $slack]
    }
}
close $handle
