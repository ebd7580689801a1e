  // WORKLOAD AND PACED
  task automatic test_workload(bit with_pacing);
    int packets;
    int first = 128;
    int count = 384;
    start_run(LANES_LOOPBACK);
    paced = with_pacing;
    ready_percent = 100;
    phase = "link-up";
    link_on();
    clear_counters();
    clear_err();

    phase = with_pacing ? "paced traffic" : "sustained traffic";
    packets = num_vc * 80 > 640 ? num_vc * 80 : 640;
    source_starts.delete();
    sink_starts.delete();
    for (int i = 0; i < packets; i++)
      queue_packet(i % num_vc, 64);
    wait_drained(packets * 14 + 3000);

    if (source_starts.size() < first + count + 1 || sink_starts.size() < first + count + 1)
      fail($sformatf("only %0d packets entered and %0d left, too few to measure", source_starts.size(), sink_starts.size()));
    else begin
      int source_span = source_starts[first + count] - source_starts[first];
      int sink_span = sink_starts[first + count] - sink_starts[first];
      int worst = source_span > sink_span ? source_span : sink_span;
      note($sformatf("%0d packets: s_axis %0d cycles, m_axis %0d cycles, %0.2f cycles a packet",
                     count, source_span, sink_span, real'(worst) / count));
      if (!with_pacing)
        $display("FIGURE packet_cycles_x100 %0d", 100 * worst / count);
    end

    phase = "checks";
    expect_err(0, 0, "after the traffic");
    check_counters("after the traffic");
  endtask

  // RECEIVE FRAMING
  task automatic wait_far_idle(int limit, string what);
    int start = cycle;
    while (!far.idle()) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: the far end still holds %0d packets after %0d cycles", what, far.queued_packets(), limit));
        break;
      end
    end
  endtask

  function automatic int coverage_missing();
    int missing = 0;
    for (int s = 0; s < 8; s++)
      for (int e = 0; e < 8; e++)
        if (!far.coverage[s][e])
          missing++;
    return missing;
  endfunction

  task automatic test_rxframe();
    int missing;
    int gaps;
    int stored;
    int starved_before;
    int start;
    start_run(LANES_FAR_END);
    ready_percent = 100;

    phase = "late far end";
    monitor.restart_allowed = 1;
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(400);
    far.hold[1] = 1;
    far.hold[2] = 1;
    far.power_on();
    wait_link_run(3000);
    wait_cycles(120);
    check_far_credit(1, "after the handshake");
    monitor.restart_allowed = 0;
    reg_write(REG_RESTARTS, 0);
    clear_err();
    clear_counters();

    end_cycle_case(1, 64);
    end_cycle_case(2, 70);

    phase = "alignment sweep";
    far.track_coverage = 1;
    for (int length = 0; length <= 70; length++)
      for (int pad = 0; pad < 8; pad++)
        void'(far.send(length % num_vc, length, length % 7 == 3 && pad == 5, pad));
    wait_drained(60000, "alignment sweep");
    for (int round = 0; round < 10 && coverage_missing() > 0; round++) begin
      int vc = 0;
      for (int i = 0; i < 150; i++) begin
        if ($urandom_range(1))
          vc = $urandom_range(num_vc - 1);
        void'(far.send(vc, random_length(1, 70), 0, $urandom_range(7)));
      end
      wait_drained(30000, "alignment sweep");
    end
    far.track_coverage = 0;
    missing = coverage_missing();
    if (missing > 0) begin
      string pairs = "";
      for (int s = 0; s < 8; s++)
        for (int e = 0; e < 8; e++)
          if (!far.coverage[s][e])
            pairs = $sformatf("%s %0d-%0d", pairs, s, e);
      fail($sformatf("%0d of the 64 pairs of start and end character were not sent:%s", missing, pairs));
    end
    if (far.after_marker_count < 100)
      fail($sformatf("only %0d packets started right after an end marker", far.after_marker_count));
    check_far_credit(0, "after the alignment sweep");
    watch_fcts();

    phase = "FILL and FCT inside data";
    far.fill_percent = 15;
    far.fct_inside_percent = 40;
    far.switch_percent = 25;
    for (int i = 0; i < 300; i++)
      void'(far.send($urandom_range(num_vc - 1), random_length(1, 70), $urandom_range(9) == 0, $urandom_range(2)));
    for (int i = 0; i < 200; i++)
      queue_packet($urandom_range(num_vc - 1), random_length(1, 70), $urandom_range(9) == 0);
    wait_drained(80000, "FILL and FCT inside data");
    far.fill_percent = 0;
    far.fct_inside_percent = 0;
    far.switch_percent = 0;

    phase = "stored 8-byte packets";
    stored = 24 * num_vc;
    ready_percent = 0;
    for (int i = 0; i < stored; i++)
      void'(far.send(i % num_vc, 8));
    wait_far_idle(20000, phase);
    wait_cycles(200);
    sink_beat_cycles.delete();
    ready_percent = 100;
    wait_drained(20000, phase);
    gaps = 0;
    for (int i = 2; i < stored - 8 && i < sink_beat_cycles.size(); i++)
      if (sink_beat_cycles[i] != sink_beat_cycles[i-1] + 1)
        gaps++;
    if (sink_beat_cycles.size() < stored)
      fail($sformatf("%0d of %0d stored packets left", sink_beat_cycles.size(), stored));
    if (gaps > 0)
      fail($sformatf("m_axis left %0d idle cycles among %0d stored 8-byte packets of all VCs with tready high", gaps, stored));

    round_robin_case();

    phase = "streamed 8-byte packets";
    begin
      int vc = 0;
      for (int i = 0; i < 600; i++) begin
        if ($urandom_range(2) == 0)
          vc = $urandom_range(num_vc - 1);
        void'(far.send(vc, 8));
      end
    end
    wait_cycles(150);
    starved_before = far.starved;
    wait_far_idle(20000, phase);
    if (far.starved != starved_before)
      fail($sformatf("the far end lacked credit in %0d cycles while m_axis was ready", far.starved - starved_before));
    wait_drained(20000, phase);

    phase = "one FCT at a time";
    far.one_at_a_time = 1;
    for (int i = 0; i < 160; i++)
      queue_packet($urandom_range(num_vc - 1), random_length(1, 70), $urandom_range(7) == 0);
    wait_drained(80000, phase);
    far.one_at_a_time = 0;

    both_ways_case(160, -1);
    for (int v = 0; v < num_vc; v++)
      both_ways_case(40, v);
    urgent_backlog_case(1);
    for (int v = 0; v < num_vc; v++)
      urgent_order_case(v, (v + 1) % num_vc);

    phase = "packets longer than the region";
    void'(far.send(1, 1000));
    void'(far.send(2 % num_vc, 700));
    start = cycle;
    while (!(sink_open && sink_vc == 1 && sink_beats > 0 && far.queue[1].size() > 0)) begin
      @(posedge core_clk);
      if (cycle - start > 3000) begin
        fail("no beat of a 1000-byte packet left before its end was sent");
        break;
      end
    end
    wait_drained(20000, phase);

    phase = "m_axis back-pressure, paced lanes, s_axis gaps";
    paced = 1;
    fct_watch.strict = 0;
    source_gap_percent = 30;
    ready_percent = 40;
    for (int i = 0; i < 300; i++)
      void'(far.send($urandom_range(num_vc - 1), random_length(1, 70), $urandom_range(9) == 0));
    for (int i = 0; i < 100; i++)
      queue_packet($urandom_range(num_vc - 1), random_length(1, 70));
    wait_drained(80000, phase);
    ready_percent = 100;
    source_gap_percent = 0;
    paced = 0;

    phase = "end of receive framing";
    wait_cycles(100);
    note($sformatf("FCT waits since the alignment sweep: %s", fct_watch.summary()));
    if (fct_watch.waiting() > 0)
      fail($sformatf("%0d FCT requests were never placed", fct_watch.waiting()));
    check_far_credit(0, "after all traffic");
    expect_err(0, 0, "receive framing");
    expect_reg(REG_RESTARTS, 32'hFFFF, 0, "no restart in receive framing");
    check_counters("receive framing");
  endtask

  // TRANSMIT RULES
  task automatic format_checks(string what, int expected_bit);
    wait_drained(8000, what);
    expect_err(expected_bit < 0 ? 0 : 1 << expected_bit, 0, what);
    clear_err();
    expect_reg(REG_TX_FMT_ERR, 32'hFFFF_FFFF, packer.format_errors, $sformatf("TX_FMT_ERR after %s", what));
    expect_reg(REG_TX_DROPPED, 32'hFFFF_FFFF, packer.dropped, $sformatf("TX_DROPPED after %s", what));
  endtask

  task automatic test_txrules();
    int start;
    int last_beats;
    int a;
    int b;
    start_run(LANES_LOOPBACK);
    ready_percent = 100;

    phase = "room rule with the link off";
    for (int i = 0; i < region / 9 + 3; i++)
      queue_packet(0, 64);
    queue_packet(1, 16);
    start = cycle;
    last_beats = -1;
    begin
      int still = 0;
      while (still < 100) begin
        @(posedge core_clk);
        still = source_beats == last_beats ? still + 1 : 0;
        last_beats = source_beats;
        if (cycle - start > 4000)
          break;
      end
    end
    // The skid register may hold up to two beats beyond the words written.
    if (packer.stored_words[0] < region - 1 || packer.stored_words[0] > region + 2)
      fail($sformatf("VC 0 took %0d words with the link off before s_axis_tready stayed low, not %0d to %0d",
                     packer.stored_words[0], region - 1, region + 2));
    if (beat_queue.size() == 0)
      fail("every beat was taken although VC 0 had no room");
    link_on();
    wait_drained(10000, phase);
    clear_err();
    clear_counters();
    reg_write(REG_TX_FMT_ERR, 0);
    reg_write(REG_TX_DROPPED, 0);
    packer.format_errors = 0;
    packer.dropped = 0;

    phase = "last-beat TKEEP";
    for (int first = 0; first < 8; first++)
      for (int count = 1; first + count <= 8; count++) begin
        bit [7:0] mask = 8'(((1 << count) - 1) << first);
        int vc = (first * 8 + count) % num_vc;
        queue_beat(random_word(), 8'hFF, 0, vc, 0);
        queue_beat(random_word(), mask, 1, vc, count == 3);
        queue_beat(random_word(), mask, 1, vc, 0);
      end
    format_checks(phase, -1);

    a = 1;
    b = 3 % num_vc;
    phase = "non-contiguous last TKEEP";
    queue_beat(random_word(), 8'hFF, 0, a, 0);
    queue_beat(random_word(), 8'hFF, 0, a, 0);
    queue_beat(random_word(), 8'h55, 1, a, 0);
    queue_packet(a, 20);
    format_checks(phase, ERR_TKEEP);

    phase = "non-contiguous TKEEP on a single beat";
    queue_beat(random_word(), 8'h81, 1, a, 0);
    queue_packet(a, 9);
    format_checks(phase, ERR_TKEEP);

    phase = "short beat before the last";
    queue_beat(random_word(), 8'hFF, 0, b, 0);
    queue_beat(random_word(), 8'h3F, 0, b, 0);
    queue_beat(random_word(), 8'hFF, 0, b, 0);
    queue_beat(random_word(), 8'h0F, 1, b, 0);
    queue_packet(b, 30);
    format_checks(phase, ERR_TKEEP);

    phase = "zero TKEEP on the last beat";
    queue_beat(random_word(), 8'hFF, 0, a, 0);
    queue_beat(random_word(), 8'h00, 1, a, 0);
    queue_packet(a, 12);
    format_checks(phase, ERR_TKEEP);

    phase = "zero TKEEP before the last beat";
    queue_beat(random_word(), 8'hFF, 0, b, 0);
    queue_beat(random_word(), 8'h00, 0, b, 0);
    queue_beat(random_word(), 8'hFF, 1, b, 0);
    queue_packet(b, 5);
    format_checks(phase, ERR_TKEEP);

    phase = "short first beat";
    queue_beat(random_word(), 8'h0F, 0, a, 0);
    queue_beat(random_word(), 8'hFF, 0, a, 0);
    queue_beat(random_word(), 8'h03, 1, a, 0);
    queue_packet(a, 17);
    format_checks(phase, ERR_TKEEP);

    phase = "interleaved TDEST";
    queue_beat(random_word(), 8'hFF, 0, a, 0);
    queue_beat(random_word(), 8'hFF, 0, a, 0);
    queue_beat(random_word(), 8'hFF, 0, b, 0);
    queue_beat(random_word(), 8'h0F, 1, a, 0);
    queue_packet(a, 40);
    queue_packet(b, 40);
    format_checks(phase, ERR_TDEST);

    phase = "TDEST change on the last beat";
    queue_beat(random_word(), 8'hFF, 0, b, 0);
    queue_beat(random_word(), 8'h03, 1, a, 0);
    queue_packet(b, 8);
    queue_packet(a, 8);
    format_checks(phase, ERR_TDEST);

    if (num_vc < 8) begin
      phase = "TDEST at or above NUM_VC";
      queue_beat(random_word(), 8'hFF, 0, num_vc, 0);
      queue_beat(random_word(), 8'hFF, 0, a, 0);
      queue_beat(random_word(), 8'h07, 1, num_vc, 0);
      queue_beat(random_word(), 8'h01, 1, 7, 0);
      queue_packet(a, 33);
      format_checks(phase, ERR_RANGE);
    end else
      note("NUM_VC is 8, so no TDEST lies at or above it");

    phase = "tuser asks for EEP";
    for (int v = 0; v < num_vc; v++) begin
      queue_packet(v, 8 * v + 3, 1);
      queue_packet(v, 16, 1);
      queue_packet(v, 9, 0);
    end
    format_checks(phase, -1);

    phase = "mixed traffic with gaps and back-pressure";
    source_gap_percent = 30;
    ready_percent = 50;
    for (int i = 0; i < 200; i++)
      queue_packet($urandom_range(num_vc - 1), random_length(1, 90), $urandom_range(5) == 0);
    format_checks(phase, -1);
    source_gap_percent = 0;
    ready_percent = 100;

    phase = "counters";
    check_counters(phase);
  endtask

  // ERRORS AND RESTARTS
  task automatic recover_and_check(int vc, string what, bit [31:0] expected, bit [31:0] allowed);
    bit [31:0] value;
    wait_cycles(20);
    wait_link_run(4000);
    void'(far.send(vc, 21));
    void'(far.send((vc + 1) % num_vc, 64));
    queue_packet(vc, 13);
    wait_drained(8000, what);
    expect_err(expected, allowed, what);
    clear_err();
    reg_read(REG_RESTARTS, value);
    if (expected != 0 && (value[15:0] < 1 || value[15:0] > 4))
      fail($sformatf("%s: RESTARTS reads %0d, not 1 to 4", what, value[15:0]));
    if (expected == 0 && value[15:0] != 0)
      fail($sformatf("%s: RESTARTS reads %0d with no error", what, value[15:0]));
    reg_write(REG_RESTARTS, 0);
    check_far_credit(0, what);
  endtask

  task automatic wait_fault(int applied, string what);
    int start = cycle;
    while (far.faults_applied == applied) begin
      @(posedge core_clk);
      if (cycle - start > 3000) begin
        fail($sformatf("%s: the fault was never sent", what));
        break;
      end
    end
  endtask

  task automatic error_case(int kind, int position, int expected_bit, int vc, string what);
    spfi_packet packet;
    int applied = far.faults_applied;
    phase = what;
    packet = far.send(vc, 64);
    far.arm(kind, packet.id, position);
    wait_fault(applied, what);
    recover_and_check(vc, what, 1 << expected_bit, 0);
  endtask

  // Every K code one bit away from a valid code is a framing error, tried at each character position in turn.
  task automatic unknown_code_sweep();
    bit [7:0] codes[7] = '{CODE_EOP, CODE_EEP, CODE_FILL, CODE_VCS, CODE_FCT, CODE_INIT, CODE_READY};
    bit tried[256] = '{default: 0};
    int position = 0;
    int count = 0;
    foreach (codes[i])
      tried[codes[i]] = 1;
    foreach (codes[i])
      for (int b = 0; b < 8; b++) begin
        bit [7:0] code = codes[i] ^ (8'h01 << b);
        int applied = far.faults_applied;
        if (tried[code])
          continue;
        tried[code] = 1;
        phase = $sformatf("unknown K code 0x%02x at character %0d", code, position);
        far.unknown_code = code;
        far.fault_next(FAULT_UNKNOWN_K, position);
        wait_fault(applied, phase);
        far.unknown_code = -1;
        wait_cycles(20);
        wait_link_run(4000);
        restart_counts(1, 1 << ERR_FRAMING, phase);
        position = (position + 1) % 8;
        count++;
      end
    note($sformatf("%0d unknown K codes each gave one framing restart", count));
  endtask

  task automatic wait_far_position(int vc, int bytes);
    int start = cycle;
    while (far.position[vc] < bytes) begin
      @(posedge core_clk);
      if (cycle - start > 3000) begin
        fail($sformatf("the far end never reached byte %0d on VC %0d", bytes, vc));
        break;
      end
    end
  endtask

  // With the port stalled for credit inside a packet, nothing is in flight, so a restart must lose exactly that packet.
  task automatic partly_sent_case(bit still_open, int length, int vc);
    int start;
    int aborted_before;
    int lost_before;
    int applied;
    phase = still_open ? $sformatf("restart with a partly sent packet still open on s_axis, VC %0d", vc) :
                         $sformatf("restart with a partly sent %0d-byte packet on VC %0d", length, vc);
    far.hold[vc] = 1;
    far.force_init = 1;
    wait_cycles(20);
    wait_link_run(4000);
    wait_cycles(100);
    far.grant(vc, 1);
    if (still_open)
      for (int i = 0; i < 5; i++)
        queue_beat(random_word(), 8'hFF, 0, vc, 0);
    else begin
      queue_packet(vc, length);
      queue_packet(vc, 20);
      queue_packet(vc, 30, 1);
    end
    start = cycle;
    while (monitor.decoder.open_bytes(vc) == 0 && cycle - start < 2000)
      @(posedge core_clk);
    wait_cycles(200);
    if (monitor.decoder.open_bytes(vc) == 0)
      fail("the port never started the packet");
    aborted_before = tx_expect.aborted;
    lost_before = tx_expect.lost;
    monitor.exact_restart = 1;
    applied = far.faults_applied;
    far.fault_next(FAULT_CODE, 0);
    wait_fault(applied, phase);
    far.hold[vc] = 0;
    if (still_open) begin
      for (int i = 0; i < 7; i++)
        queue_beat(random_word(), 8'hFF, 0, vc, 0);
      queue_beat(random_word(), 8'h0F, 1, vc, 0);
      queue_packet(vc, 44);
    end
    wait_cycles(20);
    wait_link_run(4000);
    wait_drained(8000, phase);
    if (tx_expect.aborted != aborted_before + 1 || tx_expect.lost != lost_before)
      fail($sformatf("%0d packets cut and %0d lost at the restart, not 1 and 0", tx_expect.aborted - aborted_before, tx_expect.lost - lost_before));
    expect_err(1 << ERR_CODE, (1 << ERR_FRAMING) | (1 << ERR_INIT_RUN), phase);
    clear_err();
    reg_write(REG_RESTARTS, 0);
  endtask

  task automatic test_errors();
    int applied;
    int vc;
    int partly_lengths[10] = '{64, 66, 70, 72, 79, 100, 100, 100, 100, 72};
    start_run(LANES_FAR_END);
    ready_percent = 100;
    far.power_on();
    monitor.restart_allowed = 1;
    phase = "link-up";
    link_on();
    wait_cycles(100);
    clear_err();
    reg_write(REG_RESTARTS, 0);

    for (int position = 0; position < 72; position++)
      error_case(FAULT_CODE, position, ERR_CODE, position % num_vc, $sformatf("code error at character %0d", position));

    error_case(FAULT_VCS_SPARE, 16, ERR_FRAMING, 2 % num_vc, "VCS with spare bits");
    if (num_vc < 8) begin
      error_case(FAULT_VCS_RANGE, 17, ERR_FRAMING, 3, "VCS naming NUM_VC");
      error_case(FAULT_FCT_RANGE, 18, ERR_FRAMING, 3, "FCT naming NUM_VC");
    end
    error_case(FAULT_VCS_SLOT, 16, ERR_FRAMING, 1, "VCS in slot 1");
    error_case(FAULT_VCS_SLOT, 17, ERR_FRAMING, 2, "VCS in slot 2");
    error_case(FAULT_VCS_SLOT, 18, ERR_FRAMING, 3, "VCS in slot 3");
    error_case(FAULT_VCS_ODD, 19, ERR_FRAMING, 0, "VCS at an odd character");
    error_case(FAULT_SECOND_END, 20, ERR_FRAMING, 1, "second end marker");
    for (int i = 0; i < 5; i++)
      error_case(FAULT_UNKNOWN_K, 16 + i, ERR_FRAMING, i % num_vc, $sformatf("unknown K code at character %0d", i));
    unknown_code_sweep();
    error_case(FAULT_K_PARAM, 22, ERR_FRAMING, 2, "parameter byte with K flag");
    error_case(FAULT_FCT_SPARE, 23, ERR_FRAMING, 3, "FCT with spare bits");
    error_case(FAULT_ALIGN, 24, ERR_ALIGN, 1, "lane alignment error");
    error_case(FAULT_INIT, 25, ERR_INIT_RUN, 2, "INIT cycle in a packet");
    error_case(FAULT_INIT_MIXED, 26, ERR_INIT_RUN, 3, "INIT in a cycle with data");
    error_case(FAULT_CODE_AND_K, 27, ERR_CODE, 0, "code error and unknown K code in one cycle");

    phase = "lost FCT";
    for (int i = 0; i < 6; i++)
      void'(far.send(i % num_vc, 64));
    wait_cycles(40);
    applied = far.faults_applied;
    far.lose_fct = 1;
    wait_fault(applied, phase);
    recover_and_check(0, phase, 1 << ERR_INIT_RUN, 0);

    phase = "INIT received in RUN";
    void'(far.send(1, 64));
    wait_far_position(1, 20);
    far.force_init = 1;
    recover_and_check(1, phase, 1 << ERR_INIT_RUN, 0);

    phase = "first data cycle without VCS";
    far.force_init = 1;
    wait_cycles(20);
    wait_link_run(4000);
    wait_cycles(60);
    clear_err();
    reg_write(REG_RESTARTS, 0);
    applied = far.faults_applied;
    far.omit_vcs = 1;
    void'(far.send(2 % num_vc, 40));
    wait_fault(applied, phase);
    recover_and_check(2 % num_vc, phase, 1 << ERR_FRAMING, 0);

    phase = "63 cycles without valid";
    vc = 3 % num_vc;
    void'(far.send(vc, 64));
    wait_far_position(vc, 20);
    far.pause(63);
    recover_and_check(vc, phase, 0, 0);

    phase = "64 cycles without valid";
    void'(far.send(vc, 64));
    wait_far_position(vc, 20);
    far.pause(64);
    recover_and_check(vc, phase, 1 << ERR_TIMEOUT, 0);

    foreach (partly_lengths[i])
      partly_sent_case(0, partly_lengths[i], (i + 1) % num_vc);
    partly_sent_case(1, 0, 2);
    reserved_word_case();
    link_off_credit_case();

    vcs_during_init_case();
    short_handshake_case();
    stale_ready_fct_case();
    first_run_fct_case();

    phase = "receive overflow";
    ready_percent = 0;
    sink_ignore = 1;
    far.ignore_credit = 1;
    for (int i = 0; i < region / 9 + 6; i++)
      void'(far.send(0, 64));
    wait_far_idle(3000, phase);
    wait_cycles(100);
    expect_err(1 << ERR_OVERFLOW, err_mask(), phase);

    phase = "core reset after the overflow";
    core_reset_pulse(RESET_NS);
    wait_cycles(40);
    sink_ignore = 0;
    ready_percent = 100;
    monitor.restart_allowed = 1;
    link_on();
    for (int i = 0; i < 40; i++) begin
      void'(far.send($urandom_range(num_vc - 1), random_length(1, 70)));
      queue_packet($urandom_range(num_vc - 1), random_length(1, 70));
    end
    wait_drained(20000, phase);
    expect_err(0, 0, phase);
  endtask

  // CREDIT MODEL CASES
  // The far end breaks the handshake as the counterexamples of the credit model did.

  task automatic restart_counts(int restarts, bit [31:0] expected_err, string what);
    expect_reg(REG_RESTARTS, 32'hFFFF, restarts, $sformatf("RESTARTS after %s", what));
    expect_err(expected_err, 0, what);
    clear_err();
    reg_write(REG_RESTARTS, 0);
  endtask

  // The far end goes on sending data cycles that start with VCS for 10 cycles after our restart.
  task automatic vcs_during_init_case();
    int applied;
    int data_before;
    int restarts_before;
    phase = "VCS from the far end during INIT";
    wait_cycles(100);
    clear_err();
    reg_write(REG_RESTARTS, 0);
    void'(far.send(1, 240));
    wait_far_position(1, 24);
    applied = far.faults_applied;
    far.vcs_every_cycle = 1;
    far.fault_next(FAULT_CODE, 4);
    wait_fault(applied, phase);
    far.deaf_cycles = 10;
    data_before = far.data_cycles;
    restarts_before = far.restarts;
    repeat (200)
      if (far.restarts == restarts_before)
        @(posedge core_clk);
    far.vcs_every_cycle = 0;
    if (far.data_cycles - data_before < 10)
      fail($sformatf("the far end sent only %0d data cycles with VCS after our restart, not 10", far.data_cycles - data_before));
    wait_cycles(20);
    wait_link_run(4000);
    restart_counts(1, 1 << ERR_CODE, phase);
    recover_and_check(1, phase, 0, 0);
  endtask

  // Right after our first FCTs of a run the far end sends INIT and READY with no hold of its own.
  task automatic short_handshake_case();
    int fcts_before;
    int start;
    phase = "INIT and READY from the far end without a hold";
    wait_drained(8000, phase);
    clear_err();
    reg_write(REG_RESTARTS, 0);
    fcts_before = far.fcts_received;
    far.force_init = 1;
    start = cycle;
    while (far.fcts_received == fcts_before && cycle - start < 4000)
      @(posedge core_clk);
    if (far.fcts_received == fcts_before)
      fail("the port sent no FCT after the restart");
    far.expect_restart = 1;
    far.script_handshake(CODE_INIT, 1);
    far.script_handshake(CODE_READY, 24);
    for (int v = 0; v < num_vc; v++)
      queue_packet(v, 40 + v);
    wait_cycles(40);
    far.expect_restart = 0;
    wait_link_run(4000);
    note($sformatf("the port held INIT for %0d cycles", monitor.last_hold));
    if (monitor.last_hold < INIT_HOLD - 16)
      fail($sformatf("the port held INIT for %0d cycles, not %0d", monitor.last_hold, INIT_HOLD));
    wait_cycles(150);
    check_far_credit(1, phase);
    wait_drained(8000, phase);
    restart_counts(2, 1 << ERR_INIT_RUN, phase);
  endtask

  // A far end that entered RUN on our old READY sends READY and an FCT for VC 0 after our restart. It sees
  // our INIT only some cycles later, so that a port without the hold would have time to spend the credit.
  task automatic stale_ready_fct_case();
    int applied;
    phase = "stale READY and FCT after a restart";
    far.hold[0] = 1;
    far.force_init = 1;
    wait_cycles(20);
    wait_link_run(4000);
    wait_cycles(100);
    queue_packet(0, 40);
    queue_packet(0, 64);
    wait_cycles(200);
    if (monitor.granted[0] != 0 || monitor.spent[0] != 0)
      fail($sformatf("VC 0 had %0d words of credit and sent %0d before the case began", monitor.granted[0], monitor.spent[0]));
    clear_err();
    reg_write(REG_RESTARTS, 0);
    applied = far.faults_applied;
    far.fault_next(FAULT_CODE, 2);
    wait_fault(applied, phase);
    far.script_handshake(CODE_READY, 100);
    far.script_fct(0);
    far.script_fill(24);
    far.script_handshake(CODE_INIT, 2);
    wait_cycles(20);
    wait_link_run(4000);
    wait_cycles(300);
    if (monitor.spent[0] != 0 || tx_expect.pending(0) != 2)
      fail($sformatf("VC 0 sent %0d words on the stale FCT, and %0d of its 2 packets still wait", monitor.spent[0], tx_expect.pending(0)));
    far.hold[0] = 0;
    wait_drained(8000, phase);
    restart_counts(1, 1 << ERR_CODE, phase);
  endtask

  // The far end advertises one FCT per VC in its first RUN cycle and nothing more. It restarts
  // after our port, so that its hold ends later and its only READY cycle comes right before.
  task automatic first_run_fct_case();
    int funded;
    int applied;
    phase = "FCTs in the far end's first RUN cycle";
    for (int v = 0; v < num_vc; v++)
      far.hold[v] = 1;
    far.first_run_fcts = 1;
    applied = far.faults_applied;
    far.fault_next(FAULT_CODE, 6);
    wait_fault(applied, phase);
    wait_cycles(20);
    for (int v = 0; v < num_vc; v++) begin
      queue_packet(v, 64);
      queue_packet(v, 30);
    end
    wait_link_run(4000);
    wait_cycles(400);
    for (int v = 0; v < num_vc; v++) begin
      funded = v < 4 ? FCT_WORDS : 0;
      if (monitor.granted[v] != funded || monitor.spent[v] != funded)
        fail($sformatf("VC %0d sent %0d words against %0d advertised in the far end's first RUN cycle, not %0d",
                       v, monitor.spent[v], monitor.granted[v], funded));
    end
    if (far.ready_cycles != 1)
      fail($sformatf("the far end sent %0d READY cycles before its first RUN cycle, not 1", far.ready_cycles));
    for (int v = 0; v < num_vc; v++)
      far.hold[v] = 0;
    wait_drained(10000, phase);
    restart_counts(1, 1 << ERR_CODE, phase);
  endtask

  // RESETS
  task automatic check_reset_values(string what);
    expect_reg(REG_CTRL, 32'h3, 32'h0, $sformatf("CTRL after %s", what));
    expect_reg(REG_STATUS, 32'hF0F, 32'h004, $sformatf("STATUS after %s", what));
    expect_reg(REG_ERR, err_mask(), 0, $sformatf("ERR after %s", what));
    expect_reg(REG_RESTARTS, 32'hFFFF, 0, $sformatf("RESTARTS after %s", what));
    expect_reg(REG_TX_DROPPED, 32'hFFFF_FFFF, 0, $sformatf("TX_DROPPED after %s", what));
    expect_reg(REG_TX_FMT_ERR, 32'hFFFF_FFFF, 0, $sformatf("TX_FMT_ERR after %s", what));
    for (int v = 0; v < num_vc; v++) begin
      expect_reg(reg_tx_pkts(v), 32'hFFFF_FFFF, 0, $sformatf("TX_PKTS after %s", what));
      expect_reg(reg_rx_pkts(v), 32'hFFFF_FFFF, 0, $sformatf("RX_PKTS after %s", what));
    end
  endtask

  // An access that starts in the first apb_clk cycle after a reset ends must complete, with true data if no error.
  task automatic first_access(string what, bit must_serve);
    bit [31:0] value;
    bit slave_error;
    int waits;
    bit aborted;
    apb_access(0, REG_ID, 0, value, slave_error, waits, aborted);
    if (aborted)
      fail($sformatf("%s: the first access after the reset did not complete", what));
    else if (slave_error && must_serve)
      fail($sformatf("%s: the first access after the reset ended with apb_pslverr", what));
    else if (!slave_error && (value[31:16] != 16'h5346 || (models_ready && value[3:0] != num_vc)))
      fail($sformatf("%s: the first access after the reset read ID as 0x%08x", what, value));
  endtask

  task automatic random_inputs(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      lane_rx_data <= random_word();
      lane_rx_kflag <= 8'($urandom());
      lane_rx_valid <= 4'($urandom());
      lane_rx_code_err <= 4'($urandom());
      lane_tx_ready <= 4'($urandom());
      s_axis_tdata <= random_word();
      s_axis_tkeep <= 8'($urandom());
      s_axis_tlast <= 1'($urandom());
      s_axis_tdest <= 3'($urandom());
      s_axis_tvalid <= 1'($urandom());
      m_axis_tready <= 1'($urandom());
    end
    s_axis_tvalid <= 0;
    lane_rx_valid <= 0;
  endtask

  task automatic traffic_burst(int packets);
    for (int i = 0; i < packets; i++)
      queue_packet($urandom_range(num_vc - 1), random_length(1, 70), $urandom_range(9) == 0);
  endtask

  task automatic wait_delivered(int count, int limit);
    int target = delivered_packets + count;
    int start = cycle;
    while (delivered_packets < target && cycle - start < limit)
      @(posedge core_clk);
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit slave_error;
    int waits;
    bit aborted;
    int transfer_waits;
    real asserted;
    real completed;
    lane_mode = LANES_LOOPBACK;
    ready_percent = 100;

    phase = "both resets from a random start";
    num_vc = 8;
    fork
      random_inputs(18);
    join_none
    #(RESET_NS + 0.37);
    core_rst_n = 1;
    apb_rst_n = 1;
    first_access(phase, 0);
    wait_cycles(30);
    read_identity();
    build_models();
    check_reset_values(phase);

    phase = "traffic";
    link_on();
    traffic_burst(150);
    wait_drained(20000, phase);

    phase = "core reset in traffic";
    traffic_burst(200);
    wait_delivered(40, 4000);
    fork
      begin
        #($urandom_range(700) / 100.0);
        core_rst_n = 0;
        forget_core_side();
        queue_packet(2, 30);
        #(400.0);
        core_rst_n = 1;
      end
      begin
        #(65.0);
        apb_access(0, REG_ID, 0, value, slave_error, waits, aborted);
        if (aborted || !slave_error || value != 0)
          fail($sformatf("an APB read during the core reset gave apb_pslverr %0d and 0x%08x", slave_error, value));
        if (waits < 2)
          fail($sformatf("an APB read during the core reset took %0d wait states, not at least 2", waits));
        apb_access(1, REG_CTRL, 32'h1, value, slave_error, waits, aborted);
        if (aborted || !slave_error)
          fail($sformatf("an APB write during the core reset gave apb_pslverr %0d", slave_error));
        if (waits < 2)
          fail($sformatf("an APB write during the core reset took %0d wait states, not at least 2", waits));
      end
    join
    first_access(phase, 0);
    wait_cycles(30);
    check_reset_values(phase);
    link_on();
    traffic_burst(60);
    wait_drained(20000, phase);

    phase = "APB reset in traffic";
    traffic_burst(200);
    wait_delivered(40, 4000);
    fork
      apb_reset_pulse(RESET_NS);
      begin
        #(25.0);
        @(posedge apb_clk);
        apb_psel <= 1;
        apb_penable <= 0;
        apb_pwrite <= 0;
        apb_paddr <= REG_ID;
        @(posedge apb_clk);
        apb_penable <= 1;
        while (!apb_rst_n)
          @(posedge apb_clk);
        apb_psel <= 0;
        apb_penable <= 0;
      end
    join
    first_access(phase, 1);
    expect_reg(REG_CTRL, 32'h1, 32'h1, "CTRL keeps LINK_ON through the APB reset");
    wait_drained(20000, phase);

    phase = "both resets in traffic";
    traffic_burst(200);
    wait_delivered(40, 4000);
    #($urandom_range(900) / 100.0);
    core_rst_n = 0;
    apb_rst_n = 0;
    forget_core_side();
    #(RESET_NS);
    core_rst_n = 1;
    apb_rst_n = 1;
    first_access(phase, 0);
    wait_cycles(30);
    check_reset_values(phase);

    phase = "reset sweep";
    apb_access(0, REG_ID, 0, value, slave_error, transfer_waits, aborted);
    for (int offset = 0; offset <= transfer_waits + 4; offset++) begin
      bit write = offset % 2;
      phase = $sformatf("core reset in cycle %0d of a transfer", offset);
      fork
        begin
          apb_access(write, write ? REG_CTRL : REG_ID, 32'h1, value, slave_error, waits, aborted);
          completed = $realtime;
        end
        begin
          @(posedge apb_clk);
          repeat (offset) @(posedge apb_clk);
          #($urandom_range(1900) / 100.0);
          asserted = $realtime;
          core_reset_pulse(RESET_NS);
        end
      join
      if (aborted)
        fail("the transfer did not complete");
      else if (waits < 2)
        fail($sformatf("the transfer took %0d wait states, not at least 2", waits));
      else if (asserted < completed && completed - asserted > 3 * apb_period && !slave_error)
        fail($sformatf("a transfer in flight %0.1f ns after the core reset was asserted completed without apb_pslverr", completed - asserted));
      else if (!slave_error && !write && value[31:16] != 16'h5346)
        fail($sformatf("a read around the core reset returned 0x%08x without apb_pslverr", value));
      else if (slave_error && value != 0)
        fail($sformatf("a transfer with apb_pslverr read 0x%08x, not zero", value));
      first_access(phase, 0);
      #(4 * apb_period);
      wait_cycles(4);
      expect_reg(REG_CTRL, 32'h3, 32'h0, "CTRL after a core reset in a transfer");
    end
    for (int offset = 0; offset <= transfer_waits + 4; offset++) begin
      bit write = offset % 2;
      phase = $sformatf("APB reset in cycle %0d of a transfer", offset);
      fork
        apb_access(write, write ? REG_RESTARTS : REG_ID, 32'h0, value, slave_error, waits, aborted);
        begin
          @(posedge apb_clk);
          repeat (offset) @(posedge apb_clk);
          #($urandom_range(1900) / 100.0);
          apb_reset_pulse(RESET_NS);
        end
      join
      if (!aborted && !write && (slave_error || value[31:16] != 16'h5346))
        fail($sformatf("a read completed before the APB reset gave apb_pslverr %0d and 0x%08x", slave_error, value));
      if (apb_psel) begin
        apb_psel <= 0;
        apb_penable <= 0;
      end
      first_access(phase, 1);
      expect_reg(REG_ID, 32'hFFFF_000F, {16'h5346, 12'h0, 4'(num_vc)}, "ID after an APB reset in a transfer");
    end

    phase = "both resets at the minimum length";
    #($urandom_range(1900) / 100.0);
    core_rst_n = 0;
    apb_rst_n = 0;
    forget_core_side();
    #(RESET_NS);
    apb_rst_n = 1;
    core_rst_n = 1;
    first_access(phase, 0);
    wait_cycles(30);
    check_reset_values(phase);

    phase = "traffic after the resets";
    link_on();
    traffic_burst(150);
    wait_drained(20000, phase);
    expect_err(0, 0, phase);
  endtask

  // LINK-OFF
  task automatic wait_signal(input bit request, input bit level, input int limit, input string what);
    int start = cycle;
    while ((request ? link_pwr_req : link_iso) !== level) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s did not happen in %0d cycles", what, limit));
        break;
      end
    end
  endtask

  task automatic check_power_up(string what);
    int delay = iso_fall_cycle - power_rise_cycle;
    if (delay < 20 || delay > 45)
      fail($sformatf("%s: the clamps opened %0d cycles after power good, not 20 to 45", what, delay));
  endtask

  task automatic test_linkoff();
    int start;
    start_run(LANES_LOOPBACK);
    ready_percent = 100;
    monitor.restart_allowed = 1;

    phase = "power-up";
    power_rise_delay = 40;
    link_on();
    check_power_up(phase);
    expect_reg(REG_STATUS, 32'hFF, 32'h9B, "STATUS with the link on (sequencer ON)");

    phase = "link off in traffic";
    ready_percent = 70;
    source_gap_percent = 10;
    traffic_burst(300);
    wait_delivered(60, 5000);
    reg_write(REG_CTRL, 32'h0);
    wait_signal(0, 1, 300, "link_iso rising after LINK_ON 0");
    wait_signal(1, 0, 300, "link_pwr_req falling after LINK_ON 0");
    if (request_fall_cycle - iso_rise_cycle < 4)
      fail($sformatf("link_pwr_req fell %0d cycles after the clamps closed, not at least 4", request_fall_cycle - iso_rise_cycle));
    wait_cycles(300);
    expect_reg(REG_STATUS, 32'hFF, 32'h04, "STATUS with the link off (sequencer OFF)");

    phase = "late power good";
    power_rise_delay = 500;
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(300);
    if (!link_iso)
      fail("link_iso fell before power good");
    expect_reg(REG_STATUS, 32'hFF, 32'h2C, "STATUS waiting for power good (sequencer POWER_UP)");
    wait_link_run(4000);
    check_power_up(phase);
    wait_drained(40000, phase);
    begin
      int cut = 0;
      int dropped = 0;
      for (int v = 0; v < MAX_VC; v++) begin
        cut += rx_expect.truncated[v];
        dropped += rx_expect.dropped[v];
      end
      note($sformatf("across link-off: %0d packets cut on the link, %0d lost in the pipeline, %0d delivered cut, %0d dropped",
                     tx_expect.aborted, tx_expect.lost, cut, dropped));
    end

    phase = "power good drops while on";
    ready_percent = 100;
    source_gap_percent = 0;
    power_rise_delay = 40;
    traffic_burst(300);
    wait_delivered(60, 5000);
    power_force_low = 1;
    start = cycle;
    wait_signal(0, 1, 20, "link_iso rising after power good fell");
    if (cycle - start > 6)
      fail($sformatf("the clamps closed %0d cycles after power good fell", cycle - start));
    wait_signal(1, 0, 300, "link_pwr_req falling after power good fell");
    expect_reg(REG_CTRL, 32'h1, 32'h1, "LINK_ON stays 1 when power good falls");
    wait_cycles(150);
    power_force_low = 0;
    wait_signal(1, 1, 1000, "link_pwr_req rising again after power good fell");
    wait_link_run(4000);
    check_power_up(phase);
    wait_drained(40000, phase);

    phase = "power good glitch in the link reset";
    link_off();
    power_rise_delay = 30;
    reg_write(REG_CTRL, 32'h1);
    start = cycle;
    while (!power_state && cycle - start < 2000)
      @(posedge core_clk);
    wait_cycles(10);
    power_force_low = 1;
    wait_cycles(40);
    if (!link_iso)
      fail("the clamps opened although power good fell in the link reset");
    power_force_low = 0;
    wait_link_run(4000);
    check_power_up(phase);
    traffic_burst(60);
    wait_drained(20000, phase);

    // Power good falls in the link reset, in the wait after it, and just after the clamps open.
    for (int delay = 14; delay <= 24; delay++) begin
      int risen;
      int dropped;
      bit opened;
      phase = $sformatf("power good falls %0d cycles into the power-up", delay);
      link_off();
      power_rise_delay = 30;
      reg_write(REG_CTRL, 32'h1);
      start = cycle;
      while (!power_state && cycle - start < 2000)
        @(posedge core_clk);
      risen = cycle;
      wait_cycles(delay);
      power_force_low = 1;
      dropped = cycle;
      opened = iso_fall_cycle > risen;
      wait_cycles(40);
      if (!link_iso)
        fail("the clamps are open 40 cycles after power good fell");
      // Power good is seen through two synchronizer stages, so the clamps may still open a few cycles after it fell.
      if (!opened && iso_fall_cycle > dropped + 5)
        fail($sformatf("the clamps opened %0d cycles after power good fell in the power-up", iso_fall_cycle - dropped));
      if (request_fall_cycle < dropped || request_fall_cycle - dropped > 20 || !link_pwr_req)
        fail("link_pwr_req did not fall and rise again after power good fell");
      power_force_low = 0;
      wait_signal(0, 0, 1000, "link_iso falling after power good returned");
      wait_cycles(2);
      check_power_up(phase);
    end
    wait_link_run(4000);
    traffic_burst(60);
    wait_drained(20000, "traffic after the power good drops");

    phase = "LINK_ON 1 then 0 in the power-up";
    link_off();
    power_rise_delay = 200;
    reg_write(REG_CTRL, 32'h1);
    wait_signal(1, 1, 100, "link_pwr_req rising after LINK_ON 1");
    reg_write(REG_CTRL, 32'h0);
    wait_signal(1, 0, 8, "link_pwr_req falling at once after LINK_ON 0 in the power-up");
    wait_cycles(1500);
    expect_reg(REG_STATUS, 32'h0F, 32'h04, "STATUS after LINK_ON 1 then 0");
    if (!link_iso || link_pwr_req)
      fail("the link is not off after LINK_ON 1 then 0");

    phase = "LINK_ON 0 then 1 in the power-down";
    power_rise_delay = 40;
    link_on();
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(1500);
    wait_link_run(4000);

    phase = "traffic at the end";
    traffic_burst(150);
    wait_drained(20000, phase);
    expect_err(0, (1 << ERR_TIMEOUT) | (1 << ERR_INIT_RUN) | (1 << ERR_FRAMING), phase);
  endtask

  // MEMORY TEST
  int tready_high = 0;
  int tvalid_high = 0;
  int request_high = 0;
  int tready_rise_cycle = -1000;
  bit tready_seen = 0;

  always @(posedge core_clk) begin
    tready_high += s_axis_tready;
    tvalid_high += m_axis_tvalid;
    request_high += link_pwr_req;
    if (s_axis_tready && !tready_seen)
      tready_rise_cycle = cycle;
    tready_seen = s_axis_tready;
  end

  task automatic run_mbist(string what, bit link_on_during, bit offer);
    bit [31:0] status;
    int started;
    int last_busy = -1;
    int finished = -1;
    bit seen_busy = 0;
    int tready_start;
    int tvalid_start;
    int request_start;
    phase = what;
    reg_write(REG_CTRL, link_on_during ? 32'h3 : 32'h2);
    started = cycle;
    tready_start = tready_high;
    tvalid_start = tvalid_high;
    request_start = request_high;
    if (offer)
      queue_packet(0, 40);
    forever begin
      int tready_now = tready_high;
      int tvalid_now = tvalid_high;
      int request_now = request_high;
      int asked = cycle;
      reg_read(REG_STATUS, status);
      if (status[8]) begin
        seen_busy = 1;
        last_busy = asked;
        if (tready_now != tready_start)
          fail("s_axis_tready was high while MBIST ran");
        if (tvalid_now != tvalid_start)
          fail("m_axis_tvalid was high while MBIST ran");
        if (link_on_during && request_now != request_start)
          fail("LINK_ON was obeyed while MBIST ran");
        tready_start = tready_now;
        tvalid_start = tvalid_now;
        request_start = request_now;
      end else if (status[9]) begin
        finished = cycle;
        break;
      end else if (status[11]) begin
        fail("MBIST was refused from a quiet port");
        break;
      end else if (seen_busy) begin
        fail($sformatf("STATUS reads 0x%08x after the start, neither busy nor done", status));
        break;
      end
      if (cycle - started > 10000) begin
        fail($sformatf("MBIST not done after 10000 cycles (STATUS 0x%08x)", status));
        break;
      end
    end
    if (!seen_busy)
      fail("MBIST busy was never seen");
    if (finished > 0) begin
      note($sformatf("MBIST took %0d to %0d cycles", last_busy - started, finished - started));
      if (finished - started > 5000 || last_busy - started < 2000)
        fail($sformatf("MBIST took %0d to %0d cycles, not about 2,580", last_busy - started, finished - started));
      if (status[10] != 1 || status[11] != 0)
        fail($sformatf("MBIST ended with STATUS 0x%08x, not pass", status));
    end
    expect_reg(REG_MBIST_FAIL, 32'hFFF, 0, "MBIST_FAIL");
    expect_reg(REG_CTRL, 32'h2, 32'h0, "MBIST_START reads 0");

    // The test ends when it lets s_axis go, and LINK_ON may act only from then on.
    if (link_on_during) begin
      wait_signal(1, 1, 200, "link_pwr_req rising after MBIST");
      if (request_rise_cycle < tready_rise_cycle)
        fail($sformatf("link_pwr_req rose %0d cycles before MBIST released s_axis_tready", tready_rise_cycle - request_rise_cycle));
    end
  endtask

  // A beat offered in each cycle around the start is either kept and sent, or waits for the end of the test.
  task automatic start_sweep();
    bit [31:0] status;
    int refused = 0;
    int ran = 0;
    int start;
    for (int delay = 0; delay < 24; delay++) begin
      phase = $sformatf("s_axis beat %0d cycles into the MBIST_START write", delay);
      fork
        reg_write(REG_CTRL, 32'h2);
        begin
          wait_cycles(delay);
          queue_packet(delay % num_vc, 8);
        end
      join
      start = cycle;
      forever begin
        reg_read(REG_STATUS, status);
        if (!status[8] && (status[9] || status[11]))
          break;
        if (cycle - start > 3000) begin
          fail($sformatf("MBIST neither done nor refused (STATUS 0x%08x)", status));
          break;
        end
      end
      if (status[9] && !status[10])
        fail($sformatf("MBIST ended with STATUS 0x%08x, not pass", status));
      if (status[11])
        refused++;
      else
        ran++;
      link_on();
      wait_drained(10000, phase);
      link_off();
    end
    note($sformatf("MBIST ran %0d times and was refused %0d times", ran, refused));
  endtask

  // One STATUS read a given number of APB cycles after a start. The clocks line up again every 3 APB
  // cycles (60 ns), so the write begins at one of three phases of apb_clk against core_clk.
  task automatic read_near_end(int phase_class, int edges, output bit [31:0] status);
    bit [31:0] value;
    int start;
    while (apb_edges % 3 != phase_class)
      @(posedge apb_clk);
    reg_write(REG_CTRL, 32'h2);
    repeat (edges) @(posedge apb_clk);
    reg_read(REG_STATUS, status);
    if (status[11] || status[8] == status[9])
      fail($sformatf("STATUS reads 0x%08x %0d APB cycles after the start, not busy or done alone", status, edges));
    start = cycle;
    value = status;
    while (!value[9] && cycle - start < 3000)
      reg_read(REG_STATUS, value);
  endtask

  // Reads close in on the end of the test from each phase, so that the last busy read of some phase
  // falls in the cycle before done is set. Busy must stay high until done is set.
  task automatic status_at_end();
    bit [31:0] status;
    int begun;
    int busy_edges = 0;
    int done_edges = 0;
    phase = "STATUS in the last cycles of MBIST";
    reg_write(REG_CTRL, 32'h2);
    begun = apb_edges;
    forever begin
      int asked = apb_edges - begun;
      reg_read(REG_STATUS, status);
      if (!status[8]) begin
        done_edges = asked;
        break;
      end
      busy_edges = asked;
      if (asked > 3000) begin
        fail("MBIST still busy after 3000 APB cycles");
        break;
      end
    end
    for (int phase_class = 0; phase_class < 3; phase_class++) begin
      int low = busy_edges;
      int high = done_edges;
      while (high - low > 1) begin
        int middle = (low + high) / 2;
        read_near_end(phase_class, middle, status);
        if (status[8])
          low = middle;
        else
          high = middle;
      end
    end
  endtask

  task automatic refused_mbist(string what);
    bit [31:0] status;
    phase = what;
    reg_write(REG_CTRL, 32'h2 | (link_pwr_req ? 32'h1 : 32'h0));
    wait_cycles(10);
    reg_read(REG_STATUS, status);
    if (!status[11] || status[8])
      fail($sformatf("%s: STATUS reads 0x%08x, not refused", what, status));
  endtask

  task automatic test_mbist();
    int start;
    start_run(LANES_LOOPBACK);
    ready_percent = 100;

    run_mbist("MBIST after reset", 1, 1);
    wait_link_run(4000);
    traffic_burst(200);
    wait_drained(30000, "traffic after MBIST");

    traffic_burst(200);
    wait_delivered(30, 4000);
    refused_mbist("MBIST in traffic");
    wait_drained(30000, "traffic after a refused MBIST");

    link_off();
    run_mbist("MBIST with the link off", 0, 0);
    expect_reg(REG_STATUS, 32'h800, 32'h0, "a new start clears refused");

    queue_packet(1, 30);
    wait_cycles(50);
    refused_mbist("MBIST with a packet in the transmit buffer");
    link_on();
    wait_drained(10000, phase);
    link_off();
    run_mbist("MBIST after the transmit buffer drained", 0, 0);

    phase = "MBIST with an open packet";
    queue_beat(random_word(), 8'hFF, 0, 2, 0);
    queue_beat(random_word(), 8'hFF, 0, 2, 0);
    wait_cycles(50);
    refused_mbist(phase);
    queue_beat(random_word(), 8'h0F, 1, 2, 0);
    link_on();
    wait_drained(10000, phase);
    link_off();
    run_mbist("MBIST after the open packet", 0, 0);

    start_sweep();
    status_at_end();

    phase = "MBIST with data in the receive buffer";
    link_on();
    ready_percent = 0;
    traffic_burst(6);
    start = cycle;
    while (tx_expect.pending_all() > 0 && cycle - start < 5000)
      @(posedge core_clk);
    wait_cycles(50);
    link_off();
    refused_mbist(phase);
    ready_percent = 100;
    wait_drained(10000, phase);
    run_mbist("MBIST after the receive buffer drained", 1, 1);
    wait_link_run(4000);

    phase = "traffic after the last MBIST";
    traffic_burst(200);
    wait_drained(30000, phase);
  endtask

  // REGISTERS
  task automatic loop_error(int kind, int position, int expected_bit, string what);
    int applied = loop_faults_applied;
    int start = cycle;
    bit [31:0] value;
    phase = what;
    reg_write(REG_RESTARTS, 0);
    clear_err();
    if (kind == FAULT_NONE)
      loop_stall = position;
    else begin
      loop_fault_position = position;
      loop_fault = kind;
      while (loop_faults_applied == applied && cycle - start < 1000)
        @(posedge core_clk);
    end
    if (kind == FAULT_NONE && position >= 64)
      monitor.receive_cut_exact();
    wait_cycles(position + 40);
    wait_link_run(4000);
    expect_err(expected_bit < 0 ? 0 : 1 << expected_bit, 0, what);
    if (expected_bit >= 0) begin
      reg_write(REG_ERR, 0);
      expect_err(1 << expected_bit, 0, $sformatf("%s, ERR after a write of zero", what));
      reg_write(REG_ERR, ~(32'h1 << expected_bit));
      expect_err(1 << expected_bit, 0, $sformatf("%s, ERR after a write of ones to the other bits", what));
      reg_write(REG_ERR, 1 << expected_bit);
      expect_err(0, 0, $sformatf("%s, ERR after a write of one to its bit", what));
    end
  endtask

  task automatic read_registers(input bit [11:0] addresses[$], output bit [31:0] values[$]);
    bit [31:0] value;
    values.delete();
    foreach (addresses[i]) begin
      reg_read(addresses[i], value);
      values.push_back(value);
    end
  endtask

  task automatic compare_registers(input bit [11:0] addresses[$], input bit [31:0] expected[$], input string what);
    bit [31:0] values[$];
    read_registers(addresses, values);
    foreach (addresses[i])
      if (values[i] != expected[i])
        fail($sformatf("%s: register 0x%03x reads 0x%08x, not 0x%08x", what, addresses[i], values[i], expected[i]));
  endtask

  // Every clear-on-write register and ERR hold a value; writes elsewhere must leave them as they are.
  task automatic isolation_checks(input bit [11:0] unmapped[$]);
    bit [11:0] addresses[$];
    bit [31:0] values[$];
    bit [31:0] slave_value;
    bit slave_error;
    int waits;
    bit aborted;
    addresses = '{REG_CTRL, REG_ERR, REG_RESTARTS, REG_TX_DROPPED, REG_TX_FMT_ERR, REG_MBIST_FAIL};
    for (int v = 0; v < num_vc; v++) begin
      addresses.push_back(reg_tx_pkts(v));
      addresses.push_back(reg_rx_pkts(v));
      addresses.push_back(reg_rx_err(v));
    end
    read_registers(addresses, values);
    if (values[1] == 0 || values[2] == 0 || values[4] == 0 || values[6] == 0 || values[7] == 0 || values[8] == 0)
      fail($sformatf("the registers for the write checks hold zeros: ERR 0x%0x, RESTARTS %0d, TX_FMT_ERR %0d, counters %0d %0d %0d",
                     values[1], values[2], values[4], values[6], values[7], values[8]));
    foreach (unmapped[i])
      apb_access(1, unmapped[i], 32'hFFFF_FFFF, slave_value, slave_error, waits, aborted);
    compare_registers(addresses, values, "after writes to unmapped addresses");
    reg_write(REG_CTRL, values[0]);
    reg_write(REG_ERR, 32'h0);
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_MBIST_FAIL, 32'hFFFF_FFFF);
    compare_registers(addresses, values, "after writes to CTRL, ERR and the read-only registers");

    // Counters first and RESTARTS last, so that every clear meets nonzero neighbours.
    for (int i = addresses.size() - 1; i >= 2; i--) begin
      if (addresses[i] == REG_MBIST_FAIL)
        continue;
      reg_write(addresses[i], 32'h1);
      values[i] = 0;
      compare_registers(addresses, values, $sformatf("after a write to 0x%03x", addresses[i]));
    end
    reg_write(REG_ERR, 32'hFFFF_FFFF);
    values[1] = 0;
    compare_registers(addresses, values, "after clearing ERR");
  endtask

  task automatic test_regs();
    bit [31:0] value;
    bit slave_error;
    int waits;
    bit aborted;
    bit [11:0] unmapped[$];
    start_run(LANES_LOOPBACK);
    ready_percent = 100;

    phase = "reset values";
    check_reset_values(phase);
    expect_reg(REG_MBIST_FAIL, 32'hFFF, 0, "MBIST_FAIL at reset");
    for (int v = 0; v < num_vc; v++)
      expect_reg(reg_rx_err(v), 32'hFFFF_FFFF, 0, "RX_ERR at reset");

    phase = "unmapped addresses";
    unmapped = '{12'h020, 12'h024, 12'h040, 12'h0FC, 12'h10C, 12'h11C, 12'h200, 12'h400, 12'h800, 12'hFFC,
                 12'h001, 12'h002, 12'h006, 12'h105};
    unmapped.push_back(reg_tx_pkts(num_vc));
    unmapped.push_back(reg_rx_pkts(num_vc));
    unmapped.push_back(12'h100 + 12'(16 * num_vc) + 12'h8);
    foreach (unmapped[i]) begin
      apb_access(0, unmapped[i], 0, value, slave_error, waits, aborted);
      if (aborted || !slave_error || value != 0)
        fail($sformatf("a read of unmapped 0x%03x gave apb_pslverr %0d and 0x%08x", unmapped[i], slave_error, value));
      if (waits < 2)
        fail($sformatf("a read of unmapped 0x%03x took %0d wait states, not at least 2", unmapped[i], waits));
      apb_access(1, unmapped[i], 32'hFFFF_FFFF, value, slave_error, waits, aborted);
      if (aborted || !slave_error)
        fail($sformatf("a write to unmapped 0x%03x gave apb_pslverr %0d", unmapped[i], slave_error));
    end
    check_reset_values("writes to unmapped addresses");

    phase = "read-only registers";
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_MBIST_FAIL, 32'hFFFF_FFFF);
    expect_reg(REG_ID, 32'hFFFF_FF0F, {16'h5346, 8'h01, 4'h0, 4'(num_vc)}, "ID after a write");
    expect_reg(REG_MBIST_FAIL, 32'hFFF, 0, "MBIST_FAIL after a write");
    check_reset_values("writes to read-only registers");

    phase = "test_mode";
    test_mode = 1;
    wait_cycles(6);
    if (link_iso)
      fail("link_iso is high with test_mode high");
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(20);
    if (link_pwr_req)
      fail("the power sequencer stepped with test_mode high");
    reg_write(REG_CTRL, 32'h0);
    test_mode = 0;
    wait_cycles(6);
    if (!link_iso)
      fail("link_iso is low after test_mode fell with the link off");
    expect_reg(REG_STATUS, 32'hFF, 32'h04, "STATUS after test_mode");

    phase = "CTRL";
    reg_write(REG_CTRL, 32'h1);
    expect_reg(REG_CTRL, 32'h3, 32'h1, "CTRL after LINK_ON");
    wait_link_run(4000);
    clear_err();
    reg_write(REG_RESTARTS, 0);

    phase = "packet counters";
    for (int v = 0; v < num_vc; v++)
      for (int i = 0; i <= v; i++)
        queue_packet(v, 10 + 7 * i, i == 1);
    wait_drained(20000, phase);
    for (int v = 0; v < num_vc; v++) begin
      expect_reg(reg_tx_pkts(v), 32'hFFFF_FFFF, v + 1, $sformatf("TX_PKTS[%0d]", v));
      expect_reg(reg_rx_pkts(v), 32'hFFFF_FFFF, v + 1, $sformatf("RX_PKTS[%0d]", v));
      expect_reg(reg_rx_err(v), 32'hFFFF_FFFF, v >= 1, $sformatf("RX_ERR[%0d]", v));
    end
    reg_write(reg_tx_pkts(2), 32'h1234);
    reg_write(reg_rx_pkts(3 % num_vc), 32'h0);
    reg_write(reg_rx_err(1), 32'hFFFF_FFFF);
    expect_reg(reg_tx_pkts(2), 32'hFFFF_FFFF, 0, "TX_PKTS[2] after a write");
    expect_reg(reg_rx_pkts(2), 32'hFFFF_FFFF, 3, "RX_PKTS[2] after a write to TX_PKTS[2]");
    expect_reg(reg_rx_pkts(3 % num_vc), 32'hFFFF_FFFF, 0, "RX_PKTS[3] after a write");
    expect_reg(reg_tx_pkts(3 % num_vc), 32'hFFFF_FFFF, 3 % num_vc + 1, "TX_PKTS[3] after a write to RX_PKTS[3]");
    expect_reg(reg_rx_err(1), 32'hFFFF_FFFF, 0, "RX_ERR[1] after a write");
    expect_reg(reg_rx_err(2), 32'hFFFF_FFFF, 1, "RX_ERR[2] after a write to RX_ERR[1]");
    clear_counters();

    phase = "transmit format errors";
    queue_beat(random_word(), 8'h0F, 0, 1, 0);
    queue_beat(random_word(), 8'h01, 1, 1, 0);
    queue_beat(random_word(), 8'hFF, 0, 2, 0);
    queue_beat(random_word(), 8'h01, 1, 3, 0);
    if (num_vc < 8)
      queue_beat(random_word(), 8'h01, 1, num_vc, 0);
    queue_packet(1, 10);
    wait_drained(8000, phase);
    expect_err((1 << ERR_TKEEP) | (1 << ERR_TDEST) | (num_vc < 8 ? 1 << ERR_RANGE : 0), 0, phase);
    expect_reg(REG_TX_FMT_ERR, 32'hFFFF_FFFF, 2, "TX_FMT_ERR");
    expect_reg(REG_TX_DROPPED, 32'hFFFF_FFFF, num_vc < 8, "TX_DROPPED");
    reg_write(REG_ERR, 1 << ERR_TKEEP);
    expect_err((1 << ERR_TDEST) | (num_vc < 8 ? 1 << ERR_RANGE : 0), 0, "ERR after clearing the TKEEP bit");
    reg_write(REG_ERR, 0);
    expect_err((1 << ERR_TDEST) | (num_vc < 8 ? 1 << ERR_RANGE : 0), 0, "ERR after a write of zero");
    reg_write(REG_TX_FMT_ERR, 32'h5);
    reg_write(REG_TX_DROPPED, 32'h0);
    expect_reg(REG_TX_FMT_ERR, 32'hFFFF_FFFF, 0, "TX_FMT_ERR after a write");
    expect_reg(REG_TX_DROPPED, 32'hFFFF_FFFF, 0, "TX_DROPPED after a write");
    clear_err();

    phase = "link errors";
    monitor.restart_allowed = 1;
    loop_error(FAULT_CODE, 3, ERR_CODE, "code error");
    expect_reg(REG_RESTARTS, 32'hFFFF, 1, "RESTARTS after a code error");
    loop_error(FAULT_ALIGN, 2, ERR_ALIGN, "lane alignment error");
    expect_reg(REG_RESTARTS, 32'hFFFF, 1, "RESTARTS after a lane alignment error");
    loop_error(FAULT_UNKNOWN_K, 5, ERR_FRAMING, "unknown K code");
    expect_reg(REG_RESTARTS, 32'hFFFF, 1, "RESTARTS after a framing error");
    loop_error(FAULT_INIT, 0, ERR_INIT_RUN, "INIT in RUN");
    expect_reg(REG_RESTARTS, 32'hFFFF, 1, "RESTARTS after INIT in RUN");
    loop_error(FAULT_NONE, 63, -1, "63 cycles without valid");
    expect_reg(REG_RESTARTS, 32'hFFFF, 0, "RESTARTS after 63 cycles without valid");
    loop_error(FAULT_NONE, 70, ERR_TIMEOUT, "70 cycles without valid");
    expect_reg(REG_RESTARTS, 32'hFFFF, 1, "RESTARTS after a valid time-out");
    reg_write(REG_RESTARTS, 32'hABCD);
    expect_reg(REG_RESTARTS, 32'hFFFF, 0, "RESTARTS after a write");

    phase = "RW1C of two link bits";
    begin
      int applied = loop_faults_applied;
      loop_fault_position = 1;
      loop_fault = FAULT_CODE;
      wait_cycles(60);
      wait_link_run(4000);
      wait_cycles(100);
      loop_fault_position = 0;
      loop_fault = FAULT_ALIGN;
      wait_cycles(60);
      wait_link_run(4000);
      if (loop_faults_applied != applied + 2)
        fail("the two link faults were not both sent");
    end
    expect_err((1 << ERR_CODE) | (1 << ERR_ALIGN), 0, "two link errors");
    reg_write(REG_ERR, 1 << ERR_CODE);
    expect_err(1 << ERR_ALIGN, 0, "ERR after clearing the code bit");
    reg_write(REG_ERR, 1 << ERR_ALIGN);
    expect_err(0, 0, "ERR after clearing the alignment bit");

    phase = "writes leave other registers alone";
    for (int v = 0; v < num_vc; v++) begin
      queue_packet(v, 20 + v);
      queue_packet(v, 9, 1);
    end
    queue_beat(random_word(), 8'h0F, 0, 1, 0);
    queue_beat(random_word(), 8'h01, 1, 1, 0);
    if (num_vc < 8)
      queue_beat(random_word(), 8'h01, 1, num_vc, 0);
    wait_drained(8000, phase);
    loop_fault_position = 2;
    loop_fault = FAULT_CODE;
    wait_cycles(60);
    wait_link_run(4000);
    isolation_checks(unmapped);

    phase = "traffic after the errors";
    traffic_burst(100);
    wait_drained(20000, phase);
    expect_reg(REG_CTRL, 32'h3, 32'h1, "CTRL at the end");
  endtask

  // FCT WAITS
  // From a quiet moment, when every request has been placed and the far end's credit equals the port's
  // outstanding count.
  task automatic watch_fcts();
    wait_cycles(60);
    fct_watch = new(num_vc, FCT_WAIT_BOUND);
    far.fct_watch = fct_watch;
    fct_watch.start(far.credit);
    fct_watch.strict = 1;
  endtask

  // PEAK WORKLOAD
  // Minimum-length packets both ways at line rate, a new VC in every cycle, m_axis always ready. The
  // far end ends its cycle at the end marker, so that it too changes VC in every cycle.
  bit peak_feeding = 0;

  task automatic feed_peak();
    int vc = 0;
    while (peak_feeding) begin
      @(posedge core_clk);
      while (beat_queue.size() < 8) begin
        queue_packet(vc, 1);
        vc = (vc + 1) % num_vc;
      end
      for (int v = 0; v < num_vc; v++)
        while (far.queue[v].size() < 4)
          void'(far.send(v, 1));
    end
  endtask

  task automatic test_peak();
    int window = 2667;                   // 20 us
    int sent_before;
    int received_before;
    int delivered_before;
    int taken_before;
    int sent;
    int received;
    int delivered;
    int taken;
    start_run(LANES_FAR_END);
    ready_percent = 100;
    far.power_on();
    far.after_marker = 0;
    monitor.restart_allowed = 1;

    phase = "link-up";
    link_on();
    wait_cycles(150);
    check_far_credit(1, "after the handshake");
    monitor.restart_allowed = 0;
    reg_write(REG_RESTARTS, 0);
    clear_err();
    clear_counters();
    watch_fcts();

    phase = "peak traffic";
    peak_feeding = 1;
    fork
      feed_peak();
    join_none
    wait_cycles(400);
    sent_before = monitor.completed_count;
    received_before = far.packets_sent;
    delivered_before = delivered_packets;
    taken_before = packer.packets;
    $display("FIGURE peak_start_ns %0d", $rtoi($realtime));
    wait_cycles(window);
    $display("FIGURE peak_end_ns %0d", $rtoi($realtime));
    sent = monitor.completed_count - sent_before;
    received = far.packets_sent - received_before;
    delivered = delivered_packets - delivered_before;
    taken = packer.packets - taken_before;
    peak_feeding = 0;
    note($sformatf("%0d cycles of 1-byte packets on alternating VCs: s_axis took %0d, the lanes carried %0d out and %0d in, m_axis delivered %0d (line rate is one packet a cycle each way)",
                   window, taken, sent, received, delivered));
    note($sformatf("packets a cycle: %0.3f out on the lanes, %0.3f in from the lanes, %0.3f on m_axis",
                   real'(sent) / window, real'(received) / window, real'(delivered) / window));
    // A 1-byte packet with VCS takes one cycle, and the FCTs fit in the rest of it.
    if (sent < window - 4 || delivered < window - 4)
      fail($sformatf("%0d packets out and %0d delivered in %0d cycles, below one a cycle", sent, delivered, window));

    phase = "drain after the peak";
    wait_drained(20000, phase);
    note($sformatf("FCT waits: %s", fct_watch.summary()));
    if (fct_watch.waiting() > 0)
      fail($sformatf("%0d FCT requests were never placed", fct_watch.waiting()));
    expect_err(0, 0, phase);
    expect_reg(REG_RESTARTS, 32'hFFFF, 0, "no restart at the peak");
    check_counters(phase);
  endtask

  // POWER-ON START
  // Both resets are low from time zero with VDD_LINK already up, so no falling edge starts them. In a
  // start where the link reset has been low from time zero, the link registers keep their start values
  // through the core reset. Before any use they must reach their reset values: in test mode from
  // link-off the lanes show nothing or INIT, as for any link that leaves OFF.
  task automatic test_power_on();
    int init_cycles = 0;
    int other_cycles = 0;
    bit unreset;
    bit [63:0] chars;
    bit [7:0] flags;
    start_run(LANES_FAR_END);
    ready_percent = 100;

    phase = "after the power-on reset";
    unreset = lane_tx_valid != 0;
    note(unreset ? $sformatf("the link registers were not reset by the core reset (lane_tx_valid %h), the start that this run is for", lane_tx_valid) :
                   "lane_tx_valid is low after the core reset, so this start may have reset the link registers on an edge");
    check_reset_values(phase);
    clear_err();
    reg_write(REG_RESTARTS, 0);

    // The first edge in test mode may still show the start values, since it is the one that resets them.
    phase = "test mode from link-off";
    handshake_cycle(chars, flags, CODE_INIT);
    @(posedge core_clk);
    #(core_period / 4.0);
    test_mode = 1;
    @(posedge core_clk);
    repeat (48) begin
      @(posedge core_clk);
      if (lane_tx_valid == 4'hF && lane_tx_data == chars && lane_tx_kflag == flags)
        init_cycles++;
      else if (lane_tx_valid != 0) begin
        if (other_cycles == 0)
          fail($sformatf("the link sent %016x, K %02x, valid %h in test mode, not OFF or INIT", lane_tx_data, lane_tx_kflag, lane_tx_valid));
        other_cycles++;
      end
    end
    #(core_period / 4.0);
    test_mode = 0;
    cold_start = 0;
    wait_cycles(6);
    note($sformatf("test mode: %0d INIT cycles and %0d others on the lanes", init_cycles, other_cycles));
    if (init_cycles == 0)
      fail("the link sent no INIT cycle in test mode");
    // Entering INIT from OFF counts as a restart, and 49 cycles are too few for the valid time-out.
    expect_err(0, 0, phase);
    expect_reg(REG_RESTARTS, 32'hFFFF, 1, "RESTARTS after test mode from link-off");
    expect_reg(REG_STATUS, 32'hF0F, 32'h004, "STATUS after test mode from link-off");
    if (lane_tx_valid != 0)
      fail($sformatf("lane_tx_valid is %h after test mode, with the link reset held again", lane_tx_valid));

    phase = "link-up after the power-on start";
    far.power_on();
    monitor.restart_allowed = 1;
    link_on();
    for (int i = 0; i < 40; i++) begin
      void'(far.send(i % num_vc, random_length(1, 70)));
      queue_packet(i % num_vc, random_length(1, 70));
    end
    wait_drained(20000, phase);
    expect_err(0, 0, phase);
    check_counters(phase);
  endtask

  // DESIGN REVIEW CASES
  task automatic end_cycle_case(int vc, int length);
    int start;
    spfi_packet found;
    phase = $sformatf("%0d-byte packet end cycle", length);
    far.hold[vc] = 1;
    wait_cycles(10);
    if (monitor.granted[vc] != monitor.spent[vc])
      fail($sformatf("VC %0d holds %0d words of credit from the far end before it was given any", vc, monitor.granted[vc] - monitor.spent[vc]));
    queue_packet(vc, length);
    start = cycle;
    while (!(source_idle() && cycle - start > 40))
      @(posedge core_clk);
    far.hold[vc] = 0;
    wait_drained(4000, phase);
    found = null;
    foreach (monitor.completed[i])
      if (monitor.completed[i].vc == vc && monitor.completed[i].data.size() == length)
        found = monitor.completed[i];
    if (found == null)
      fail("the packet was not seen on the link");
    else if (found.start_position != 2 || found.end_cycle - found.start_cycle != packet_cycles(length) - 1 ||
             found.end_position != (length + 2) % 8)
      fail($sformatf("the packet started at character %0d and ended %0d cycles later at character %0d; expected 2, %0d and %0d",
                     found.start_position, found.end_cycle - found.start_cycle, found.end_position,
                     packet_cycles(length) - 1, (length + 2) % 8));
  endtask

  task automatic round_robin_case();
    int head;
    int order[MAX_VC];
    int left[MAX_VC];
    int expected[$];
    phase = "round robin over VCs";
    ready_percent = 0;
    head = 3 % num_vc;
    wait_cycles(20);
    sink_order.delete();
    void'(far.send(head, 240));
    wait_cycles(40);
    order = '{5, 2, 7, 0, 3, 6, 1, 4};
    for (int v = 0; v < MAX_VC; v++)
      left[v] = 0;
    for (int round = 0; round < 2; round++)
      foreach (order[i])
        if (order[i] < num_vc) begin
          void'(far.send(order[i], 16));
          left[order[i]]++;
        end
    wait_far_idle(5000, phase);
    wait_cycles(150);
    ready_percent = 100;
    wait_drained(10000, phase);
    expected.push_back(head);
    begin
      int current = head;
      int remaining = 0;
      for (int v = 0; v < num_vc; v++)
        remaining += left[v];
      while (remaining > 0) begin
        for (int step = 1; step <= num_vc; step++) begin
          int v = (current + step) % num_vc;
          if (left[v] > 0) begin
            expected.push_back(v);
            left[v]--;
            remaining--;
            current = v;
            break;
          end
        end
      end
    end
    if (sink_order.size() != expected.size())
      fail($sformatf("%0d packets left, %0d expected", sink_order.size(), expected.size()));
    else
      foreach (expected[i])
        if (sink_order[i] != expected[i]) begin
          fail($sformatf("packet %0d left on VC %0d; round robin from the VC after the last one served gives VC %0d",
                         i, sink_order[i], expected[i]));
          break;
        end
  endtask

  // A VC starves when the far end holds packets for it but less than a word of credit per byte it needs next.
  // With only_vc at -1 the packets go round robin over all VCs, else all on that VC. The port's packets then
  // carry no VCS, so they are 2 bytes longer to leave no free slot either.
  task automatic both_ways_case(int packets, int only_vc);
    int start;
    int longest;
    int starved_vc;
    int streak[MAX_VC];
    int ahead;
    int at_bound = fct_watch.at_bound;
    phase = only_vc < 0 ? "60-, 62- and 63-byte packets both ways" : $sformatf("60-, 62- and 63-byte packets both ways on VC %0d", only_vc);
    for (int i = 0; i < packets; i++) begin
      int lengths[3] = '{60, 62, 63};
      int vc = only_vc < 0 ? i % num_vc : only_vc;
      void'(far.send(vc, lengths[i % 3]));
      queue_packet(vc, (only_vc < 0 ? 60 : 62) + i % 2);
    end
    start = cycle;
    longest = 0;
    starved_vc = 0;
    ahead = monitor.decoder.fcts_ahead_of_data;
    for (int v = 0; v < MAX_VC; v++)
      streak[v] = 0;
    while (!(far.idle() && beat_queue.size() == 0) && cycle - start < 20000) begin
      @(posedge core_clk);
      for (int v = 0; v < num_vc; v++) begin
        streak[v] = far.queue[v].size() > 0 && far.credit[v] <= 0 && beat_queue.size() > 0 ? streak[v] + 1 : 0;
        if (streak[v] > longest) begin
          longest = streak[v];
          starved_vc = v;
        end
      end
    end
    ahead = monitor.decoder.fcts_ahead_of_data - ahead;
    at_bound = fct_watch.at_bound - at_bound;
    note($sformatf("while the port streamed, the far end waited at most %0d cycles for credit (VC %0d), %0d FCTs came ahead of data as urgent, and %0d waited the bound of %0d cycles",
                   longest, starved_vc, ahead, at_bound, fct_watch.bound));
    if (ahead == 0)
      fail("the port placed no FCT ahead of data while its packets left no free slot");
    if (at_bound == 0)
      fail($sformatf("no FCT waited the bound of %0d cycles while the port's packets left no free slot", fct_watch.bound));
    if (longest > 100)
      fail($sformatf("VC %0d of the far end waited %0d cycles for credit while the port streamed packets", starved_vc, longest));
    wait_drained(20000, phase);
  endtask

  // Two FCT requests of one VC wait at once: m_axis holds back while the far end sends three 64-byte
  // packets on the VC, and takes them while the port streams packets that leave no free slot. Each
  // request then goes ahead of data as urgent, the second as soon as the scheduler can place it.
  task automatic urgent_backlog_case(int vc);
    int first;
    int start;
    int ahead;
    int placed[$];
    phase = $sformatf("FCT requests of VC %0d waiting together", vc);
    ready_percent = 0;
    for (int i = 0; i < 3; i++)
      void'(far.send(vc, 64));
    wait_far_idle(3000, phase);
    wait_cycles(60);
    for (int i = 0; i < 40; i++)
      queue_packet((vc + 1) % num_vc, 62 + i % 2);
    start = monitor.data_cycles;
    repeat (3000)
      if (monitor.data_cycles < start + 30)
        @(posedge core_clk);
    first = fct_watch.seen_cycle.size();
    ahead = monitor.decoder.fcts_ahead_of_data;
    ready_percent = 100;
    wait_drained(20000, phase);
    ahead = monitor.decoder.fcts_ahead_of_data - ahead;
    for (int i = first; i < fct_watch.seen_cycle.size(); i++)
      if (fct_watch.seen_vc[i] == vc)
        placed.push_back(i);
    if (placed.size() < 2 || ahead < 2)
      fail($sformatf("%0d FCTs of VC %0d after the burst, %0d of them ahead of data, not two urgent ones", placed.size(), vc, ahead));
    else
      note($sformatf("%0d urgent FCTs of VC %0d, the first after %0d cycles, the second %0d cycles after the first",
                     ahead, vc, fct_watch.seen_wait[placed[0]], fct_watch.seen_cycle[placed[1]] - fct_watch.seen_cycle[placed[0]]));
  endtask

  // A packet that tops the VC's spare room below an FCT up to a whole FCT, so that the port asks for
  // exactly one FCT and afterwards has no spare room left.
  task automatic top_up_spare(int vc, string what);
    int words = FCT_WORDS - (region - 1 - far.credit[vc]) % FCT_WORDS;
    void'(far.send(vc, 8 * words - 1));
    wait_drained(4000, what);
    wait_cycles(30);
  endtask

  // FCT requests of two VCs wait together and the older one reaches the urgency age first. Without the
  // age rule the urgent slot would follow the round robin of FCTs, which starts after the VC of the last
  // FCT placed. An FCT of the older VC is therefore placed alone beforehand, so that the younger VC comes
  // first in that order and only the age rule puts the older one first. With no spare room on either VC,
  // a packet of one FCT of words asks for one FCT as its last word leaves. While the port streams packets
  // that leave no free slot, the far end sends such a packet on the older VC and, once it has gone, one on
  // the younger VC, so that the two requests come about one packet apart.
  task automatic urgent_order_case(int old_vc, int young_vc);
    int start;
    int first;
    int ahead;
    int old_index = -1;
    int young_index = -1;
    phase = $sformatf("the older of two FCT requests of VC %0d and VC %0d first", old_vc, young_vc);
    wait_drained(8000, phase);

    // no spare room, last FCT of the older VC
    top_up_spare(young_vc, phase);
    top_up_spare(old_vc, phase);
    if (fct_watch.seen_vc.size() == 0 || fct_watch.seen_vc[$] != old_vc) begin
      fail($sformatf("the last FCT before the case is not of VC %0d", old_vc));
      return;
    end

    // requests one packet apart while no slot is free
    for (int i = 0; i < 30; i++)
      queue_packet((old_vc + 2) % num_vc, 62 + i % 2);
    start = monitor.data_cycles;
    repeat (3000)
      if (monitor.data_cycles < start + 20)
        @(posedge core_clk);
    first = fct_watch.seen_cycle.size();
    ahead = monitor.decoder.fcts_ahead_of_data;
    void'(far.send(old_vc, 8 * FCT_WORDS - 1));
    start = cycle;
    while (far.queue[old_vc].size() > 0 && cycle - start < 1000)
      @(posedge core_clk);
    void'(far.send(young_vc, 8 * FCT_WORDS - 1));
    wait_drained(20000, phase);
    ahead = monitor.decoder.fcts_ahead_of_data - ahead;

    for (int i = first; i < fct_watch.seen_cycle.size(); i++) begin
      if (fct_watch.seen_vc[i] == old_vc && old_index < 0)
        old_index = i;
      if (fct_watch.seen_vc[i] == young_vc && young_index < 0)
        young_index = i;
    end
    if (old_index < 0 || young_index < 0 || fct_watch.seen_wait[old_index] < 0 || fct_watch.seen_wait[young_index] < 0)
      fail($sformatf("no counted FCT of VC %0d or VC %0d after the two packets", old_vc, young_vc));
    else begin
      int old_at = fct_watch.seen_cycle[old_index];
      int young_at = fct_watch.seen_cycle[young_index];
      int old_request = old_at - fct_watch.seen_wait[old_index];
      int young_request = young_at - fct_watch.seen_wait[young_index];
      // Both requests must wait together with distinct ages, or the case shows nothing.
      if (young_request - old_request < 2 || young_request - old_request > URGENT_AGE - 2 || ahead < 2)
        fail($sformatf("requests of VC %0d and VC %0d at cycles %0d and %0d, with %0d FCTs ahead of data, not 2 to %0d cycles apart and both urgent",
                       old_vc, young_vc, old_request, young_request, ahead, URGENT_AGE - 2));
      else if (young_index < old_index)
        fail($sformatf("the FCT of VC %0d, requested at cycle %0d, went at cycle %0d, ahead of the older request of VC %0d from cycle %0d, placed at %0d",
                       young_vc, young_request, young_at, old_vc, old_request, old_at));
      else
        note($sformatf("requests of VC %0d and VC %0d at cycles %0d and %0d, FCTs placed at %0d and %0d",
                       old_vc, young_vc, old_request, young_request, old_at, young_at));
    end
  endtask

  task automatic reserved_word_case();
    int start;
    phase = "reserved word over repeated restarts";
    ready_percent = 0;
    for (int round = 0; round < 6; round++) begin
      int vc = round % 2 == 0 ? 0 : 4 % num_vc;
      int applied;
      int stuck = 0;
      int position_before = -1;
      void'(far.send(vc, 3000));
      start = cycle;
      while (stuck < 60 && cycle - start < 6000) begin
        @(posedge core_clk);
        stuck = far.position[vc] == position_before ? stuck + 1 : 0;
        position_before = far.position[vc];
      end
      applied = far.faults_applied;
      far.fault_next(FAULT_CODE, 3);
      wait_fault(applied, phase);
      wait_cycles(20);
      wait_link_run(4000);
      ready_budget = 1 + (round * 3) % 8;
      ready_percent = 100;
      start = cycle;
      while (ready_budget > 0 && cycle - start < 2000)
        @(posedge core_clk);
      ready_percent = 0;
      ready_budget = -1;
    end
    ready_percent = 100;
    wait_drained(20000, phase);
    expect_err(1 << ERR_CODE, 1 << ERR_FRAMING, phase);
    clear_err();
    wait_cycles(100);
    check_far_credit(0, phase);
  endtask

  task automatic link_off_credit_case();
    phase = "link-off while the far end holds credit";
    wait_cycles(100);
    link_off();
    wait_cycles(200);
    reg_write(REG_CTRL, 32'h1);
    wait_link_run(4000);
    wait_cycles(150);
    check_far_credit(1, "credit after link-off and power-up");
    far.hold[0] = 1;
    for (int i = 0; i < advertised_words(num_vc) / 9 + 3; i++)
      queue_packet(0, 64);
    wait_cycles(1500);
    if (monitor.spent[0] < advertised_words(num_vc) - 8 || monitor.spent[0] > monitor.granted[0])
      fail($sformatf("VC 0 sent %0d words against %0d words of credit while the far end held back", monitor.spent[0], monitor.granted[0]));
    far.hold[0] = 0;
    wait_drained(20000, phase);
  endtask
