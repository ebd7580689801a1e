source $::env(FLOW_DIR)/common.tcl

# The port budgets count from the register whose clock arrival lies nearest the mean, and the sign-off
# picks that register at each corner on the extracted wires. Each mode's SDC is therefore written once
# for every corner, with that corner's Liberty and SPEF read before the constraints.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
foreach lib $::env([dict get {slow SLOW_LIBS typ VIEWS_TYP_LIBS fast FAST_LIBS} $corner]) {
    read_liberty $lib
}
read_db $::env(VIEWS_FROM)/$design.final.odb
read_spef $out/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) ${design}_$mode.sdc]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $out/${design}_${mode}_$corner.sdc
