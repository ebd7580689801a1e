source $::env(FLOW_DIR)/common.tcl

# Each timing view is written in a session with its corner alone, since with several corners loaded
# the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $build/final/$design.final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $out/$design.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# The abstract, the constraints as read and the netlist go with the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_sdc -no_timestamp $out/$design.sdc
    write_verilog -remove_cells [list {*}$::env(FINAL_FILL_CELLS)] $out/$design.v
}
