source $::env(FLOW_DIR)/common.tcl

# Scratch session from the DEF, in which every net but the ECO's own is special: the router lays the
# touched nets round the release's wires and moves none of them
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) -clock $::env(CTS_CLOCK_LAYERS)

set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        incr routed
    }
}
puts "nets to route $routed"

foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose
detailed_route -output_drc $out/drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
write_def $out/$design.routed.def
