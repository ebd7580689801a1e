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
foreach lib $::env([dict get {slow SLOW_LIBS typ VIEWS_TYP_LIBS fast FAST_LIBS} $corner]) {
    read_liberty $lib
}
read_db $::env(VIEWS_FROM)/$design.final.odb
set ::clock_tree_built 1

# CLOCK PORT DRIVERS
# The model writer counts a driving cell on a clock port into every arc, so for a model the clock
# ports keep no driver. The SDC for the top keeps the mode's file as it stands.
set model [expr {$::env(VIEW_WRITE) eq "model"}]
if {$model} {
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
}
read_sdc [file join $::env(CONSTRAINTS_DIR) ${design}_$mode.sdc]
set_propagated_clock [all_clocks]
read_spef $out/${design}_$corner.spef

if {$model} {
    set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
    write_timing_model -library_name $name -cell_name $design $out/$name.lib
} else {
    write_sdc -no_timestamp -digits 4 $out/${design}_$mode.sdc
}
