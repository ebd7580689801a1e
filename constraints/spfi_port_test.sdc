# SCAN
# In shift the tester drives and samples the chains with a quarter of the period on each side, and in
# the functional modes the pins keep a lane's budget. Chain 5 holds the apb_clk registers, every other
# chain is on core_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[6] scan_in[7] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
set_output_delay {*}$core_arrival -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_arrival -max $scan_budget [get_ports {scan_in[5]}]
set_input_delay {*}$apb_arrival -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$apb_arrival -max $scan_budget [get_ports {scan_out[5]}]
set_output_delay {*}$apb_arrival -min 0.0 [get_ports {scan_out[5]}]
