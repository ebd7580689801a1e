// Port netlist behind one more register stage on the lane inputs.
`timescale 1ns/1ps
module spfi_port (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         apb_clk,
    input  wire         apb_rst_n,
    input  wire [63:0]  lane_rx_data,
    input  wire [7:0]   lane_rx_kflag,
    input  wire [3:0]   lane_rx_valid,
    input  wire [3:0]   lane_rx_code_err,
    output wire [63:0]  lane_tx_data,
    output wire [7:0]   lane_tx_kflag,
    output wire [3:0]   lane_tx_valid,
    input  wire [3:0]   lane_tx_ready,
    input  wire [63:0]  s_axis_tdata,
    input  wire [7:0]   s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire [2:0]   s_axis_tdest,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    output wire [63:0]  m_axis_tdata,
    output wire [7:0]   m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire [2:0]   m_axis_tdest,
    output wire         m_axis_tuser,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         link_iso,
    output wire         link_pwr_req,
    input  wire         link_pwr_good,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // EXTRA LANE STAGE
    reg [63:0] late_data;
    reg [7:0]  late_kflag;
    reg [3:0]  late_valid;
    reg [3:0]  late_code_err;

    always @(posedge core_clk) begin
        late_data     <= #0.1 lane_rx_data;
        late_kflag    <= #0.1 lane_rx_kflag;
        late_valid    <= #0.1 lane_rx_valid;
        late_code_err <= #0.1 lane_rx_code_err;
    end

    spfi_port_netlist u_port (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .apb_clk          (apb_clk),
        .apb_rst_n        (apb_rst_n),
        .lane_rx_data     (late_data),
        .lane_rx_kflag    (late_kflag),
        .lane_rx_valid    (late_valid),
        .lane_rx_code_err (late_code_err),
        .lane_tx_data     (lane_tx_data),
        .lane_tx_kflag    (lane_tx_kflag),
        .lane_tx_valid    (lane_tx_valid),
        .lane_tx_ready    (lane_tx_ready),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tkeep     (s_axis_tkeep),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tdest     (s_axis_tdest),
        .s_axis_tuser     (s_axis_tuser),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tkeep     (m_axis_tkeep),
        .m_axis_tlast     (m_axis_tlast),
        .m_axis_tdest     (m_axis_tdest),
        .m_axis_tuser     (m_axis_tuser),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tready    (m_axis_tready),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .link_iso         (link_iso),
        .link_pwr_req     (link_pwr_req),
        .link_pwr_good    (link_pwr_good),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

endmodule
