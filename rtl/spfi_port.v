// One port of the SpaceFibre virtual-channel interface.
module spfi_port #(
    parameter NUM_VC = 8
) (
    // CLOCKS AND RESETS
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         apb_clk,
    input  wire         apb_rst_n,

    // LANES
    input  wire [63:0]  lane_rx_data,
    input  wire [7:0]   lane_rx_kflag,
    input  wire [3:0]   lane_rx_valid,
    input  wire [3:0]   lane_rx_code_err,
    output wire [63:0]  lane_tx_data,
    output wire [7:0]   lane_tx_kflag,
    output wire [3:0]   lane_tx_valid,
    input  wire [3:0]   lane_tx_ready,

    // TRANSMIT STREAM
    input  wire [63:0]  s_axis_tdata,
    input  wire [7:0]   s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire [2:0]   s_axis_tdest,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    // RECEIVE STREAM
    output wire [63:0]  m_axis_tdata,
    output wire [7:0]   m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire [2:0]   m_axis_tdest,
    output wire         m_axis_tuser,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    // APB
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    // POWER
    output wire         link_iso,
    output wire         link_pwr_req,
    input  wire         link_pwr_good,

    // TEST
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

endmodule
