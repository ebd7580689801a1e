// CLOCKS AND RESETS
localparam real CORE_PERIOD = 7.5;
localparam real APB_PERIOD = 20.0;

reg core_clk = 1'b0;
reg apb_clk = 1'b0;
reg core_rst_n = 1'b1;
reg apb_rst_n = 1'b1;

always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

initial begin
  #3.3;
  forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
end

integer cycle = 0;
always @(posedge core_clk) cycle <= cycle + 1;

// PORTS
localparam LANES_DRIVEN = 0;
localparam LANES_LOOPBACK = 1;
localparam LANES_UNKNOWN = 2;

integer lane_mode = LANES_DRIVEN;
reg  [63:0] drive_rx_data = 64'd0;
reg  [7:0]  drive_rx_kflag = 8'd0;
reg  [3:0]  drive_rx_valid = 4'd0;
reg  [3:0]  drive_rx_code_err = 4'd0;
wire [63:0] lane_rx_data;
wire [7:0]  lane_rx_kflag;
wire [3:0]  lane_rx_valid;
wire [3:0]  lane_rx_code_err;
wire [63:0] lane_tx_data;
wire [7:0]  lane_tx_kflag;
wire [3:0]  lane_tx_valid;
reg  [3:0]  lane_tx_ready = 4'hF;
reg  [63:0] s_axis_tdata = 64'd0;
reg  [7:0]  s_axis_tkeep = 8'd0;
reg         s_axis_tlast = 1'b0;
reg  [2:0]  s_axis_tdest = 3'd0;
reg         s_axis_tuser = 1'b0;
reg         s_axis_tvalid = 1'b0;
wire        s_axis_tready;
wire [63:0] m_axis_tdata;
wire [7:0]  m_axis_tkeep;
wire        m_axis_tlast;
wire [2:0]  m_axis_tdest;
wire        m_axis_tuser;
wire        m_axis_tvalid;
reg         m_axis_tready = 1'b1;
reg         apb_psel = 1'b0;
reg         apb_penable = 1'b0;
reg         apb_pwrite = 1'b0;
reg  [11:0] apb_paddr = 12'd0;
reg  [31:0] apb_pwdata = 32'd0;
wire [31:0] apb_prdata;
wire        apb_pready;
wire        apb_pslverr;
wire        link_iso;
wire        link_pwr_req;
wire        link_pwr_good;
reg         scan_en = 1'b0;
reg         test_mode = 1'b0;
reg  [7:0]  scan_in = 8'd0;
wire [7:0]  scan_out;

assign lane_rx_data     = lane_mode == LANES_LOOPBACK ? lane_tx_data :
                          lane_mode == LANES_UNKNOWN ? {64{1'bx}} : drive_rx_data;
assign lane_rx_kflag    = lane_mode == LANES_LOOPBACK ? lane_tx_kflag :
                          lane_mode == LANES_UNKNOWN ? {8{1'bx}} : drive_rx_kflag;
assign lane_rx_valid    = lane_mode == LANES_LOOPBACK ? lane_tx_valid & lane_tx_ready :
                          lane_mode == LANES_UNKNOWN ? {4{1'bx}} : drive_rx_valid;
assign lane_rx_code_err = lane_mode == LANES_LOOPBACK ? 4'd0 :
                          lane_mode == LANES_UNKNOWN ? {4{1'bx}} : drive_rx_code_err;

spfi_port dut (
  .core_clk         (core_clk),
  .core_rst_n       (core_rst_n),
  .apb_clk          (apb_clk),
  .apb_rst_n        (apb_rst_n),
  .lane_rx_data     (lane_rx_data),
  .lane_rx_kflag    (lane_rx_kflag),
  .lane_rx_valid    (lane_rx_valid),
  .lane_rx_code_err (lane_rx_code_err),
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

// REGISTER MAP
localparam [11:0] REG_ID         = 12'h000;
localparam [11:0] REG_CTRL       = 12'h004;
localparam [11:0] REG_STATUS     = 12'h008;
localparam [11:0] REG_ERR        = 12'h00C;
localparam [11:0] REG_RESTARTS   = 12'h010;
localparam [11:0] REG_MBIST_FAIL = 12'h014;
localparam [11:0] REG_TX_DROPPED = 12'h018;
localparam [11:0] REG_TX_FMT_ERR = 12'h01C;
localparam [11:0] REG_TX_PKTS    = 12'h100;
localparam [11:0] REG_RX_PKTS    = 12'h104;
localparam [11:0] REG_RX_ERR     = 12'h108;

localparam [1:0] LINK_RUN = 2'd3;

// APB MASTER
// Inputs change 1 ns after the clock edge, so that no flop behind the clock tree sees them early.
reg [31:0] apb_rdata;
reg        apb_error;
integer    apb_waits;

task apb_access(input write, input [11:0] address, input [31:0] wdata);
  begin
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    apb_waits = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && apb_waits < 100) begin
      apb_waits = apb_waits + 1;
      @(posedge apb_clk);
    end
    apb_rdata = apb_prdata;
    apb_error = apb_pslverr !== 1'b0 || apb_waits >= 100;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  end
endtask

task apb_write(input [11:0] address, input [31:0] wdata);
  apb_access(1'b1, address, wdata);
endtask

task apb_read(input [11:0] address);
  apb_access(1'b0, address, 32'd0);
endtask

// RESETS
// Both resets are held for the specification's minimum of 8 apb_clk cycles with both clocks running.
localparam real RESET_NS = 8 * APB_PERIOD;

task apply_resets;
  begin
    #1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
  end
endtask

// BOARD SUPPLY
// VDD_LINK comes up 4 cycles after link_pwr_req rises and reports good 4 cycles later. It drops with the request.
integer supply_count = 0;
wire    supply_on = supply_count >= 4;

always @(posedge core_clk) begin
  if (link_pwr_req === 1'b1)
    supply_count <= supply_count < 8 ? supply_count + 1 : supply_count;
  else
    supply_count <= 0;
end

assign #1 link_pwr_good = supply_count >= 8;
