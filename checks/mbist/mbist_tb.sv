`timescale 1ns/1ps

module mbist_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_MBIST_FAIL = 12'h014;

  localparam int STATUS_BUSY    = 8;
  localparam int STATUS_DONE    = 9;
  localparam int STATUS_PASS    = 10;
  localparam int STATUS_REFUSED = 11;

  localparam real CORE_PERIOD_NS = 7.5;
  localparam real APB_PERIOD_NS = 20.0;
  // Twice the minimum reset length of 8 apb_clk cycles
  localparam real RESET_NS = 320.0;
  // The test takes about 2,580 core cycles
  localparam int MIN_CYCLES = 2000;
  localparam int MAX_CYCLES = 5000;
  localparam int TIMEOUT_CYCLES = 10000;

  // PORTS
  logic        core_clk = 0;
  logic        apb_clk = 0;
  logic        core_rst_n = 0;
  logic        apb_rst_n = 0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire         link_iso;
  wire         link_pwr_req;
  logic        link_pwr_good = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [63:0] lane_rx_data = 0;
  logic [7:0]  lane_rx_kflag = 0;
  logic [3:0]  lane_rx_valid = 0;
  logic [3:0]  lane_rx_code_err = 0;
  logic [3:0]  lane_tx_ready = 4'hF;
  logic [63:0] s_axis_tdata = 0;
  logic [7:0]  s_axis_tkeep = 0;
  logic        s_axis_tlast = 0;
  logic [2:0]  s_axis_tdest = 0;
  logic        s_axis_tuser = 0;
  logic        s_axis_tvalid = 0;
  logic        m_axis_tready = 1;

  spfi_port dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .lane_rx_data     (lane_rx_data),
    .lane_rx_kflag    (lane_rx_kflag),
    .lane_rx_valid    (lane_rx_valid),
    .lane_rx_code_err (lane_rx_code_err),
    .lane_tx_data     (),
    .lane_tx_kflag    (),
    .lane_tx_valid    (),
    .lane_tx_ready    (lane_tx_ready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tdest     (s_axis_tdest),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .m_axis_tdata     (),
    .m_axis_tkeep     (),
    .m_axis_tlast     (),
    .m_axis_tdest     (),
    .m_axis_tuser     (),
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
    .scan_out         ()
  );

  // CLOCKS
  // apb_clk starts a little later so that its edges never meet those of core_clk
  int cycle = 0;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(3.1);
    forever #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // RESULT
  int errors = 0;

  task automatic error(string what);
    errors++;
    $display("ERROR %0s", what);
  endtask

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_value);
    int waits = 0;
    @(posedge apb_clk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= value;
    @(posedge apb_clk);
    apb_penable <= 1;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0) begin
        error($sformatf("apb_pready is %b in an access to 0x%03x", apb_pready, address));
        break;
      end
      waits++;
      if (waits > 300) begin
        error($sformatf("no apb_pready in 300 cycles for 0x%03x", address));
        break;
      end
    end
    read_value = apb_prdata;
    if (apb_pslverr !== 1'b0)
      error($sformatf("apb_pslverr is %b in an access to 0x%03x", apb_pslverr, address));
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    apb_access(1, address, value, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    apb_access(0, address, 0, value);
  endtask

  // MACROS
  // Bit order of MBIST_FAIL: transmit buffer then receive buffer, each bank 0 then bank 1
  function automatic string macro_name(int index);
    string buffer_name [2] = '{"u_txbuf", "u_rxbuf"};
    string part_name [3] = '{"lo", "hi", "flag"};
    return $sformatf("%0s.u_ram_b%0d_%0s", buffer_name[index / 6], (index % 6) / 3, part_name[index % 3]);
  endfunction

  // TEST
  logic [31:0] id;
  logic [31:0] status;
  logic [31:0] fail_bits;
  int started;
  int first_busy;
  int finished;
  int asked;

  initial begin
    #(RESET_NS);
    apb_rst_n = 1;
    #(5.3);
    core_rst_n = 1;
    repeat (8) @(posedge apb_clk);

    reg_read(REG_ID, id);
    if (id[31:8] !== 24'h5346_01)
      error($sformatf("ID reads 0x%08x", id));
    reg_read(REG_STATUS, status);
    $display("STATUS before the test 0x%08x", status);
    if (status[1:0] !== 2'd0 || status[2] !== 1'b1 || status[STATUS_BUSY] !== 1'b0)
      error("the link is not off with the clamps on, or a test is running");

    // Start and poll
    reg_write(REG_CTRL, 32'h2);
    started = cycle;
    first_busy = -1;
    finished = -1;
    forever begin
      asked = cycle;
      reg_read(REG_STATUS, status);
      if ($isunknown(status[STATUS_REFUSED:STATUS_BUSY])) begin
        error($sformatf("STATUS reads 0x%08x", status));
        break;
      end
      if (status[STATUS_BUSY] && first_busy < 0)
        first_busy = asked - started;
      if (!status[STATUS_BUSY] && status[STATUS_DONE]) begin
        finished = cycle - started;
        break;
      end
      if (status[STATUS_REFUSED]) begin
        error("the test was refused");
        break;
      end
      if (cycle - started > TIMEOUT_CYCLES) begin
        error($sformatf("no end after %0d core cycles, STATUS 0x%08x", TIMEOUT_CYCLES, status));
        break;
      end
    end

    // Result
    if (first_busy < 0)
      error("MBIST busy was never seen");
    if (finished >= 0 && (finished < MIN_CYCLES || finished > MAX_CYCLES))
      error($sformatf("the test took %0d core cycles", finished));
    reg_read(REG_MBIST_FAIL, fail_bits);
    for (int m = 0; m < 12; m++)
      $display("MACRO %0d %0s %0s", m, macro_name(m),
               fail_bits[m] === 1'b0 ? "pass" : fail_bits[m] === 1'b1 ? "fail" : "unknown");
    if (fail_bits[11:0] !== 12'h000)
      error($sformatf("MBIST_FAIL reads 0x%03x", fail_bits[11:0]));
    if (finished >= 0 && status[STATUS_PASS] !== 1'b1)
      error("MBIST pass is not set");
    $display("MBIST status 0x%08x fail 0x%03x busy_from %0d done_by %0d errors %0d",
             status, fail_bits[11:0], first_busy, finished, errors);
    $display("BENCH END errors %0d", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(RESET_NS + (TIMEOUT_CYCLES + 2000) * CORE_PERIOD_NS);
    $display("ERROR watchdog");
    $finish;
  end

endmodule
