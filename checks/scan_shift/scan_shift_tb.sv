`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int MAX_CHAINS = 8;
  localparam int MAX_SHIFTS = 4096;
  localparam int MARKER_BITS = 12;
  localparam int PATTERN_BITS = 48;
  localparam int STREAM_BITS = 2 * PATTERN_BITS;
  // Shifts beyond the longest chain, so that a chain a few flops too long still shows its length
  localparam int SPARE_SHIFTS = 16;

  // PORTS
  logic        core_clk = 0;
  logic        apb_clk = 0;
  logic        core_rst_n = 1;
  logic        apb_rst_n = 1;
  logic        test_mode = 1;
  logic        scan_en = 1;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;
  logic        link_pwr_good = 1;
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
  logic        m_axis_tready = 0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;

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
    .s_axis_tready    (),
    .m_axis_tdata     (),
    .m_axis_tkeep     (),
    .m_axis_tlast     (),
    .m_axis_tdest     (),
    .m_axis_tuser     (),
    .m_axis_tvalid    (),
    .m_axis_tready    (m_axis_tready),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (),
    .apb_pready       (),
    .apb_pslverr      (),
    .link_iso         (),
    .link_pwr_req     (),
    .link_pwr_good    (link_pwr_good),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CHAINS
  int chains;
  int in_pin [MAX_CHAINS];
  int out_pin [MAX_CHAINS];
  int length [MAX_CHAINS];
  int longest;

  task automatic read_chains();
    chains = 0;
    longest = 0;
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("ERROR chain count missing or outside 1 to %0d", MAX_CHAINS);
      $finish;
    end
    for (int c = 0; c < chains; c++) begin
      int in_value;
      int out_value;
      int length_value;
      if (!$value$plusargs($sformatf("scan_in_%0d=%%d", c), in_value)
          || !$value$plusargs($sformatf("scan_out_%0d=%%d", c), out_value)
          || !$value$plusargs($sformatf("length_%0d=%%d", c), length_value)) begin
        $display("ERROR chain %0d has no scan_in, scan_out or length", c);
        $finish;
      end
      in_pin[c] = in_value;
      out_pin[c] = out_value;
      length[c] = length_value;
      if (length[c] > longest)
        longest = length[c];
    end
    if (longest + STREAM_BITS + SPARE_SHIFTS >= MAX_SHIFTS) begin
      $display("ERROR chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end
  endtask

  // PATTERN
  // A marker with the chain's number, then 0011 repeated, then all of it inverted. The marker fixes
  // where the pattern starts, and the number tells the chains apart.
  function automatic logic stream_bit(int chain, int index);
    logic [MARKER_BITS-1:0] marker;
    int position;
    logic value;
    marker = {4'b1011, 4'(chain), 4'b1001};
    position = index % PATTERN_BITS;
    if (position < MARKER_BITS)
      value = marker[MARKER_BITS - 1 - position];
    else
      value = ((position - MARKER_BITS) % 4) >= 2;
    return index >= PATTERN_BITS ? ~value : value;
  endfunction

  // SHIFT
  // scan_out is sampled and scan_in set while both clocks are low, so sample k follows k shift clocks
  logic seen_bits [MAX_CHAINS][MAX_SHIFTS];
  int shifts;

  task automatic shift_all();
    shifts = longest + STREAM_BITS + SPARE_SHIFTS;
    #(PERIOD_NS / 2);
    for (int k = 0; k <= shifts; k++) begin
      for (int c = 0; c < chains; c++) begin
        seen_bits[c][k] = scan_out[out_pin[c]];
        scan_in[in_pin[c]] = k < STREAM_BITS ? stream_bit(c, k) : 1'b0;
      end
      #(PERIOD_NS / 2);
      core_clk = 1;
      apb_clk = 1;
      #(PERIOD_NS / 2);
      core_clk = 0;
      apb_clk = 0;
    end
  endtask

  // COMPARE
  function automatic bit pattern_at(int chain, int offset);
    for (int j = 0; j < STREAM_BITS; j++)
      if (seen_bits[chain][offset + j] !== stream_bit(chain, j))
        return 0;
    return 1;
  endfunction

  task automatic report_chain(int chain);
    int seen = -1;
    int match_count = 0;
    int first_known = -1;
    for (int offset = 0; offset + STREAM_BITS <= shifts + 1; offset++)
      if (pattern_at(chain, offset)) begin
        if (seen < 0)
          seen = offset;
        match_count++;
      end
    for (int k = 0; k <= shifts && first_known < 0; k++)
      if (seen_bits[chain][k] === 1'b0 || seen_bits[chain][k] === 1'b1)
        first_known = k;
    $display("CHAIN %0d scan_in %0d scan_out %0d expected %0d seen %0d matches %0d first_known %0d result %0s",
             chain, in_pin[chain], out_pin[chain], length[chain], seen, match_count, first_known,
             (seen == length[chain] && match_count == 1) ? "ok" : "wrong");
  endtask

  // TEST MODE ENTRY
  // Test mode releases the link reset and opens the clamps only after 16 clock edges with the reset
  // held, so the chains through the clamps shift from the 17th edge on
  localparam int ENTRY_CYCLES = 16;

  task automatic enter_test_mode();
    for (int k = 0; k < ENTRY_CYCLES; k++) begin
      #(PERIOD_NS / 2);
      core_clk = 1;
      apb_clk = 1;
      #(PERIOD_NS / 2);
      core_clk = 0;
      apb_clk = 0;
    end
  endtask

  initial begin
    read_chains();
    enter_test_mode();
    shift_all();
    for (int c = 0; c < chains; c++)
      report_chain(c);
    $display("BENCH END shifts %0d", shifts);
    $finish;
  end

endmodule
