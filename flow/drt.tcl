source $::env(FLOW_DIR)/common.tcl

load_stage grt both
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/rc.tcl

# DETAILED ROUTING
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) -clock $::env(CTS_CLOCK_LAYERS)
set route_args [list -or_seed $::env(ROUTE_SEED) -drc_report_iter_step 10 -verbose 1]
detailed_route -output_drc $out/drc.rpt {*}$route_args

# ANTENNAS
# Long rerouted nets can break the ratio again, so each round of diodes is followed by another route
set before [cell_names]
set rounds 0
while {[check_antennas -report_file $out/antennas_round$rounds.rpt] && $rounds < $::env(ROUTE_ANTENNA_ROUNDS)} {
    repair_antennas sg13g2_antennanp -iterations 3
    adopt_new_cells $before
    regroup_diodes
    global_connect
    connect_link_supply
    detailed_route -output_drc $out/drc.rpt {*}$route_args
    incr rounds
}
check_antennas -report_file $out/antennas.rpt

# REPORTS
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set handle [open $out/route.txt w]
puts $handle "antenna_rounds $rounds"
puts $handle "unrouted_nets $unrouted"
close $handle

write_db $out/$design.route.odb
file copy -force $build/grt/$design.scandef $out/$design.scandef
