module spfi_port_tb;
  import spfi_ref_pkg::*;
  import spfi_link_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_CTRL       = 12'h004;
  localparam bit [11:0] REG_STATUS     = 12'h008;
  localparam bit [11:0] REG_ERR        = 12'h00C;
  localparam bit [11:0] REG_RESTARTS   = 12'h010;
  localparam bit [11:0] REG_MBIST_FAIL = 12'h014;
  localparam bit [11:0] REG_TX_DROPPED = 12'h018;
  localparam bit [11:0] REG_TX_FMT_ERR = 12'h01C;

  function automatic bit [11:0] reg_tx_pkts(int vc);
    return 12'h100 + 12'(16 * vc);
  endfunction

  function automatic bit [11:0] reg_rx_pkts(int vc);
    return 12'h104 + 12'(16 * vc);
  endfunction

  function automatic bit [11:0] reg_rx_err(int vc);
    return 12'h108 + 12'(16 * vc);
  endfunction

  localparam int LANES_IDLE     = 0;
  localparam int LANES_LOOPBACK = 1;
  localparam int LANES_FAR_END  = 2;

  // Minimum reset length of the specification, 8 apb_clk cycles
  localparam real RESET_NS = 160.0;

  // Longest wait of an FCT request, from the m_axis beat that frees its word to the FCT at the far end. An
  // FCT that takes a free slot at once arrives 4 cycles after that beat, so urgency after 16 cycles gives 20.
  localparam int FCT_WAIT_BOUND = URGENT_AGE + 4;

  // CLOCKS AND RESETS
  real core_period = 0.0;
  real apb_period = 0.0;
  logic core_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n = 0;
  logic apb_rst_n = 0;

  // PORTS
  logic [63:0] lane_rx_data = 0;
  logic [7:0]  lane_rx_kflag = 0;
  logic [3:0]  lane_rx_valid = 0;
  logic [3:0]  lane_rx_code_err = 0;
  wire  [63:0] lane_tx_data;
  wire  [7:0]  lane_tx_kflag;
  wire  [3:0]  lane_tx_valid;
  logic [3:0]  lane_tx_ready = 4'hF;
  logic [63:0] s_axis_tdata = 0;
  logic [7:0]  s_axis_tkeep = 0;
  logic        s_axis_tlast = 0;
  logic [2:0]  s_axis_tdest = 0;
  logic        s_axis_tuser = 0;
  logic        s_axis_tvalid = 0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire  [7:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire  [2:0]  m_axis_tdest;
  wire         m_axis_tuser;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         link_iso;
  wire         link_pwr_req;
  logic        link_pwr_good = 0;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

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

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.5;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_period = 20.0;
    #3.3;
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  // RUN STATE
  string test_name;
  string phase = "start";
  int cycle = 0;
  int error_count = 0;
  int num_vc = 0;
  int region = 0;
  bit models_ready = 0;
  int lane_mode = 0;
  bit paced = 0;

  spfi_tx_expect tx_expect;
  spfi_rx_expect rx_expect;
  spfi_packer_model packer;
  spfi_link_monitor monitor;
  spfi_far_end far;
  spfi_fct_watch fct_watch;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.1f ns, cycle %0d, in %s: %s", $realtime, cycle, phase, text);
    if (error_count == 40)
      $display("further errors are counted only");
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s: %s", $realtime, phase, text);
  endfunction

  // Totals of models that a core reset replaced
  int total_taken = 0;
  int total_carried = 0;
  int total_aborted = 0;
  int total_lost = 0;
  int total_cut = 0;
  int total_dropped = 0;
  int total_restarts = 0;
  int total_far_packets = 0;
  int total_far_restarts = 0;

  function automatic void add_totals();
    total_taken += packer.packets;
    total_carried += monitor.completed_count;
    total_aborted += tx_expect.aborted;
    total_lost += tx_expect.lost;
    total_restarts += monitor.restarts_seen;
    for (int v = 0; v < MAX_VC; v++) begin
      total_cut += rx_expect.truncated[v];
      total_dropped += rx_expect.dropped[v];
    end
    if (far != null) begin
      total_far_packets += far.packets_sent;
      total_far_restarts += far.restarts;
    end
  endfunction

  task automatic finish_run();
    if (models_ready) begin
      add_totals();
      $display("SUMMARY %s: %0d cycles, %0d packets taken on s_axis, %0d carried by the link (%0d cut, %0d lost at restarts), %0d delivered on m_axis (%0d cut to whole words, %0d dropped as expected), %0d restarts seen%s",
               test_name, cycle, total_taken, total_carried, total_aborted, total_lost, delivered_packets, total_cut, total_dropped,
               total_restarts, far != null ? $sformatf(", far end sent %0d packets and restarted %0d times", total_far_packets, total_far_restarts) : "");
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  // WATCHDOG
  real watchdog_ns = 0.0;
  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 4.0e6;
    #(watchdog_ns);
    fail($sformatf("watchdog: the run had not finished after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // SOURCE (S_AXIS)
  typedef struct packed {
    bit [63:0] data;
    bit [7:0]  keep;
    bit        last;
    bit [2:0]  dest;
    bit        user;
  } beat_t;

  beat_t beat_queue[$];
  int source_gap_percent = 0;
  bit source_first = 1;
  int source_starts[$];
  int source_beats = 0;

  function automatic void queue_beat(bit [63:0] data, bit [7:0] keep, bit last, int dest, bit user);
    beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.last = last;
    beat.dest = 3'(dest);
    beat.user = user;
    beat_queue.push_back(beat);
  endfunction

  function automatic bit [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // A well-formed packet of length bytes (1 or more).
  function automatic void queue_packet(int vc, int length, bit error_end = 0);
    int left = length;
    while (left > 0) begin
      int bytes = left > 8 ? 8 : left;
      queue_beat(random_word(), low_keep(bytes), left <= 8, vc, left <= 8 ? error_end : 1'b0);
      left -= bytes;
    end
  endfunction

  function automatic bit source_idle();
    return beat_queue.size() == 0 && !s_axis_tvalid && (packer == null || packer.idle());
  endfunction

  // SINK (M_AXIS)
  int ready_percent = 100;
  int ready_budget = -1;                 // beats still to take, or -1 for no limit
  bit sink_ignore = 0;
  bit sink_open = 0;
  int sink_vc = 0;
  int sink_beats = 0;
  bit [7:0] sink_bytes[$];
  int sink_starts[$];
  int sink_beat_cycles[$];
  int sink_order[$];
  int delivered_packets = 0;
  int delivered[MAX_VC] = '{default: 0};
  int delivered_error[MAX_VC] = '{default: 0};
  bit held = 0;
  bit [63:0] held_data = 0;
  bit [7:0] held_keep = 0;
  bit [4:0] held_side = 0;

  // LANES
  bit [71:0] loop_fifo[$];
  int loop_fault = 0;
  int loop_fault_position = 0;
  int loop_stall = 0;
  int loop_faults_applied = 0;
  bit tx_hold = 0;
  bit [63:0] tx_hold_data = 0;
  bit [7:0] tx_hold_kflag = 0;
  bit [3:0] tx_hold_valid = 0;
  bit iso_seen = 1;
  int iso_fall_cycle = -1000;
  int iso_rise_cycle = -1000;

  // BOARD POWER
  int power_rise_delay = 40;
  int power_fall_delay = 10;
  bit power_force_low = 0;
  bit power_kept = 0;                    // the board never switches VDD_LINK
  bit cold_start = 0;                    // the link reset has been low since time zero
  bit power_state = 0;
  int power_count = 0;
  int power_rise_cycle = -1000;
  int power_fall_cycle = -1000;
  int request_rise_cycle = -1000;
  int request_fall_cycle = -1000;
  bit request_seen = 0;

  always @(power_state) begin
    #1.7;
    link_pwr_good = power_state;
  end

  // Both resets fall at 1 ns, so that the asynchronous reset acts on an edge and not on the initial values.
  // The power-on run holds them low from time zero instead, as while the chip's supplies come up, and
  // VDD_LINK is up from the start.
  initial begin
    if ($test$plusargs("test=power_on")) begin
      power_state = 1;
      power_kept = 1;
      link_pwr_good = 1;
      cold_start = 1;
    end else begin
      core_rst_n = 1;
      apb_rst_n = 1;
      #1.0;
      core_rst_n = 0;
      apb_rst_n = 0;
    end
  end

  // RESET WATCH
  int since_core_release = 0;
  bit core_in_reset = 0;

  // MODELS
  task automatic build_models();
    tx_expect = new();
    rx_expect = new();
    packer = new(tx_expect);
    packer.num_vc = num_vc;
    monitor = new("link", num_vc, tx_expect, rx_expect, 1);
    far = null;
    if (lane_mode == LANES_FAR_END) begin
      monitor = new("far end receiver", num_vc, tx_expect, rx_expect, 0);
      far = new(num_vc, monitor, rx_expect);
    end
    loop_fifo.delete();
    models_ready = 1;
  endtask

  // Everything behind the core reset is forgotten, so the bench starts its streams afresh.
  task automatic forget_core_side();
    beat_queue.delete();
    s_axis_tvalid <= 0;
    source_first = 1;
    sink_open = 0;
    sink_bytes.delete();
    held = 0;
    tx_hold = 0;
    for (int v = 0; v < MAX_VC; v++) begin
      delivered[v] = 0;
      delivered_error[v] = 0;
    end
    if (models_ready) begin
      bit keep_far_power = far != null && far.powered;
      add_totals();
      tx_expect.clear();
      rx_expect.clear();
      rx_expect.clear_counts();
      tx_expect.aborted = 0;
      tx_expect.lost = 0;
      packer.reset();
      packer.packets = 0;
      if (lane_mode == LANES_FAR_END) begin
        monitor = new("far end receiver", num_vc, tx_expect, rx_expect, 0);
        far = new(num_vc, monitor, rx_expect);
        if (keep_far_power)
          far.power_on();
      end else
        monitor = new("link", num_vc, tx_expect, rx_expect, 1);
    end
    loop_fifo.delete();
  endtask

  function automatic void collect_model_errors();
    if (!models_ready)
      return;
    foreach (monitor.errors[i])
      fail(monitor.errors[i]);
    monitor.errors.delete();
    if (far != null) begin
      foreach (far.errors[i])
        fail(far.errors[i]);
      far.errors.delete();
    end
    if (fct_watch != null) begin
      foreach (fct_watch.errors[i])
        fail(fct_watch.errors[i]);
      fct_watch.errors.delete();
    end
  endfunction

  // PER CYCLE
  always @(posedge core_clk) begin
    bit taken;
    cycle++;
    // Internal reset nets start at their asserted value, so the first edges are what make the reset act.
    core_in_reset = cycle > 2 && (!core_rst_n || since_core_release <= 2);
    since_core_release = !core_rst_n ? 0 : since_core_release + 1;

    if (models_ready) begin

      // source
      if (s_axis_tvalid && s_axis_tready) begin
        packer.beat(s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tdest, s_axis_tuser);
        source_beats++;
        if (source_first)
          source_starts.push_back(cycle);
        source_first = s_axis_tlast;
      end
      if (!(s_axis_tvalid && !s_axis_tready)) begin
        if (beat_queue.size() > 0 && $urandom_range(99) >= source_gap_percent) begin
          beat_t beat;
          beat = beat_queue.pop_front();
          s_axis_tdata <= beat.data;
          s_axis_tkeep <= beat.keep;
          s_axis_tlast <= beat.last;
          s_axis_tdest <= beat.dest;
          s_axis_tuser <= beat.user;
          s_axis_tvalid <= 1;
        end else begin
          s_axis_tvalid <= 0;
          s_axis_tdata <= random_word();
        end
      end

      // sink
      if (held) begin
        if (!m_axis_tvalid || m_axis_tdata != held_data || m_axis_tkeep != held_keep ||
            {m_axis_tlast, m_axis_tdest, m_axis_tuser} != held_side)
          fail("m_axis changed a beat that was not taken");
      end
      held = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_keep = m_axis_tkeep;
      held_side = {m_axis_tlast, m_axis_tdest, m_axis_tuser};
      if (m_axis_tvalid && m_axis_tready && !sink_ignore) begin
        sink_beat_cycles.push_back(cycle);
        if (ready_budget > 0)
          ready_budget--;
        if (m_axis_tdest >= num_vc)
          fail($sformatf("m_axis_tdest %0d is not below NUM_VC", m_axis_tdest));
        if (!sink_open) begin
          sink_open = 1;
          sink_vc = m_axis_tdest;
          sink_beats = 0;
          sink_bytes.delete();
          sink_starts.push_back(cycle);
          sink_order.push_back(m_axis_tdest);
        end else if (m_axis_tdest != sink_vc)
          fail($sformatf("m_axis_tdest changed from %0d to %0d inside a packet", sink_vc, m_axis_tdest));
        if (!m_axis_tlast && m_axis_tkeep != 8'hFF)
          fail($sformatf("m_axis beat without tlast has tkeep %02x", m_axis_tkeep));
        if (m_axis_tlast && (m_axis_tkeep == 0 || ((m_axis_tkeep + 8'd1) & m_axis_tkeep) != 0))
          fail($sformatf("last m_axis beat has tkeep %02x, not the low bytes", m_axis_tkeep));
        for (int b = 0; b < 8; b++)
          if (m_axis_tkeep[b])
            sink_bytes.push_back(m_axis_tdata[8*b +: 8]);
          else if (m_axis_tdata[8*b +: 8] != 0)
            fail($sformatf("m_axis byte %0d beyond tkeep %02x is 0x%02x, not zero", b, m_axis_tkeep, m_axis_tdata[8*b +: 8]));
        sink_beats++;
        // A last beat of a multiple of 8 bytes frees the word that holds only the end marker too.
        if (fct_watch != null)
          fct_watch.words_freed(sink_vc, m_axis_tlast && sink_bytes.size() % 8 == 0 ? 2 : 1, cycle);
        if (m_axis_tlast) begin
          string text;
          text = rx_expect.accept(sink_vc, sink_bytes, m_axis_tuser);
          if (text != "")
            fail(text);
          sink_open = 0;
          delivered_packets++;
          delivered[sink_vc]++;
          if (m_axis_tuser)
            delivered_error[sink_vc]++;
        end
      end
      m_axis_tready <= ready_budget != 0 && $urandom_range(99) < ready_percent;

      // lanes
      taken = lane_tx_valid == 4'hF && lane_tx_ready == 4'hF && !link_iso && !test_mode;
      if (!link_iso && !core_in_reset && !test_mode) begin
        check_invariant(8, lane_tx_valid != 4'h0 && lane_tx_valid != 4'hF, "lane_tx_valid bits differ");
        check_invariant(9, tx_hold && (lane_tx_data != tx_hold_data || lane_tx_kflag != tx_hold_kflag || lane_tx_valid != tx_hold_valid),
                        "lane outputs changed while lane_tx_ready was low");
        check_invariant(10, cycle - iso_fall_cycle > 8 && lane_tx_valid != 4'hF, "lane_tx_valid is low while the clamps are open");
      end
      tx_hold = lane_tx_valid == 4'hF && lane_tx_ready != 4'hF && !link_iso && !test_mode;
      tx_hold_data = lane_tx_data;
      tx_hold_kflag = lane_tx_kflag;
      tx_hold_valid = lane_tx_valid;

      if ((link_iso || test_mode) && !iso_seen) begin
        iso_rise_cycle = cycle;
        if (lane_mode == LANES_LOOPBACK) begin
          monitor.receive_cut_clamps(cycle);
          foreach (loop_fifo[i])
            monitor.take(loop_fifo[i][63:0], loop_fifo[i][71:64], cycle, 1);
          monitor.clamped(cycle);
          loop_fifo.delete();
        end else if (lane_mode == LANES_FAR_END) begin
          monitor.clamped(cycle);
          far.port_clamped();
        end
      end
      if (!(link_iso || test_mode) && iso_seen)
        iso_fall_cycle = cycle;
      iso_seen = link_iso || test_mode;

      if (lane_mode == LANES_LOOPBACK) begin
        bit slot;
        if (taken)
          loop_fifo.push_back({lane_tx_kflag, lane_tx_data});
        slot = !(paced && cycle % 16 == 9) && loop_stall == 0;
        if (loop_stall > 0)
          loop_stall--;
        if (slot && loop_fifo.size() > 0) begin
          bit [71:0] entry;
          bit [63:0] chars;
          bit [7:0] flags;
          bit [3:0] valid;
          bit [3:0] code_error;
          bit damaged;
          entry = loop_fifo.pop_front();
          chars = entry[63:0];
          flags = entry[71:64];
          valid = 4'hF;
          code_error = 0;
          damaged = loop_fault != FAULT_NONE;
          if (damaged) begin
            apply_fault(chars, flags, code_error, valid, loop_fault, loop_fault_position, num_vc);
            loop_fault = FAULT_NONE;
            loop_faults_applied++;
          end
          monitor.take(entry[63:0], entry[71:64], cycle, damaged);
          lane_rx_data <= chars;
          lane_rx_kflag <= flags;
          lane_rx_valid <= valid;
          lane_rx_code_err <= code_error;
        end else begin
          // A cycle without valid may carry anything, code errors included.
          lane_rx_valid <= 4'h0;
          lane_rx_code_err <= paced ? 4'($urandom()) : 4'h0;
          lane_rx_data <= random_word();
          lane_rx_kflag <= 8'($urandom());
        end
        if (paced && cycle % 16 == 3)
          lane_tx_ready <= cycle % 48 == 3 ? 4'h0 : cycle % 48 == 19 ? 4'b0111 : 4'b1101;
        else
          lane_tx_ready <= 4'hF;
      end else if (lane_mode == LANES_FAR_END) begin
        bit [63:0] chars;
        bit [7:0] flags;
        bit [3:0] valid;
        bit [3:0] code_error;
        far.receive(taken, lane_tx_data, lane_tx_kflag, cycle);
        if (fct_watch != null)
          fct_watch.tick(taken, cycle);
        if (paced && cycle % 16 == 9) begin
          lane_rx_valid <= 0;
          lane_rx_code_err <= 0;
        end else begin
          far.transmit(chars, flags, valid, code_error);
          lane_rx_data <= chars;
          lane_rx_kflag <= flags;
          lane_rx_valid <= valid;
          lane_rx_code_err <= code_error;
        end
        if (paced && cycle % 16 == 3)
          lane_tx_ready <= cycle % 48 == 3 ? 4'h0 : cycle % 48 == 19 ? 4'b1110 : 4'b1011;
        else
          lane_tx_ready <= 4'hF;
      end
      collect_model_errors();
    end

    // board
    if (link_pwr_req && !request_seen)
      request_rise_cycle = cycle;
    if (!link_pwr_req && request_seen)
      request_fall_cycle = cycle;
    request_seen = link_pwr_req;
    if (power_force_low) begin
      if (power_state)
        power_fall_cycle = cycle;
      power_state <= 0;
      power_count = 0;
    end else if (!power_kept && link_pwr_req != power_state) begin
      power_count++;
      if (power_count >= (link_pwr_req ? power_rise_delay : power_fall_delay)) begin
        power_state <= link_pwr_req;
        power_count = 0;
        if (link_pwr_req)
          power_rise_cycle = cycle;
        else
          power_fall_cycle = cycle;
      end
    end else
      power_count = 0;

    // invariants
    check_invariant(0, core_in_reset && s_axis_tready, "s_axis_tready is high in the core reset");
    check_invariant(1, core_in_reset && m_axis_tvalid, "m_axis_tvalid is high in the core reset");
    // The lane outputs are link-domain cells, so they are judged only while the modelled VDD_LINK is on. A
    // link reset that has been low since time zero has had no falling edge, and the simulators reset the
    // link registers only on a clock edge, which OFF does not give, so the power-on start is left out.
    check_invariant(2, core_in_reset && power_state && !cold_start && lane_tx_valid != 0, "lane_tx_valid is high in the core reset");
    check_invariant(3, core_in_reset && !link_iso, "link_iso is low in the core reset");
    check_invariant(4, core_in_reset && link_pwr_req, "link_pwr_req is high in the core reset");
    check_invariant(5, cycle > 2 && !test_mode && !link_iso && !link_pwr_req, "the clamps are open while link_pwr_req is low");
    check_invariant(6, cycle > 2 && !test_mode && !link_iso && !power_state && cycle - power_fall_cycle > 6,
                    "the clamps are still open although power good fell more than 6 cycles ago");
    check_invariant(7, !test_mode && !link_iso && cycle - power_rise_cycle < 20 && power_rise_cycle > iso_rise_cycle,
                    "the clamps opened less than 20 cycles after power good, before the 16-cycle link reset and 4-cycle wait");
  end

  // An invariant is reported when it starts to fail, not in every cycle that it stays broken.
  bit invariant_broken[16] = '{default: 0};
  function automatic void check_invariant(int index, bit broken, string text);
    if (broken && !invariant_broken[index])
      fail(text);
    invariant_broken[index] = broken;
  endfunction

  bit pready_broken = 0;
  int apb_edges = 0;
  always @(posedge apb_clk) begin
    apb_edges++;
    if (apb_edges > 2 && !apb_rst_n && apb_pready && !pready_broken)
      fail("apb_pready is high in the APB reset");
    pready_broken = apb_edges > 2 && !apb_rst_n && apb_pready;
  end

  // APB
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] value,
                            output bit [31:0] read_value, output bit slave_error, output int waits, output bit aborted);
    aborted = 0;
    read_value = 0;
    slave_error = 0;
    @(posedge apb_clk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= value;
    @(posedge apb_clk);
    apb_penable <= 1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        aborted = 1;
        break;
      end
      if (apb_pready)
        break;
      waits++;
      if (waits > 300) begin
        fail($sformatf("APB %s of 0x%03x got no apb_pready in 300 cycles", write ? "write" : "read", address));
        aborted = 1;
        break;
      end
    end
    read_value = apb_prdata;
    slave_error = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit slave_error;
    int waits;
    bit aborted;
    apb_access(1, address, value, unused, slave_error, waits, aborted);
    if (!aborted && slave_error)
      fail($sformatf("APB write of 0x%08x to 0x%03x ended with apb_pslverr", value, address));
    else if (!aborted && waits < 2)
      fail($sformatf("APB write to 0x%03x took %0d wait states, not at least 2", address, waits));
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    bit slave_error;
    int waits;
    bit aborted;
    apb_access(0, address, 0, value, slave_error, waits, aborted);
    if (!aborted && slave_error)
      fail($sformatf("APB read of 0x%03x ended with apb_pslverr", address));
    else if (!aborted && waits < 2)
      fail($sformatf("APB read of 0x%03x took %0d wait states, not at least 2", address, waits));
  endtask

  task automatic expect_reg(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] expected, input string what);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, address, value, expected, mask));
  endtask

  function automatic bit [11:0] err_mask();
    return 12'h7FF;
  endfunction

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_link_run(int limit);
    bit [31:0] status;
    int start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[1:0] == STATE_RUN && (far == null || far.state == STATE_RUN))
        break;
      if (cycle - start > limit) begin
        fail($sformatf("the link is not running %0d cycles on (STATUS 0x%08x)", limit, status));
        break;
      end
    end
  endtask

  task automatic link_on(int limit = 3000);
    reg_write(REG_CTRL, 32'h1);
    wait_link_run(limit);
  endtask

  task automatic link_off(int limit = 2000);
    bit [31:0] status;
    int start = cycle;
    reg_write(REG_CTRL, 32'h0);
    forever begin
      reg_read(REG_STATUS, status);
      if (status[1:0] == STATE_OFF && status[2] && !status[3])
        break;
      if (cycle - start > limit) begin
        fail($sformatf("the link is not off %0d cycles on (STATUS 0x%08x)", limit, status));
        break;
      end
    end
  endtask

  // Everything queued has been sent and delivered.
  task automatic wait_drained(int limit, string what = "traffic");
    int start = cycle;
    int quiet = 0;
    while (quiet < 24) begin
      @(posedge core_clk);
      if (beat_queue.size() == 0 && !s_axis_tvalid && packer.idle() && tx_expect.pending_all() == 0 &&
          rx_expect.pending_all() == 0 && (far == null || far.idle()) && !sink_open && !m_axis_tvalid)
        quiet++;
      else
        quiet = 0;
      if (cycle - start > limit) begin
        fail($sformatf("%s not drained in %0d cycles: %0d beats queued, %0d packets not on the link, %0d not delivered%s",
                       what, limit, beat_queue.size(), tx_expect.pending_all(), rx_expect.pending_all(),
                       far != null ? $sformatf(", %0d queued at the far end", far.queued_packets()) : ""));
        for (int v = 0; v < num_vc; v++) begin
          if (tx_expect.queue[v].size() > 0)
            note($sformatf("VC %0d waits to send %s", v, tx_expect.queue[v][0].describe()));
          if (rx_expect.queue[v].size() > 0)
            note($sformatf("VC %0d waits to deliver %s", v, rx_expect.queue[v][0].describe()));
        end
        break;
      end
    end
    rx_expect.forget_droppable();
  endtask

  // RESETS
  task automatic core_reset_pulse(real length_ns);
    core_rst_n = 0;
    forget_core_side();
    #(length_ns);
    core_rst_n = 1;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    apb_rst_n = 0;
    #(length_ns);
    apb_rst_n = 1;
  endtask

  task automatic read_identity();
    bit [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:16] != 16'h5346 || id[15:8] != 8'h01)
      fail($sformatf("ID reads 0x%08x, not 0x5346 version 0x01", id));
    num_vc = id[3:0];
    if (num_vc < 4 || num_vc > 8) begin
      fail($sformatf("ID gives NUM_VC %0d, outside 4 to 8; the bench goes on with 8", num_vc));
      num_vc = 8;
    end
    region = region_words(num_vc);
  endtask

  task automatic start_run(int mode);
    lane_mode = mode;
    #(RESET_NS + 47.1);
    apb_rst_n = 1;
    #(5.3);
    core_rst_n = 1;
    #(4 * apb_period);
    wait_cycles(4);
    read_identity();
    build_models();
    note($sformatf("NUM_VC %0d, region %0d words, %0d advertised", num_vc, region, advertised_words(num_vc)));
  endtask

  task automatic clear_err();
    reg_write(REG_ERR, 32'hFFFF_FFFF);
  endtask

  task automatic expect_err(bit [31:0] expected, bit [31:0] allowed, string what);
    bit [31:0] value;
    reg_read(REG_ERR, value);
    value &= err_mask();
    if ((value & expected) != expected || (value & ~(expected | allowed)) != 0)
      fail($sformatf("%s: ERR reads 0x%03x, expected 0x%03x%s", what, value, expected,
                     allowed != 0 ? $sformatf(" (0x%03x allowed too)", allowed) : ""));
  endtask

  task automatic check_counters(string what);
    bit [31:0] value;
    for (int v = 0; v < num_vc; v++) begin
      reg_read(reg_tx_pkts(v), value);
      if (value != monitor.end_markers[v])
        fail($sformatf("%s: TX_PKTS[%0d] reads %0d, the link carried %0d end markers", what, v, value, monitor.end_markers[v]));
      reg_read(reg_rx_pkts(v), value);
      if (value != delivered[v])
        fail($sformatf("%s: RX_PKTS[%0d] reads %0d, m_axis delivered %0d", what, v, value, delivered[v]));
      reg_read(reg_rx_err(v), value);
      if (value != delivered_error[v])
        fail($sformatf("%s: RX_ERR[%0d] reads %0d, m_axis delivered %0d with tuser", what, v, value, delivered_error[v]));
    end
  endtask

  task automatic clear_counters();
    for (int v = 0; v < num_vc; v++) begin
      reg_write(reg_tx_pkts(v), 0);
      reg_write(reg_rx_pkts(v), 0);
      reg_write(reg_rx_err(v), 0);
      monitor.end_markers[v] = 0;
      delivered[v] = 0;
      delivered_error[v] = 0;
    end
  endtask

  function automatic int random_length(int shortest, int longest);
    return $urandom_range(longest, shortest);
  endfunction

  task automatic check_far_credit(bit exact, string what);
    string text = far.check_advertised(exact);
    if (text != "")
      fail($sformatf("%s: %s", what, text));
  endtask

  // TESTS
  `include "spfi_port_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    phase = test_name;
    case (test_name)
      "workload": test_workload(0);
      "paced":    test_workload(1);
      "rxframe":  test_rxframe();
      "txrules":  test_txrules();
      "errors":   test_errors();
      "resets":   test_resets();
      "linkoff":  test_linkoff();
      "mbist":    test_mbist();
      "regs":     test_regs();
      "peak":     test_peak();
      "power_on": test_power_on();
      default:    fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
