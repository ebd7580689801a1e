source $::env(FLOW_DIR)/common.tcl

load_stage cts both
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) -clock $::env(CTS_CLOCK_LAYERS)
set_dont_use $::env(PLACE_DONT_USE)

# CLOCK TRUNK
# The hand-placed trunk, from the pin to the branch buffers, is routed at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [concat core_clk $::env(GRT_TRUNK_NETS)]
foreach name $trunk_nets {
    if {[$block findNet $name] eq "NULL"} {
        error "trunk net $name not found"
    }
    assign_ndr -ndr clock_trunk -net $name
}

# GLOBAL ROUTING
# Metal2 and Metal3 carry most of the pin access beside the macro pins, so they keep the most room
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose

# CLOCK BALANCE ON ROUTED WIRES
# The branches were balanced on estimated wires. Routed clock wires move their means apart, so each
# early branch gets the delay buffers that the routes call for, and the design is routed again.
set balance [open $out/balance.txt w]
estimate_parasitics -global_routing
report_branch_means routed $balance
# The resizer legalizes each new buffer through the detailed placer, whose grid a first legalization
# sets up; without it insert_buffer stopped on a division by zero
legalize grt
set delays [balance_branches -global_routing 1 $balance]
legalize grt
global_connect
set moved [connect_link_supply]
global_route -congestion_iterations 50 -congestion_report_file $out/congestion_after_balance.rpt -verbose
estimate_parasitics -global_routing
report_branch_means balanced $balance
puts $balance "delay_buffers $delays"
close $balance

set handle [open $out/timing_before_repair.txt w]
puts $handle "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $handle "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $handle "hold_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $handle

# REPAIR
set before [cell_names]
global_route -start_incremental
# Slew is held well below the kit's limit here. Extracted wire load scatters by about a fifth per net
# around the global routes' estimate, and a weak driver at 1.5 to 2.5 ns of slew turns that into half
# a nanosecond once routed (r14's register read path).
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
# The setup margin covers what the steps after the repair take back. Hold buffers, legalizing, the
# final routes and the antenna repair took 0.25 ns from a path that the repair had left at +0.005 ns.
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
adopt_new_cells $before
legalize grt
global_connect
incr moved [connect_link_supply]
global_route -end_incremental -congestion_report_file $out/congestion_after_repair.rpt

# ANTENNAS
# A diode takes the domain of the net's driver, so that no core net is clamped by an unpowered cell
set before [cell_names]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
adopt_new_cells $before
set diodes 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
    }
}
regroup_diodes
check_placement -verbose
global_connect
incr moved [connect_link_supply]
check_antennas -report_file $out/antennas.rpt

# REPORTS
estimate_parasitics -global_routing
set handle [open $out/timing.txt w]
puts $handle "link_supply_moved $moved"
puts $handle "diodes $diodes"
puts $handle "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $handle "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $handle "hold_wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $handle "hold_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $handle
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_db $out/$design.grt.odb
file copy -force $build/cts/$design.scandef $out/$design.scandef
