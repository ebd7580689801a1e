# LANES
# The PCS registers both directions on core_clk
set lane_inputs [get_ports {lane_rx_data* lane_rx_kflag* lane_rx_valid* lane_rx_code_err* lane_tx_ready*}]
set lane_outputs [get_ports {lane_tx_data* lane_tx_kflag* lane_tx_valid*}]
set_input_delay {*}$core_arrival -max 3.0 $lane_inputs
set_input_delay {*}$core_arrival -min 0.0 $lane_inputs
set_output_delay {*}$core_arrival -max 3.0 $lane_outputs
set_output_delay {*}$core_arrival -min 0.0 $lane_outputs
