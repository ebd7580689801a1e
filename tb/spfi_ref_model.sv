package spfi_ref_pkg;

  // CHARACTER CODES
  localparam bit [7:0] CODE_EOP   = 8'hFD;
  localparam bit [7:0] CODE_EEP   = 8'hFE;
  localparam bit [7:0] CODE_FILL  = 8'h7C;
  localparam bit [7:0] CODE_VCS   = 8'h1C;
  localparam bit [7:0] CODE_FCT   = 8'h5C;
  localparam bit [7:0] CODE_INIT  = 8'h9C;
  localparam bit [7:0] CODE_READY = 8'hDC;

  localparam int MAX_VC    = 8;
  localparam int FCT_WORDS = 8;

  // LINK STATES
  localparam int STATE_OFF   = 0;
  localparam int STATE_INIT  = 1;
  localparam int STATE_READY = 2;
  localparam int STATE_RUN   = 3;

  // ERR BITS
  localparam int ERR_CODE      = 0;
  localparam int ERR_ALIGN     = 1;
  localparam int ERR_FRAMING   = 2;
  localparam int ERR_TIMEOUT   = 3;
  localparam int ERR_INIT_RUN  = 4;
  localparam int ERR_OVERFLOW  = 5;
  localparam int ERR_TKEEP     = 6;
  localparam int ERR_TDEST     = 7;
  localparam int ERR_RANGE     = 8;

  // SIZES
  function automatic int region_words(int num_vc);
    return 2 * (256 / num_vc);
  endfunction

  function automatic int advertised_words(int num_vc);
    return FCT_WORDS * ((region_words(num_vc) - 1) / FCT_WORDS);
  endfunction

  function automatic int packet_words(int length);
    return (length + 8) / 8;
  endfunction

  // Cycles of a packet that starts with VCS and meets nothing else.
  function automatic int packet_cycles(int length);
    return (length + 10) / 8;
  endfunction

  function automatic bit is_control(bit [7:0] code);
    return code == CODE_VCS || code == CODE_FCT || code == CODE_INIT || code == CODE_READY;
  endfunction

  function automatic bit [7:0] low_keep(int bytes);
    if (bytes >= 8)
      return 8'hFF;
    return 8'((1 << bytes) - 1);
  endfunction

  function automatic bit keep_contiguous(bit [7:0] keep);
    bit [7:0] shifted = 0;
    if (keep == 0)
      return 0;
    shifted = keep;
    while (!shifted[0])
      shifted = shifted >> 1;
    return ((shifted + 8'd1) & shifted) == 0;
  endfunction

  // PACKET
  class spfi_packet;
    int unsigned id = 0;
    int vc = 0;
    bit [7:0] data[$];
    bit error_end = 0;
    int stamp[$];               // cycle in which each byte was carried
    int pad = 0;                    // FILL characters ahead of the first byte
    int carried = 0;                // bytes in cycles that the receiver took
    int start_cycle = 0;
    int start_position = 0;
    int end_cycle = 0;
    int end_position = 0;
    // delivery on m_axis
    bit whole_ok = 0;
    int shortest = 0;               // shortest truncated delivery, bytes
    int longest = 0;                // longest truncated delivery, bytes
    bit may_drop = 0;
    // presence on the link
    bit optional = 0;
    bit closed = 0;

    function new(int unsigned id_value = 0, int vc_value = 0);
      id = id_value;
      vc = vc_value;
      whole_ok = 1;
      shortest = -1;
      longest = -1;
    endfunction

    function spfi_packet copy();
      spfi_packet other = new(id, vc);
      other.data = data;
      other.error_end = error_end;
      other.stamp = stamp;
      other.pad = pad;
      other.carried = carried;
      other.start_cycle = start_cycle;
      other.start_position = start_position;
      other.end_cycle = end_cycle;
      other.end_position = end_position;
      other.whole_ok = whole_ok;
      other.shortest = shortest;
      other.longest = longest;
      other.may_drop = may_drop;
      other.optional = optional;
      other.closed = closed;
      return other;
    endfunction

    function void randomize_data(int length);
      data.delete();
      for (int i = 0; i < length; i++)
        data.push_back(8'($urandom()));
    endfunction

    function string describe();
      return $sformatf("packet %0d VC %0d, %0d bytes, %s", id, vc, data.size(), error_end ? "EEP" : "EOP");
    endfunction

    // Truncation to the whole words of the first bytes bytes, ended by the restart's EEP.
    function void truncate_at(int bytes);
      whole_ok = 0;
      shortest = 8 * (bytes / 8);
      longest = shortest;
      may_drop = shortest == 0;
    endfunction

    // Truncation somewhere between two byte counts, or the whole packet where allowed.
    function void truncate_between(int safe_bytes, int seen_bytes, bit whole_possible);
      whole_ok = whole_possible;
      shortest = 8 * (safe_bytes / 8);
      longest = 8 * (seen_bytes / 8);
      may_drop = shortest == 0;
    endfunction
  endclass

  function automatic bit same_bytes(const ref bit [7:0] a[$], const ref bit [7:0] b[$]);
    if (a.size() != b.size())
      return 0;
    foreach (a[i])
      if (a[i] != b[i])
        return 0;
    return 1;
  endfunction

  function automatic bit is_prefix(const ref bit [7:0] part[$], const ref bit [7:0] whole[$]);
    if (part.size() > whole.size())
      return 0;
    foreach (part[i])
      if (part[i] != whole[i])
        return 0;
    return 1;
  endfunction

  function automatic int first_difference(const ref bit [7:0] a[$], const ref bit [7:0] b[$]);
    int length = a.size() < b.size() ? a.size() : b.size();
    for (int i = 0; i < length; i++)
      if (a[i] != b[i])
        return i;
    return length;
  endfunction

  // EXPECTED DELIVERY ON M_AXIS
  class spfi_rx_expect;
    spfi_packet queue[MAX_VC][$];
    int delivered[MAX_VC] = '{default: 0};
    int delivered_error[MAX_VC] = '{default: 0};
    int truncated[MAX_VC] = '{default: 0};
    int dropped[MAX_VC] = '{default: 0};

    function void push(spfi_packet packet);
      queue[packet.vc].push_back(packet);
    endfunction

    function void clear();
      for (int v = 0; v < MAX_VC; v++)
        queue[v].delete();
    endfunction

    function void clear_counts();
      for (int v = 0; v < MAX_VC; v++) begin
        delivered[v] = 0;
        delivered_error[v] = 0;
        truncated[v] = 0;
        dropped[v] = 0;
      end
    endfunction

    // Packets that must still arrive
    function int pending(int vc);
      int count = 0;
      foreach (queue[vc][i])
        if (!queue[vc][i].may_drop)
          count++;
      return count;
    endfunction

    function int pending_all();
      int count = 0;
      for (int v = 0; v < MAX_VC; v++)
        count += pending(v);
      return count;
    endfunction

    function int queued(int vc);
      return queue[vc].size();
    endfunction

    // Packets that may still arrive are given up once the bench knows that nothing more can come.
    function void forget_droppable();
      for (int v = 0; v < MAX_VC; v++)
        while (queue[v].size() > 0 && queue[v][0].may_drop) begin
          void'(queue[v].pop_front());
          dropped[v]++;
        end
    endfunction

    function string accept(int vc, const ref bit [7:0] data[$], bit error_end);
      spfi_packet head;
      string skipped = "";
      while (queue[vc].size() > 0) begin
        head = queue[vc][0];
        if (head.whole_ok && error_end == head.error_end && same_bytes(data, head.data)) begin
          void'(queue[vc].pop_front());
          delivered[vc]++;
          if (error_end)
            delivered_error[vc]++;
          return "";
        end
        if (error_end && data.size() > 0 && data.size() % 8 == 0 && head.shortest >= 0 &&
            data.size() >= head.shortest && data.size() <= head.longest && data.size() <= head.data.size() &&
            is_prefix(data, head.data)) begin
          void'(queue[vc].pop_front());
          delivered[vc]++;
          delivered_error[vc]++;
          truncated[vc]++;
          return "";
        end
        if (!head.may_drop)
          break;
        void'(queue[vc].pop_front());
        dropped[vc]++;
        skipped = $sformatf("%s (after dropping %s)", skipped, head.describe());
      end
      if (queue[vc].size() == 0)
        return $sformatf("m_axis delivered %0d bytes on VC %0d with tuser %0d, but nothing is expected there%s",
                         data.size(), vc, error_end, skipped);
      head = queue[vc][0];
      if (head.whole_ok)
        return $sformatf("m_axis VC %0d: expected %s%s, seen %0d bytes with tuser %0d, first difference at byte %0d%s",
                         vc, head.describe(), head.shortest >= 0 ? $sformatf(" or %0d to %0d bytes with EEP", head.shortest, head.longest) : "",
                         data.size(), error_end, first_difference(data, head.data), skipped);
      return $sformatf("m_axis VC %0d: expected %s cut to %0d to %0d bytes with EEP, seen %0d bytes with tuser %0d, first difference at byte %0d%s",
                       vc, head.describe(), head.shortest, head.longest, data.size(), error_end, first_difference(data, head.data), skipped);
    endfunction
  endclass

  // EXPECTED PACKETS ON THE LINK
  class spfi_tx_expect;
    spfi_packet queue[MAX_VC][$];
    int loss_budget = 0;            // cycles that may vanish in the transmit pipeline at restarts
    int lost_cycles[MAX_VC];        // cycles of the packets lost since the restart, all but the last
    int last_cycles[MAX_VC];        // cycles of the last packet lost, or 0
    int lost = 0;
    int aborted = 0;
    int sent[MAX_VC] = '{default: 0};

    function void push(spfi_packet packet);
      queue[packet.vc].push_back(packet);
    endfunction

    function void clear();
      for (int v = 0; v < MAX_VC; v++)
        queue[v].delete();
      restart(0);
    endfunction

    // Each restart gives a fresh budget; losses are charged to the latest restart.
    function void restart(int budget);
      loss_budget = budget;
      lost_cycles = '{default: 0};
      last_cycles = '{default: 0};
    endfunction

    // A cycle carries the data of one packet at most, so a packet whose end marker was issued took a cycle
    // for every 8 characters of data and end marker. A VC loses at most one packet that was still open at
    // the restart, the last one that it loses, and only the first cycle of that one need have been in the
    // pipeline.
    function int charged();
      int total = 0;
      for (int v = 0; v < MAX_VC; v++)
        if (last_cycles[v] > 0)
          total += lost_cycles[v] + 1;
      return total;
    endfunction

    function int pending(int vc);
      int count = 0;
      foreach (queue[vc][i])
        if (!queue[vc][i].optional)
          count++;
      return count;
    endfunction

    function int pending_all();
      int count = 0;
      for (int v = 0; v < MAX_VC; v++)
        count += pending(v);
      return count;
    endfunction

    // Drops heads that the link may never carry, charging the budget.
    function bit skip_head(int vc);
      spfi_packet head = queue[vc][0];
      if (head.optional) begin
        void'(queue[vc].pop_front());
        return 1;
      end
      if (head.closed) begin
        int earlier = lost_cycles[vc];
        int last = last_cycles[vc];
        lost_cycles[vc] += last_cycles[vc];
        last_cycles[vc] = packet_words(head.data.size());
        if (charged() <= loss_budget) begin
          lost++;
          void'(queue[vc].pop_front());
          return 1;
        end
        lost_cycles[vc] = earlier;
        last_cycles[vc] = last;
      end
      return 0;
    endfunction

    function string complete(int vc, const ref bit [7:0] data[$], bit error_end);
      spfi_packet head;
      while (queue[vc].size() > 0) begin
        head = queue[vc][0];
        if (head.closed && head.error_end == error_end && same_bytes(data, head.data)) begin
          void'(queue[vc].pop_front());
          sent[vc]++;
          return "";
        end
        if (!skip_head(vc))
          break;
      end
      if (queue[vc].size() == 0)
        return $sformatf("link carried %0d bytes with %s on VC %0d, but no packet of that VC is waiting",
                         data.size(), error_end ? "EEP" : "EOP", vc);
      head = queue[vc][0];
      return $sformatf("link VC %0d: expected %s%s, seen %0d bytes with %s, first difference at byte %0d",
                       vc, head.describe(), head.closed ? "" : " (still open on s_axis)", data.size(),
                       error_end ? "EEP" : "EOP", first_difference(data, head.data));
    endfunction

    // The part of a packet that left before a restart, which is never sent again.
    function string abort(int vc, const ref bit [7:0] data[$]);
      spfi_packet head;
      while (queue[vc].size() > 0) begin
        head = queue[vc][0];
        if (is_prefix(data, head.data)) begin
          void'(queue[vc].pop_front());
          aborted++;
          return "";
        end
        if (!skip_head(vc))
          break;
      end
      if (queue[vc].size() == 0)
        return $sformatf("link carried a partial packet of %0d bytes on VC %0d before a restart, but nothing was waiting", data.size(), vc);
      return $sformatf("link VC %0d: the partial packet of %0d bytes before a restart is no prefix of %s",
                       vc, data.size(), queue[vc][0].describe());
    endfunction
  endclass

  // TRANSMIT PACKER
  class spfi_packer_model;
    int num_vc = 0;
    spfi_tx_expect expect_link;
    spfi_packet open;
    bit dropping = 0;
    int unsigned next_id = 0;
    bit [10:0] err_bits = 0;
    int format_errors = 0;
    int dropped = 0;
    int packets = 0;
    int stored_words[MAX_VC] = '{default: 0};   // words written per VC, for the room rule
    int open_words = 0;

    function new(spfi_tx_expect link);
      expect_link = link;
      next_id = 1;
    endfunction

    function void reset();
      open = null;
      dropping = 0;
      err_bits = 0;
      format_errors = 0;
      dropped = 0;
      for (int v = 0; v < MAX_VC; v++)
        stored_words[v] = 0;
    endfunction

    function bit idle();
      return open == null && !dropping;
    endfunction

    function void close_open(bit error_end);
      open.error_end = error_end;
      open.closed = 1;
      if (open.data.size() == 0)
        open.optional = 1;
      stored_words[open.vc] += packet_words(open.data.size()) - open_words;
      packets++;
      open = null;
    endfunction

    function void beat(bit [63:0] data, bit [7:0] keep, bit last, bit [2:0] dest, bit user);
      if (dropping) begin
        dropping = !last;
        return;
      end

      if (open == null) begin
        if (dest >= num_vc) begin
          err_bits[ERR_RANGE] = 1;
          dropped++;
          dropping = !last;
          return;
        end
        open = new(next_id++, dest);
        open_words = 0;
        expect_link.push(open);
      end else if (dest != open.vc) begin
        err_bits[ERR_TDEST] = 1;
        format_errors++;
        close_open(1);
        dropping = !last;
        return;
      end

      if ((!last && keep != 8'hFF) || (last && !keep_contiguous(keep))) begin
        err_bits[ERR_TKEEP] = 1;
        format_errors++;
        close_open(1);
        dropping = !last;
        return;
      end

      for (int b = 0; b < 8; b++)
        if (keep[b])
          open.data.push_back(data[8*b +: 8]);
      if (last)
        close_open(user);
      else begin
        stored_words[open.vc]++;
        open_words++;
      end
    endfunction
  endclass

  // LINK RECEIVER
  // Decodes one cycle of eight characters by the framing rules. A cycle that breaks a rule changes no state.
  class spfi_link_decoder;
    int num_vc = 0;
    int cycle_vc = 0;
    bit vc_known = 0;
    spfi_packet open[MAX_VC];
    int unsigned next_id = 0;

    // results of the last cycle
    string error;
    string narrow;
    bit init_seen = 0;
    bit ready_seen = 0;
    bit vcs_seen = 0;
    bit data_seen = 0;
    int fct_vc[$];
    int word_starts[MAX_VC] = '{default: 0};
    spfi_packet done[$];
    int data_vc = 0;
    int fcts_ahead_of_data = 0;   // running count of FCTs placed before the data of their cycle

    function new(int vc_count);
      num_vc = vc_count;
      next_id = 1;
    endfunction

    function void restart(ref spfi_packet partial[$]);
      partial.delete();
      for (int v = 0; v < MAX_VC; v++) begin
        if (open[v] != null)
          partial.push_back(open[v]);
        open[v] = null;
      end
      vc_known = 0;
    endfunction

    function int open_bytes(int vc);
      return open[vc] == null ? 0 : open[vc].data.size();
    endfunction

    function void decode(bit [63:0] chars, bit [7:0] flags, int stamp, bit running);
      bit [7:0] c[8];
      int kind[8];              // 0 data, 1 end marker, 2 fill, 3 VCS, 4 FCT, 5 INIT, 6 READY, 7 parameter
      int markers = 0;
      int vc_of_cycle;
      bit has_payload = 0;
      int first = -1;
      int last = -1;
      int fcts_before = 0;
      int fcts = 0;

      error = "";
      narrow = "";
      init_seen = 0;
      ready_seen = 0;
      vcs_seen = 0;
      data_seen = 0;
      fct_vc.delete();
      done.delete();
      for (int v = 0; v < MAX_VC; v++)
        word_starts[v] = 0;
      for (int i = 0; i < 8; i++)
        c[i] = chars[8*i +: 8];

      // CHECK THE RULES
      for (int i = 0; i < 8; i++) begin
        if (!flags[i]) begin
          kind[i] = 0;
          has_payload = 1;
          continue;
        end
        case (c[i])
          CODE_EOP, CODE_EEP: begin
            kind[i] = 1;
            has_payload = 1;
            markers++;
            if (markers > 1 && error == "")
              error = $sformatf("second end marker at character %0d", i);
          end
          CODE_FILL:
            kind[i] = 2;
          CODE_VCS, CODE_FCT, CODE_INIT, CODE_READY: begin
            kind[i] = c[i] == CODE_VCS ? 3 : c[i] == CODE_FCT ? 4 : c[i] == CODE_INIT ? 5 : 6;
            if (i % 2 != 0) begin
              if (error == "")
                error = $sformatf("control code 0x%02x at odd character %0d", c[i], i);
            end else if (flags[i+1]) begin
              if (error == "")
                error = $sformatf("parameter of control code 0x%02x at character %0d has its K flag", c[i], i);
            end else begin
              bit [7:0] parameter_byte = c[i+1];
              kind[i+1] = 7;
              if (c[i] == CODE_VCS && i != 0 && error == "")
                error = $sformatf("VCS at character %0d", i);
              if ((c[i] == CODE_VCS || c[i] == CODE_FCT) && error == "") begin
                if (parameter_byte[7:3] != 0)
                  error = $sformatf("parameter 0x%02x of control code 0x%02x has spare bits set", parameter_byte, c[i]);
                else if (parameter_byte[2:0] >= num_vc)
                  error = $sformatf("control code 0x%02x names VC %0d", c[i], parameter_byte[2:0]);
              end
              if ((c[i] == CODE_INIT || c[i] == CODE_READY) && parameter_byte != 0 && error == "")
                error = $sformatf("parameter 0x%02x of control code 0x%02x is not zero", parameter_byte, c[i]);
              i++;
            end
          end
          default: begin
            kind[i] = 2;
            if (error == "")
              error = $sformatf("unknown K code 0x%02x at character %0d", c[i], i);
          end
        endcase
      end
      if (error == "" && running && has_payload && !vc_known && !(flags[0] && c[0] == CODE_VCS))
        error = "first data cycle after a restart lacks VCS";
      if (error != "")
        return;

      // NARROW FORM OF OUR TRANSMITTER
      for (int i = 0; i < 8; i++)
        if (kind[i] == 0 || kind[i] == 1) begin
          if (first < 0)
            first = i;
          last = i;
        end
      for (int i = 0; i < 8; i++) begin
        if (kind[i] == 4) begin
          fcts++;
          if (first >= 0 && i < first)
            fcts_before++;
          if (first >= 0 && i > first && i < last && narrow == "")
            narrow = $sformatf("FCT at character %0d inside the data", i);
        end
        if (kind[i] == 2 && first >= 0 && i < first && narrow == "")
          narrow = $sformatf("FILL at character %0d ahead of the data", i);
        if (kind[i] == 2 && first >= 0 && i > first && i < last && narrow == "")
          narrow = $sformatf("FILL at character %0d inside the data", i);
        if (kind[i] == 1 && i != last && narrow == "")
          narrow = $sformatf("data after the end marker at character %0d", i);
        if (kind[i] == 3 && first < 0 && narrow == "")
          narrow = "VCS in a cycle without data";
      end
      fcts_ahead_of_data += fcts_before;
      if (fcts_before > 1 && narrow == "")
        narrow = "two FCTs ahead of the data";
      if (fcts > 2 && narrow == "")
        narrow = $sformatf("%0d FCTs in one cycle", fcts);

      // APPLY
      vc_of_cycle = cycle_vc;
      for (int i = 0; i < 8; i++) begin
        case (kind[i])
          3: begin
            vc_of_cycle = c[i+1][2:0];
            cycle_vc = vc_of_cycle;
            vc_known = 1;
            vcs_seen = 1;
          end
          4:
            fct_vc.push_back(c[i+1][2:0]);
          5:
            init_seen = 1;
          6:
            ready_seen = 1;
          0, 1: begin
            spfi_packet packet = open[vc_of_cycle];
            data_seen = 1;
            if (packet == null) begin
              packet = new(next_id++, vc_of_cycle);
              packet.start_cycle = stamp;
              packet.start_position = i;
              open[vc_of_cycle] = packet;
            end
            if (packet.data.size() % 8 == 0)
              word_starts[vc_of_cycle]++;
            if (kind[i] == 0) begin
              packet.data.push_back(c[i]);
              packet.stamp.push_back(stamp);
            end else begin
              packet.error_end = c[i] == CODE_EEP;
              packet.closed = 1;
              packet.end_cycle = stamp;
              packet.end_position = i;
              done.push_back(packet);
              open[vc_of_cycle] = null;
            end
          end
          default: ;
        endcase
      end
      data_vc = vc_of_cycle;
    endfunction
  endclass

endpackage
