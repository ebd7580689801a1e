source $::env(FLOW_DIR)/common.tcl

# Writes the functional model at the slow corner under three sets of derates from one session, with
# the worst setup slack of m_axis_tready beside each, to show whether write_timing_model applies them
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_FROM)/$design.final.odb
set ::clock_tree_built 1
read_spef $::env(VIEWS)/${design}_slow.spef
read_sdc $::env(CONSTRAINTS_DIR)/${design}_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS)/${design}_slow.spef

foreach {early late} {0.95 1.05 1.0 1.0 0.5 1.5} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early $early $kind
        set_timing_derate -late $late $kind
    }
    set path [lindex [find_timing_paths -from [get_ports m_axis_tready] -path_delay max] 0]
    set slack [sta::time_sta_ui [$path slack]]
    write_timing_model -library_name probe -cell_name $design $out/model_$late.lib
    puts [format "derates %.2f/%.2f: m_axis_tready setup slack %.4f ns, model %s" $early $late $slack model_$late.lib]
}
