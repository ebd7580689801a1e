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

# A long new wire into a small gate breaks the antenna rule. Jumpers make its global route climb a
# layer beside the gate, which needs no new cell, and a net with no fault is left as it is.
repair_antennas sg13g2_antennanp -jumper_only -iterations 3
detailed_route -output_drc $out/drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

# The laid wires can still differ from the global route's estimate, so the nets that break the rule
# get jumpers again and are laid again, for a few rounds
set rounds 0
while {[check_antennas -report_file $out/antennas_round$rounds.rpt] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -jumper_only -iterations 3
    detailed_route -output_drc $out/drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
    incr rounds
}
puts "antenna rounds $rounds"
write_def $out/$design.routed.def
