package spfi_link_pkg;
  import spfi_ref_pkg::*;

  // Cycles between a byte at lane_rx and the clamps, with margin, for a cut by the clamps.
  localparam int CLAMP_MARGIN = 8;

  // Cycles that a side stays in INIT after a restart from OFF, READY or RUN, dropping all it receives
  localparam int INIT_HOLD = 1024;

  // Cycles that the transmit pipeline may hold at a restart
  localparam int PIPELINE_CYCLES = 8;

  // Cycles after which a waiting FCT request goes ahead of data
  localparam int URGENT_AGE = 16;

  // Cycles by which the m_axis beat of a freed word can trail its read beyond the shortest lag
  localparam int LAG_SPREAD = 6;

  // INJECTED FAULTS
  localparam int FAULT_NONE       = 0;
  localparam int FAULT_CODE       = 1;
  localparam int FAULT_UNKNOWN_K  = 2;
  localparam int FAULT_VCS_SPARE  = 3;
  localparam int FAULT_VCS_RANGE  = 4;
  localparam int FAULT_VCS_SLOT   = 5;
  localparam int FAULT_VCS_ODD    = 6;
  localparam int FAULT_SECOND_END = 7;
  localparam int FAULT_K_PARAM    = 8;
  localparam int FAULT_FCT_RANGE  = 9;
  localparam int FAULT_ALIGN      = 10;
  localparam int FAULT_INIT       = 11;
  localparam int FAULT_FCT_SPARE  = 12;
  localparam int FAULT_INIT_MIXED = 13;
  localparam int FAULT_CODE_AND_K = 14;

  function automatic string fault_name(int kind);
    case (kind)
      FAULT_CODE:       return "code error";
      FAULT_UNKNOWN_K:  return "unknown K code";
      FAULT_VCS_SPARE:  return "VCS with spare bits";
      FAULT_VCS_RANGE:  return "VCS naming a VC at or above NUM_VC";
      FAULT_VCS_SLOT:   return "VCS outside slot 0";
      FAULT_VCS_ODD:    return "VCS at an odd character";
      FAULT_SECOND_END: return "second end marker";
      FAULT_K_PARAM:    return "parameter byte with K flag";
      FAULT_FCT_RANGE:  return "FCT naming a VC at or above NUM_VC";
      FAULT_ALIGN:      return "lane alignment error";
      FAULT_INIT:       return "INIT in RUN";
      FAULT_FCT_SPARE:  return "FCT with spare bits";
      FAULT_INIT_MIXED: return "INIT in a cycle with data";
      FAULT_CODE_AND_K: return "code error and unknown K code in one cycle";
      default:          return "none";
    endcase
  endfunction

  function automatic void put_char(ref bit [63:0] chars, ref bit [7:0] flags, input int position, input bit [7:0] value, input bit flag);
    chars[8*position +: 8] = value;
    flags[position] = flag;
  endfunction

  function automatic void fill_cycle(ref bit [63:0] chars, ref bit [7:0] flags);
    for (int i = 0; i < 8; i++)
      put_char(chars, flags, i, CODE_FILL, 1);
  endfunction

  function automatic void handshake_cycle(ref bit [63:0] chars, ref bit [7:0] flags, input bit [7:0] code);
    fill_cycle(chars, flags);
    put_char(chars, flags, 0, code, 1);
    put_char(chars, flags, 1, 8'h00, 0);
  endfunction

  // Damages one cycle. Returns the lanes that report a code error and the lane valid bits.
  function automatic void apply_fault(ref bit [63:0] chars, ref bit [7:0] flags, ref bit [3:0] code_error, ref bit [3:0] valid,
                                      input int kind, input int position, input int num_vc, input int unknown_code = -1);
    int vc = num_vc - 1;
    case (kind)
      FAULT_CODE: begin
        code_error[position / 2] = 1;
        put_char(chars, flags, position, 8'($urandom()), 1'($urandom()));
      end
      FAULT_UNKNOWN_K: begin
        bit [7:0] unknown[5] = '{8'hBC, 8'h3C, 8'hF7, 8'hFB, 8'h00};
        put_char(chars, flags, position, unknown_code >= 0 ? 8'(unknown_code) : unknown[$urandom_range(4)], 1);
      end
      FAULT_VCS_SPARE: begin
        put_char(chars, flags, 0, CODE_VCS, 1);
        put_char(chars, flags, 1, 8'h08 | 8'($urandom_range(num_vc - 1)), 0);
      end
      FAULT_VCS_RANGE: begin
        put_char(chars, flags, 0, CODE_VCS, 1);
        put_char(chars, flags, 1, 8'(num_vc), 0);
      end
      FAULT_VCS_SLOT: begin
        int slot = 1 + (position % 3);
        put_char(chars, flags, 2 * slot, CODE_VCS, 1);
        put_char(chars, flags, 2 * slot + 1, 8'(vc), 0);
      end
      FAULT_VCS_ODD: begin
        put_char(chars, flags, 3, CODE_VCS, 1);
        put_char(chars, flags, 4, 8'(vc), 0);
      end
      FAULT_SECOND_END: begin
        put_char(chars, flags, 5, CODE_EOP, 1);
        put_char(chars, flags, 7, CODE_EOP, 1);
      end
      FAULT_K_PARAM: begin
        put_char(chars, flags, 6, CODE_FCT, 1);
        put_char(chars, flags, 7, 8'h00, 1);
      end
      FAULT_FCT_RANGE: begin
        put_char(chars, flags, 6, CODE_FCT, 1);
        put_char(chars, flags, 7, 8'(num_vc), 0);
      end
      FAULT_FCT_SPARE: begin
        put_char(chars, flags, 6, CODE_FCT, 1);
        put_char(chars, flags, 7, 8'h40, 0);
      end
      FAULT_ALIGN:
        valid[position % 4] = 0;
      FAULT_INIT_MIXED: begin
        put_char(chars, flags, 6, CODE_INIT, 1);
        put_char(chars, flags, 7, 8'h00, 0);
      end
      FAULT_CODE_AND_K: begin
        code_error[0] = 1;
        put_char(chars, flags, 5, 8'hBC, 1);
      end
      FAULT_INIT:
        handshake_cycle(chars, flags, CODE_INIT);
      default: ;
    endcase
  endfunction

  // RECEIVER OF OUR TRANSMISSIONS
  class spfi_link_monitor;
    int num_vc = 0;
    string name;
    spfi_link_decoder decoder;
    spfi_tx_expect tx_expect;
    spfi_rx_expect rx_expect;   // loopback only: what our receive side must deliver
    bit loopback = 0;

    int state = 0;                  // our transmitter as seen on the link
    int granted[MAX_VC] = '{default: 0};
    int spent[MAX_VC] = '{default: 0};
    int end_markers[MAX_VC] = '{default: 0};
    int fct_carried[MAX_VC] = '{default: 0};
    int restarts_seen = 0;
    bit restart_allowed = 0;
    bit check_narrow = 1;
    bit exact_restart = 0;      // nothing may vanish in the pipeline at the next restart
    bit rx_discard = 0;
    spfi_packet recent[$];
    string errors[$];

    int init_since = -1;        // cycle of the INIT that began the last restart from RUN or READY
    int last_hold = -1;         // cycles from that INIT to the next READY
    int cycles = 0;
    int data_cycles = 0;
    int cycles_in_run = 0;
    spfi_packet completed[$];   // the last packets completed, for checks on their cycles
    int completed_count = 0;

    function new(string monitor_name, int vc_count, spfi_tx_expect link_expect, spfi_rx_expect delivery_expect, bit is_loopback);
      name = monitor_name;
      num_vc = vc_count;
      decoder = new(vc_count);
      tx_expect = link_expect;
      rx_expect = delivery_expect;
      loopback = is_loopback;
      rx_discard = 1;
      state = STATE_OFF;
    endfunction

    function void error(string text);
      errors.push_back($sformatf("%s: %s", name, text));
    endfunction

    function void zero_credit();
      for (int v = 0; v < MAX_VC; v++) begin
        granted[v] = 0;
        spent[v] = 0;
      end
    endfunction

    // Our transmitter restarted: partly sent packets are never sent again.
    function void transmit_restart(int cycle);
      spfi_packet partial[$];
      decoder.restart(partial);
      foreach (partial[i]) begin
        string text = tx_expect.abort(partial[i].vc, partial[i].data);
        if (text != "")
          error(text);
      end
      tx_expect.restart(exact_restart ? 0 : PIPELINE_CYCLES);
      exact_restart = 0;
      zero_credit();
    endfunction

    // Our receiver stops taking data in this cycle: open packets end with EEP after their whole words.
    function void receive_cut_exact();
      if (!loopback || rx_discard)
        return;
      for (int v = 0; v < MAX_VC; v++)
        if (decoder.open[v] != null && decoder.open[v].data.size() >= 8) begin
          spfi_packet expected = decoder.open[v].copy();
          expected.truncate_at(expected.data.size());
          rx_expect.push(expected);
        end
      rx_discard = 1;
    endfunction

    // The clamps closed at cycle: bytes that reached the pins shortly before may or may not be written.
    function void receive_cut_clamps(int cycle);
      if (!loopback || rx_discard)
        return;
      foreach (recent[i])
        if (recent[i].end_cycle >= cycle - CLAMP_MARGIN) begin
          int safe = 0;
          foreach (recent[i].stamp[j])
            if (recent[i].stamp[j] < cycle - CLAMP_MARGIN)
              safe++;
          recent[i].truncate_between(safe, recent[i].data.size(), 1);
        end
      for (int v = 0; v < MAX_VC; v++)
        if (decoder.open[v] != null) begin
          spfi_packet expected = decoder.open[v].copy();
          int safe = 0;
          foreach (expected.stamp[j])
            if (expected.stamp[j] < cycle - CLAMP_MARGIN)
              safe++;
          expected.truncate_between(safe, expected.data.size(), 0);
          if (expected.longest > 0)
            rx_expect.push(expected);
        end
      rx_discard = 1;
    endfunction

    // The clamps closed: our transmitter is reset too.
    function void clamped(int cycle);
      receive_cut_clamps(cycle);
      if (state != STATE_OFF)
        transmit_restart(cycle);
      state = STATE_OFF;
    endfunction

    function bit handshake_form(bit [63:0] chars, bit [7:0] flags, bit [7:0] code);
      if (!(flags[0] && chars[7:0] == code && !flags[1] && chars[15:8] == 0))
        return 0;
      for (int i = 2; i < 8; i++)
        if (!(flags[i] && chars[8*i +: 8] == CODE_FILL))
          return 0;
      return 1;
    endfunction

    // One cycle that our transmitter sent. rx_cut says that our receiver does not take it (a fault on the way).
    function void take(bit [63:0] chars, bit [7:0] flags, int cycle, bit rx_cut);
      cycles++;
      if (rx_cut)
        receive_cut_exact();
      while (recent.size() > 0 && recent[0].end_cycle < cycle - 2 * CLAMP_MARGIN)
        void'(recent.pop_front());

      decoder.decode(chars, flags, cycle, 1);
      if (decoder.error != "") begin
        error($sformatf("cycle %0d breaks a framing rule: %s (data %016x, K %02x)", cycle, decoder.error, chars, flags));
        return;
      end

      if (decoder.init_seen) begin
        if (!handshake_form(chars, flags, CODE_INIT))
          error($sformatf("INIT cycle %0d is not INIT in slot 0 and FILL elsewhere (data %016x, K %02x)", cycle, chars, flags));
        if (state == STATE_RUN || state == STATE_READY) begin
          restarts_seen++;
          if (!restart_allowed)
            error($sformatf("our port restarted at cycle %0d with no cause given by the bench", cycle));
          receive_cut_exact();
          transmit_restart(cycle);
          init_since = cycle;
        end
        // Credit starts from zero whenever our port starts a handshake, from OFF too.
        zero_credit();
        state = STATE_INIT;
        return;
      end

      if (decoder.ready_seen) begin
        if (!handshake_form(chars, flags, CODE_READY))
          error($sformatf("READY cycle %0d is not READY in slot 0 and FILL elsewhere (data %016x, K %02x)", cycle, chars, flags));
        if (state == STATE_RUN)
          error($sformatf("READY at cycle %0d while the port was running, with no INIT before it", cycle));
        if (init_since >= 0 && cycle - init_since < INIT_HOLD - 16)
          error($sformatf("the port sent READY %0d cycles after it restarted, inside the %0d-cycle INIT hold", cycle - init_since, INIT_HOLD));
        if (init_since >= 0)
          last_hold = cycle - init_since;
        init_since = -1;
        state = STATE_READY;
        if (!rx_cut)
          rx_discard = 0;
        return;
      end

      if (state == STATE_OFF || state == STATE_INIT)
        error($sformatf("cycle %0d carries no INIT or READY although the port never sent READY", cycle));
      state = STATE_RUN;
      cycles_in_run++;
      if (check_narrow && decoder.narrow != "")
        error($sformatf("cycle %0d breaks the transmitter's narrow form: %s (data %016x, K %02x)", cycle, decoder.narrow, chars, flags));
      if (decoder.data_seen)
        data_cycles++;

      // CREDIT
      for (int v = 0; v < MAX_VC; v++)
        if (decoder.word_starts[v] > 0) begin
          spent[v] += decoder.word_starts[v];
          if (spent[v] > granted[v])
            error($sformatf("cycle %0d: VC %0d has started %0d words against %0d words of credit", cycle, v, spent[v], granted[v]));
        end
      foreach (decoder.fct_vc[i]) begin
        fct_carried[decoder.fct_vc[i]]++;
        if (loopback && !rx_discard)
          granted[decoder.fct_vc[i]] += FCT_WORDS;
      end

      // PACKETS
      foreach (decoder.done[i]) begin
        spfi_packet packet = decoder.done[i];
        string text = tx_expect.complete(packet.vc, packet.data, packet.error_end);
        end_markers[packet.vc]++;
        completed_count++;
        completed.push_back(packet);
        if (completed.size() > 64)
          void'(completed.pop_front());
        if (text != "")
          error($sformatf("cycle %0d: %s", cycle, text));
        if (loopback && !rx_discard && packet.data.size() > 0) begin
          spfi_packet expected = packet.copy();
          rx_expect.push(expected);
          recent.push_back(expected);
        end
      end
    endfunction
  endclass

  // FCT URGENCY
  // The port asks for an FCT of VC v while stored + outstanding + 8 <= region - 1. Received words move
  // from outstanding to stored, so only the words that its receive output frees raise the sum's headroom,
  // and the requests since a quiet start follow from the far end's credit then and the words freed since.
  // Freed words are counted at the m_axis beat, after the read that frees them, so every wait measured
  // here is at most the true one.
  class spfi_fct_watch;
    int num_vc = 0;
    int region = 0;
    int bound = 0;
    bit active = 0;
    bit strict = 0;                 // judge the waits; off while the lanes are paced
    int base[MAX_VC];               // far end's credit at the start
    int freed[MAX_VC];
    int requested[MAX_VC];
    int due[MAX_VC][$];             // cycles at which the unplaced requests were made
    int early = 0;                  // FCTs seen before the bench counted their request
    int fcts = 0;
    int at_bound = 0;               // FCTs that waited the whole bound
    int longest = 0;
    int longest_vc = 0;
    int overdue_cycles = 0;
    int unserved = 0;               // taken cycles in a row without an FCT while one is overdue
    bit fct_now = 0;
    bit served_overdue = 0;         // an FCT of this cycle met a request that may be urgent
    int fct_before = -1000;         // last cycle before this one with an FCT
    int last_fct[MAX_VC];           // last cycle with an FCT of each VC
    int seen_cycle[$];              // every FCT: cycle at the far end, VC and wait (-1 if early)
    int seen_vc[$];
    int seen_wait[$];
    string errors[$];

    function new(int vc_count, int wait_bound);
      num_vc = vc_count;
      region = region_words(vc_count);
      bound = wait_bound;
    endfunction

    function void start(const ref int credit[MAX_VC]);
      for (int v = 0; v < MAX_VC; v++) begin
        base[v] = credit[v];
        freed[v] = 0;
        requested[v] = 0;
        due[v].delete();
        last_fct[v] = -1000;
      end
      unserved = 0;
      active = 1;
    endfunction

    function void words_freed(int vc, int words, int cycle);
      int total;
      if (!active)
        return;
      freed[vc] += words;
      total = (region - 1 - base[vc] + freed[vc]) / FCT_WORDS;
      while (requested[vc] < total) begin
        requested[vc]++;
        due[vc].push_back(cycle);
      end
    endfunction

    function void fct_seen(int vc, int cycle);
      int wait_cycles;
      if (!active)
        return;
      fct_now = 1;
      fcts++;
      last_fct[vc] = cycle;
      if (due[vc].size() > 0 && cycle - due[vc][0] >= bound - LAG_SPREAD)
        served_overdue = 1;
      seen_cycle.push_back(cycle);
      seen_vc.push_back(vc);
      if (due[vc].size() == 0) begin
        early++;
        base[vc] += FCT_WORDS;
        seen_wait.push_back(-1);
        return;
      end
      wait_cycles = cycle - due[vc].pop_front();
      seen_wait.push_back(wait_cycles);
      if (wait_cycles >= bound)
        at_bound++;
      if (strict && wait_cycles > bound && cycle - fct_before > 2)
        errors.push_back($sformatf("fct watch: an FCT for VC %0d at cycle %0d waited %0d cycles, over %0d, and followed no other FCT",
                                   vc, cycle, wait_cycles, bound));
      if (wait_cycles > longest) begin
        longest = wait_cycles;
        longest_vc = vc;
      end
    endfunction

    // Once per cycle, after the far end has taken the port's cycle. An overdue request is placed ahead of
    // data, one a cycle, and a VC whose FCT was just placed sits out one cycle, so no two taken cycles in
    // a row may pass without an FCT while one is overdue, an FCT later than the bound must follow
    // closely on another, and the FCTs of a cycle may pass over a request at the bound only for one that
    // may be as old. A request counts as that old from LAG_SPREAD cycles below the bound, since its beat
    // can trail the read by that much more than another's.
    function void tick(bit taken, int cycle);
      bit overdue = 0;
      int passed = -1;
      if (!active)
        return;
      for (int v = 0; v < num_vc; v++)
        if (due[v].size() > 0 && cycle - due[v][0] >= bound) begin
          overdue = overdue || cycle - due[v][0] > bound;
          if (last_fct[v] < cycle - 1)
            passed = v;
        end
      if (overdue)
        overdue_cycles++;
      if (strict && fct_now && !served_overdue && passed >= 0)
        errors.push_back($sformatf("fct watch: the FCTs of cycle %0d passed over VC %0d, whose request had waited the bound of %0d cycles",
                                   cycle, passed, bound));
      if (taken) begin
        unserved = overdue && !fct_now ? unserved + 1 : 0;
        if (strict && unserved == 2)
          errors.push_back($sformatf("fct watch: no FCT in two cycles up to %0d although a request has waited over %0d cycles", cycle, bound));
      end
      if (fct_now)
        fct_before = cycle;
      fct_now = 0;
      served_overdue = 0;
    endfunction

    function int waiting();
      int count = 0;
      for (int v = 0; v < num_vc; v++)
        count += due[v].size();
      return count;
    endfunction

    function string summary();
      return $sformatf("%0d FCTs, %0d of them at the bound of %0d cycles, longest wait %0d cycles (VC %0d), %0d early, %0d cycles with a request over the bound",
                       fcts, at_bound, bound, longest, longest_vc, early, overdue_cycles);
    endfunction
  endclass

  // FAR END
  // A second port of the same size, by the interface note: restart handshake, credit in words, framing.
  class spfi_far_end;
    int num_vc = 0;
    int region = 0;
    spfi_link_monitor monitor;
    spfi_rx_expect rx_expect;
    spfi_fct_watch fct_watch;
    string errors[$];

    int state = 0;
    bit powered = 0;
    int cycle_now = 0;
    int hold_left = 0;

    // transmit
    spfi_packet queue[MAX_VC][$];
    int position[MAX_VC] = '{default: 0};
    int pad_sent[MAX_VC] = '{default: 0};
    spfi_packet expect_of[MAX_VC];
    int credit[MAX_VC] = '{default: 0};
    int fct_from_port[MAX_VC] = '{default: 0};
    int words_sent[MAX_VC] = '{default: 0};
    int last_vc = 0;
    bit vc_sent = 0;
    bit cut_active = 0;
    spfi_packet cycle_items[$];
    int cycle_bytes[$];
    int unsigned next_id = 0;

    // receive buffer of the far end
    int fct_queue[$];
    int queued_fct[MAX_VC] = '{default: 0};
    bit hold[MAX_VC] = '{default: 0};
    bit one_at_a_time = 0;
    bit expect_restart = 0;

    // sending policy
    int fill_percent = 0;
    int fct_inside_percent = 0;
    int switch_percent = 0;
    bit after_marker = 0;
    bit strict_round_robin = 0;
    bit ignore_credit = 0;
    bit omit_vcs = 0;
    int max_fcts = 0;
    int fct_age = 0;

    // faults
    int armed_kind = 0;
    int unsigned armed_id = 0;
    int armed_position = 0;
    int armed_start = 0;
    int next_kind = 0;
    int next_position = 0;
    int unknown_code = -1;          // K code of the next unknown K fault, or -1 for one of a few
    int pause_left = 0;
    bit lose_fct = 0;
    bit force_init = 0;
    int faults_applied = 0;
    bit omitted = 0;

    // a far end that breaks the handshake rules
    bit [71:0] script[$];           // cycles sent as they stand, ahead of the state machine
    int deaf_cycles = 0;            // received cycles that are not acted on
    bit vcs_every_cycle = 0;
    bit first_run_fcts = 0;         // one FCT per VC in the first RUN cycle, up to four

    // statistics
    int invalid_run = 0;
    int restarts = 0;
    int packets_sent = 0;
    int sent_per_vc[MAX_VC] = '{default: 0};
    int starved = 0;
    int data_cycles = 0;
    int fcts_sent = 0;
    int fcts_received = 0;
    int ready_cycles = 0;           // READY cycles sent in the last handshake
    int last_data_cycle = 0;
    int longest_silence = 0;
    bit coverage[8][8] = '{default: '{default: 0}};
    int after_marker_count = 0;
    bit track_coverage = 0;

    function new(int vc_count, spfi_link_monitor link_monitor, spfi_rx_expect delivery_expect);
      num_vc = vc_count;
      region = region_words(vc_count);
      monitor = link_monitor;
      rx_expect = delivery_expect;
      state = STATE_OFF;
      after_marker = 1;
      max_fcts = 4;
      next_id = 1;
      armed_start = -1;
    endfunction

    function void error(string text);
      errors.push_back($sformatf("far end: %s", text));
    endfunction

    function void power_on();
      powered = 1;
      state = STATE_INIT;
      hold_left = INIT_HOLD;
      invalid_run = 0;
    endfunction

    function spfi_packet send(int vc, int length, bit error_end = 0, int pad = 0);
      spfi_packet packet = new(next_id++, vc);
      packet.randomize_data(length);
      packet.error_end = error_end;
      packet.pad = pad;
      packet.closed = 1;
      queue[vc].push_back(packet);
      return packet;
    endfunction

    function int queued_packets();
      int count = 0;
      for (int v = 0; v < MAX_VC; v++)
        count += queue[v].size();
      return count;
    endfunction

    function bit idle();
      return queued_packets() == 0;
    endfunction

    function void arm(int kind, int unsigned packet_id, int char_position);
      armed_kind = kind;
      armed_id = packet_id;
      armed_position = char_position;
      armed_start = -1;
    endfunction

    function void fault_next(int kind, int char_position);
      next_kind = kind;
      next_position = char_position;
    endfunction

    function void script_handshake(bit [7:0] code, int cycles);
      bit [63:0] chars;
      bit [7:0] flags;
      handshake_cycle(chars, flags, code);
      repeat (cycles)
        script.push_back({flags, chars});
    endfunction

    // An FCT left over from an old run, which the monitor does not count as credit.
    function void script_fct(int vc);
      bit [63:0] chars;
      bit [7:0] flags;
      fill_cycle(chars, flags);
      put_char(chars, flags, 0, CODE_FCT, 1);
      put_char(chars, flags, 1, 8'(vc), 0);
      script.push_back({flags, chars});
    endfunction

    function void script_fill(int cycles);
      bit [63:0] chars;
      bit [7:0] flags;
      fill_cycle(chars, flags);
      repeat (cycles)
        script.push_back({flags, chars});
    endfunction

    function void pause(int cycles);
      pause_left = cycles;
      if (cycles >= 64)
        cut();
    endfunction

    // Our receiver takes nothing from here until the far end runs again.
    function void cut();
      for (int v = 0; v < MAX_VC; v++)
        if (expect_of[v] != null) begin
          expect_of[v].truncate_at(expect_of[v].carried);
          expect_of[v] = null;
        end
      foreach (cycle_items[i])
        cycle_items[i].truncate_at(cycle_items[i].carried);
      cut_active = 1;
    endfunction

    // Our clamps closed at an instant that the far end cannot place exactly.
    function void port_clamped();
      for (int v = 0; v < MAX_VC; v++)
        if (expect_of[v] != null) begin
          expect_of[v].truncate_between(0, expect_of[v].carried, 0);
          expect_of[v] = null;
        end
      cut_active = 1;
    endfunction

    function void restart(string why);
      restarts++;
      if (!cut_active)
        cut();
      if (state != STATE_INIT)
        hold_left = INIT_HOLD;
      state = STATE_INIT;
      invalid_run = 0;
      for (int v = 0; v < MAX_VC; v++) begin
        if ((position[v] > 0 || pad_sent[v] > 0) && queue[v].size() > 0)
          void'(queue[v].pop_front());
        position[v] = 0;
        pad_sent[v] = 0;
        credit[v] = 0;
        fct_from_port[v] = 0;
        words_sent[v] = 0;
        queued_fct[v] = 0;
      end
      fct_queue.delete();
    endfunction

    function void enter_run();
      state = STATE_RUN;
      cut_active = 0;
      vc_sent = 0;
      if (first_run_fcts) begin
        first_run_fcts = 0;
        for (int v = 0; v < num_vc && v < 4; v++)
          grant(v, 1);
      end
    endfunction

    // Credit that the far end holds for our receive buffer, against the rule of the interface note.
    function string check_advertised(bit exact);
      for (int v = 0; v < num_vc; v++) begin
        if (exact && credit[v] != advertised_words(num_vc))
          return $sformatf("VC %0d holds %0d words of credit after a restart with an empty buffer, not %0d", v, credit[v], advertised_words(num_vc));
        if (!exact && (credit[v] < region - FCT_WORDS || credit[v] > region - 1))
          return $sformatf("VC %0d holds %0d words of credit with an empty buffer, outside %0d to %0d", v, credit[v], region - FCT_WORDS, region - 1);
      end
      return "";
    endfunction

    // RECEIVE
    function void receive(bit taken, bit [63:0] chars, bit [7:0] flags, int cycle);
      bit damaged = 0;
      cycle_now = cycle;
      if (!powered)
        return;
      if (hold_left > 0)
        hold_left--;
      if (!taken) begin
        invalid_run++;
        if (invalid_run == 64 && state != STATE_OFF)
          restart("valid time-out");
        return;
      end
      invalid_run = 0;

      if (lose_fct) begin
        for (int i = 0; i < 8; i += 2)
          if (flags[i] && chars[8*i +: 8] == CODE_FCT)
            damaged = 1;
      end
      monitor.take(chars, flags, cycle, 0);
      if (deaf_cycles > 0) begin
        deaf_cycles--;
        return;
      end
      if (damaged) begin
        lose_fct = 0;
        faults_applied++;
        restart("code error on a received FCT");
        return;
      end
      if (monitor.decoder.error != "") begin
        restart("framing error");
        return;
      end
      if (state == STATE_INIT && hold_left > 0)
        return;

      if (monitor.decoder.init_seen) begin
        if (state == STATE_RUN) begin
          if (!cut_active && !expect_restart)
            error($sformatf("the port sent INIT at cycle %0d while both sides ran, with no cause given", cycle));
          restart("INIT received in RUN");
        end else if (state == STATE_INIT) begin
          state = STATE_READY;
          ready_cycles = 0;
        end
        return;
      end
      if (monitor.decoder.ready_seen) begin
        if (state == STATE_INIT) begin
          state = STATE_READY;
          ready_cycles = 0;
        end else if (state == STATE_READY)
          enter_run();
        return;
      end
      if (state == STATE_RUN)
        foreach (monitor.decoder.fct_vc[i]) begin
          credit[monitor.decoder.fct_vc[i]] += FCT_WORDS;
          fct_from_port[monitor.decoder.fct_vc[i]]++;
          fcts_received++;
          if (fct_watch != null)
            fct_watch.fct_seen(monitor.decoder.fct_vc[i], cycle);
        end
    endfunction

    // FCT REQUESTS
    function void request_fcts();
      if (state != STATE_RUN)
        return;
      for (int v = 0; v < num_vc; v++) begin
        int outstanding = monitor.granted[v] - monitor.spent[v] + FCT_WORDS * queued_fct[v];
        if (hold[v])
          continue;
        if (one_at_a_time) begin
          if (outstanding == 0) begin
            fct_queue.push_back(v);
            queued_fct[v]++;
          end
          continue;
        end
        while (region - 1 - outstanding >= FCT_WORDS) begin
          fct_queue.push_back(v);
          queued_fct[v]++;
          outstanding += FCT_WORDS;
        end
      end
    endfunction

    // FCTs that the test hands out itself, hold or not
    function void grant(int vc, int fcts);
      repeat (fcts) begin
        fct_queue.push_back(vc);
        queued_fct[vc]++;
      end
    endfunction

    function void place_fct(ref bit [63:0] chars, ref bit [7:0] flags, input int at);
      int v = fct_queue.pop_front();
      put_char(chars, flags, at, CODE_FCT, 1);
      put_char(chars, flags, at + 1, 8'(v), 0);
      queued_fct[v]--;
      monitor.granted[v] += FCT_WORDS;
      fcts_sent++;
    endfunction

    // TRANSMIT
    function bit can_start(int v);
      if (queue[v].size() == 0)
        return 0;
      return ignore_credit || credit[v] > 0 || position[v] % 8 != 0;
    endfunction

    function int pick_vc();
      if (vc_sent && (position[last_vc] > 0 || pad_sent[last_vc] > 0) && can_start(last_vc) &&
          $urandom_range(99) >= switch_percent)
        return last_vc;
      for (int step = 1; step <= num_vc; step++) begin
        int v = (last_vc + step) % num_vc;
        if (can_start(v))
          return v;
        if (strict_round_robin && queue[v].size() > 0)
          break;
      end
      if (queued_packets() > 0)
        starved++;
      return -1;
    endfunction

    function void touch(spfi_packet expected, int bytes);
      int last;
      if (expected == null)
        return;
      last = cycle_items.size() - 1;
      if (last >= 0 && cycle_items[last] == expected)
        cycle_bytes[last] = cycle_bytes[last] + bytes;
      else begin
        cycle_items.push_back(expected);
        cycle_bytes.push_back(bytes);
      end
    endfunction

    function void build_run(ref bit [63:0] chars, ref bit [7:0] flags);
      int vc;
      int at = 0;
      int fcts = 0;
      bit marker = 0;

      fill_cycle(chars, flags);
      cycle_items.delete();
      cycle_bytes.delete();
      vc = pick_vc();

      if (vc >= 0) begin
        if (!vc_sent || vc != last_vc || vcs_every_cycle) begin
          if (omit_vcs) begin
            omit_vcs = 0;
            omitted = 1;
            faults_applied++;
          end else begin
            put_char(chars, flags, 0, CODE_VCS, 1);
            put_char(chars, flags, 1, 8'(vc), 0);
            at = 2;
          end
          last_vc = vc;
          vc_sent = 1;
        end
        if (fct_queue.size() > 0 && (fct_age >= 8 || $urandom_range(99) < fct_inside_percent)) begin
          place_fct(chars, flags, at);
          at += 2;
          fcts++;
        end

        while (at < 8 && queue[vc].size() > 0) begin
          spfi_packet packet = queue[vc][0];
          int index = position[vc];
          int length = packet.data.size();
          if (index == 0 && pad_sent[vc] < packet.pad) begin
            pad_sent[vc]++;
            at++;
            continue;
          end
          if (index > 0 && $urandom_range(99) < fill_percent) begin
            at++;
            continue;
          end
          if (index > 0 && at % 2 == 0 && at <= 6 && fcts < max_fcts && fct_queue.size() > 0 &&
              $urandom_range(99) < fct_inside_percent) begin
            place_fct(chars, flags, at);
            at += 2;
            fcts++;
            continue;
          end
          if (index == length && marker)
            break;
          if (index % 8 == 0) begin
            if (!ignore_credit && credit[vc] <= 0)
              break;
            credit[vc]--;
            words_sent[vc]++;
          end

          // first character of a packet
          if (index == 0) begin
            if (marker)
              after_marker_count++;
            if (armed_kind != FAULT_NONE && packet.id == armed_id)
              armed_start = cycle_now;
            expect_of[vc] = null;
            if (length > 0) begin
              spfi_packet expected = packet.copy();
              expected.carried = 0;
              expected.start_cycle = cycle_now;
              expected.start_position = at;
              rx_expect.push(expected);
              expect_of[vc] = expected;
            end
          end

          if (index < length) begin
            put_char(chars, flags, at, packet.data[index], 0);
            touch(expect_of[vc], 1);
            position[vc]++;
            at++;
            continue;
          end

          // end marker
          put_char(chars, flags, at, packet.error_end ? CODE_EEP : CODE_EOP, 1);
          marker = 1;
          if (track_coverage && expect_of[vc] != null)
            coverage[expect_of[vc].start_position][at] = 1;
          touch(expect_of[vc], 0);
          expect_of[vc] = null;
          void'(queue[vc].pop_front());
          position[vc] = 0;
          pad_sent[vc] = 0;
          packets_sent++;
          sent_per_vc[vc]++;
          at++;
          if (!after_marker)
            break;
        end
        data_cycles++;
        last_data_cycle = cycle_now;
      end

      // trailing FCTs
      while (fct_queue.size() > 0 && fcts < max_fcts) begin
        if (at % 2 != 0)
          at++;
        if (at > 6)
          break;
        place_fct(chars, flags, at);
        at += 2;
        fcts++;
      end
      fct_age = fct_queue.size() > 0 ? fct_age + 1 : 0;
    endfunction

    // Commits the bytes of the cycle just built, unless our receiver does not take it.
    function void commit(bit damaged);
      if (damaged && !cut_active)
        cut();
      else if (cut_active)
        foreach (cycle_items[i])
          cycle_items[i].truncate_at(cycle_items[i].carried);
      else
        foreach (cycle_items[i])
          cycle_items[i].carried += cycle_bytes[i];
      cycle_items.delete();
      cycle_bytes.delete();
    endfunction

    function void transmit(output bit [63:0] chars, output bit [7:0] flags, output bit [3:0] valid, output bit [3:0] code_error);
      int kind = FAULT_NONE;
      int at = 0;
      chars = 0;
      flags = 0;
      valid = 0;
      code_error = 0;
      if (!powered)
        return;
      if (pause_left > 0) begin
        pause_left--;
        return;
      end
      if (script.size() > 0) begin
        {flags, chars} = script.pop_front();
        valid = 4'hF;
        return;
      end
      if (force_init) begin
        force_init = 0;
        if (state == STATE_RUN)
          restart("forced INIT");
      end
      valid = 4'hF;
      if (state == STATE_INIT) begin
        handshake_cycle(chars, flags, CODE_INIT);
        return;
      end
      if (state == STATE_READY) begin
        handshake_cycle(chars, flags, CODE_READY);
        ready_cycles++;
        return;
      end
      request_fcts();
      build_run(chars, flags);

      if (next_kind != FAULT_NONE) begin
        kind = next_kind;
        at = next_position;
        next_kind = FAULT_NONE;
      end else if (armed_kind != FAULT_NONE && armed_start >= 0 && cycle_now - armed_start == armed_position / 8) begin
        kind = armed_kind;
        at = armed_position % 8;
        armed_kind = FAULT_NONE;
        armed_start = -1;
      end
      if (kind != FAULT_NONE) begin
        apply_fault(chars, flags, code_error, valid, kind, at, num_vc, unknown_code);
        faults_applied++;
      end
      commit(kind != FAULT_NONE || omitted);
      omitted = 0;
    endfunction
  endclass

endpackage
