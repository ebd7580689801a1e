# AXI4-STREAM
# The router switch registers both streams on core_clk
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tdest* s_axis_tuser s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tdest* m_axis_tuser m_axis_tvalid}]
set_input_delay {*}$core_arrival -max 3.4 $stream_inputs
set_input_delay {*}$core_arrival -min 0.0 $stream_inputs
set_output_delay {*}$core_arrival -max 3.4 $stream_outputs
set_output_delay {*}$core_arrival -min 0.0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 10.0 $apb_inputs
set_input_delay {*}$apb_arrival -min 0.0 $apb_inputs
set_output_delay {*}$apb_arrival -max 10.0 $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0 $apb_outputs
