`timescale 1ns/1ps

module spfi_isolation_tb;

`include "spfi_harness.vh"
`include "link_force.vh"
`include "core_watch.vh"

  localparam ISOLATED_CYCLES = 400;

  integer num_vc = 0;
  integer failures = 0;
  string first_failure = "";

  task fail(input string text);
    begin
      if (failures == 0)
        first_failure = text;
      if (failures < 20)
        $display("ERROR at cycle %0d: %s", cycle, text);
      failures = failures + 1;
    end
  endtask

  // PACKET CONTENTS
  function [7:0] packet_byte(input integer vc, input integer packet, input integer index);
    packet_byte = vc * 37 + packet * 11 + index * 3 + 8'h5A;
  endfunction

  function integer packet_length(input integer vc, input integer packet);
    packet_length = 1 + (vc * 7 + packet * 13) % 40;
  endfunction

  // SOURCE
  // Sends packets round robin over the first source_vcs VCs until sent reaches send_target. A VC at
  // NUM_VC is taken and dropped by the packer, and counted in TX_DROPPED.
  integer send_target = 0;
  integer sent = 0;
  integer source_vcs = 1;
  integer source_vc = 0;
  integer source_index = 0;
  integer tx_packets [0:7];

  task load_beat;
    integer length, count, k;
    reg [63:0] data;
    reg [7:0]  keep;
    begin
      length = packet_length(source_vc, tx_packets[source_vc]);
      count = length - source_index < 8 ? length - source_index : 8;
      data = 64'd0;
      keep = 8'd0;
      for (k = 0; k < count; k = k + 1) begin
        data[8*k +: 8] = packet_byte(source_vc, tx_packets[source_vc], source_index + k);
        keep[k] = 1'b1;
      end
      s_axis_tdata <= #1 data;
      s_axis_tkeep <= #1 keep;
      s_axis_tlast <= #1 (source_index + count >= length);
      s_axis_tdest <= #1 source_vc;
      s_axis_tvalid <= #1 1'b1;
    end
  endtask

  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      source_index = source_index + 8;
      if (s_axis_tlast) begin
        tx_packets[source_vc] = tx_packets[source_vc] + 1;
        sent = sent + 1;
        source_index = 0;
        source_vc = (source_vc + 1) % source_vcs;
      end
    end
    if (sent < send_target)
      load_beat;
    else
      s_axis_tvalid <= #1 1'b0;
  end

  // SINK
  integer received = 0;
  integer rx_packets [0:7];
  integer rx_index [0:7];

  function integer keep_count(input [7:0] keep);
    integer k;
    begin
      keep_count = 0;
      for (k = 0; k < 8; k = k + 1)
        keep_count = keep_count + keep[k];
    end
  endfunction

  always @(posedge core_clk) begin : sink
    integer vc, k;
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      vc = m_axis_tdest;
      for (k = 0; k < 8; k = k + 1)
        if (m_axis_tkeep[k] && m_axis_tdata[8*k +: 8] !== packet_byte(vc, rx_packets[vc], rx_index[vc] + k))
          fail("m_axis data differs from the packet sent");
      if (m_axis_tuser !== 1'b0)
        fail("m_axis packet ended with EEP");
      rx_index[vc] = rx_index[vc] + keep_count(m_axis_tkeep);
      if (m_axis_tlast) begin
        if (rx_index[vc] != packet_length(vc, rx_packets[vc]))
          fail("m_axis packet length differs from the packet sent");
        rx_packets[vc] = rx_packets[vc] + 1;
        rx_index[vc] = 0;
        received = received + 1;
      end
    end
  end

  // WATCH
  // Sampled at the falling edge, half a cycle away from every register update.
  reg     watching = 1'b0;
  integer watched_cycles = 0;
  integer unknown_bits = 0;
  integer unknown_ports = 0;
  reg [WATCH_BITS-1:0] reported;

  localparam PORT_BITS = 123;

  wire [PORT_BITS-1:0] checked_ports = {s_axis_tready, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tdest,
                                m_axis_tuser, m_axis_tvalid, apb_prdata, apb_pready, apb_pslverr,
                                link_iso, link_pwr_req, scan_out};

  always @(negedge core_clk) begin : watch
    integer index;
    if (watching) begin
      watched_cycles = watched_cycles + 1;
      if (^watch_bits === 1'bx) begin
        for (index = 0; index < WATCH_BITS; index = index + 1) begin
          if (watch_bits[index] !== 1'b0 && watch_bits[index] !== 1'b1 && !reported[index]) begin
            reported[index] = 1'b1;
            unknown_bits = unknown_bits + 1;
            fail($sformatf("core bit unknown: %0s", watch_name(index)));
          end
        end
      end
      if (^checked_ports === 1'bx) begin
        unknown_ports = unknown_ports + 1;
        fail("output port unknown");
        $display("  s_axis_tready %b m_axis %h %b %b %b %b %b apb %h %b %b link_iso %b link_pwr_req %b scan_out %b",
                 s_axis_tready, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tdest, m_axis_tuser,
                 m_axis_tvalid, apb_prdata, apb_pready, apb_pslverr, link_iso, link_pwr_req, scan_out);
      end
    end
  end

  // FORCES
  // The link outputs go unknown at the first falling edge with the clamps on, and come back when the
  // board switches VDD_LINK on again, while the sequencer still holds the link reset.
  reg forced = 1'b0;
  integer forced_cycles = 0;

  always @(negedge core_clk) begin
    if (forced)
      forced_cycles = forced_cycles + 1;
  end

  task force_link;
    begin
      @(negedge core_clk);
      while (link_iso !== 1'b1)
        @(negedge core_clk);
      force_link_outputs;
      lane_mode = LANES_UNKNOWN;
      forced = 1'b1;
      #0.1;
      if (lane_tx_valid !== 4'bxxxx)
        fail("the forces did not reach the lane outputs");
      $display("[cycle %0d] link outputs forced unknown", cycle);
    end
  endtask

  always @(posedge supply_on) begin
    if (forced) begin
      #1;
      release_link_outputs;
      lane_mode = LANES_LOOPBACK;
      forced = 1'b0;
      $display("[cycle %0d] VDD_LINK on, link outputs released", cycle);
    end
  end

  // SEQUENCE
  task wait_status(input integer bit_index, input integer limit);
    integer polls;
    begin
      polls = 0;
      apb_read(REG_STATUS);
      while (!apb_rdata[bit_index] && polls < limit) begin
        polls = polls + 1;
        apb_read(REG_STATUS);
      end
    end
  endtask

  task wait_run(input integer limit);
    integer polls;
    begin
      polls = 0;
      apb_read(REG_STATUS);
      while (apb_rdata[1:0] !== LINK_RUN && polls < limit) begin
        polls = polls + 1;
        apb_read(REG_STATUS);
      end
      if (apb_rdata[1:0] !== LINK_RUN)
        fail("link did not reach RUN");
    end
  endtask

  task wait_received(input integer count, input integer limit);
    integer waited;
    begin
      waited = 0;
      while (received < count && waited < limit) begin
        waited = waited + 1;
        @(posedge core_clk);
      end
      if (received < count)
        fail("packets sent were not all delivered on m_axis");
    end
  endtask

  task register_traffic;
    integer vc;
    begin
      apb_read(REG_STATUS);
      if (apb_rdata[2] !== 1'b1)
        fail("STATUS does not show the clamps on");
      apb_read(REG_ERR);
      apb_read(REG_RESTARTS);
      apb_write(REG_RESTARTS, 32'd0);
      apb_read(REG_TX_DROPPED);
      apb_read(REG_TX_FMT_ERR);
      for (vc = 0; vc < num_vc; vc = vc + 1) begin
        apb_read(REG_TX_PKTS + 16 * vc);
        apb_read(REG_RX_PKTS + 16 * vc);
        apb_read(REG_RX_ERR + 16 * vc);
      end
      apb_write(REG_TX_PKTS, 32'd0);
    end
  endtask

  integer vc_index;
  integer first_run_packets;
  integer isolated_packets;
  integer dropped_packets;
  integer start_cycle;

  initial begin
    reported = {WATCH_BITS{1'b0}};
    for (vc_index = 0; vc_index < 8; vc_index = vc_index + 1) begin
      tx_packets[vc_index] = 0;
      rx_packets[vc_index] = 0;
      rx_index[vc_index] = 0;
    end

    apply_resets;
    repeat (30) @(posedge core_clk);
    apb_read(REG_ID);
    num_vc = apb_rdata[3:0];
    if (apb_error || num_vc < 1 || num_vc > 8) begin
      fail("ID register unreadable");
      num_vc = 1;
    end

    // Memory test, so that every macro output holds a known word
    apb_write(REG_CTRL, 32'd2);
    wait_status(9, 400);
    if (apb_rdata[10] !== 1'b1)
      fail("memory test did not pass");

    // Link up through the loopback
    lane_mode = LANES_LOOPBACK;
    apb_write(REG_CTRL, 32'd1);
    wait_run(400);
    first_run_packets = 2 * num_vc;
    source_vcs = num_vc;
    send_target = first_run_packets;
    wait_received(first_run_packets, 3000);
    $display("[cycle %0d] link in RUN, %0d packets looped back", cycle, received);

    // Link off as software does it
    apb_write(REG_CTRL, 32'd0);
    force_link;
    watching = 1'b1;
    start_cycle = cycle;

    // Core traffic with the link unpowered
    source_vcs = num_vc < 8 ? num_vc + 1 : num_vc;
    send_target = first_run_packets + 3 * source_vcs;
    while (cycle - start_cycle < ISOLATED_CYCLES)
      register_traffic;
    if (sent != send_target)
      fail("s_axis did not take the packets while the link was off");
    if (received != first_run_packets)
      fail("m_axis delivered a packet while the link was off");
    dropped_packets = num_vc < 8 ? tx_packets[num_vc] : 0;
    isolated_packets = send_target - first_run_packets - dropped_packets;
    apb_read(REG_TX_DROPPED);
    if (apb_rdata !== dropped_packets)
      fail("TX_DROPPED did not count the packets for a VC at NUM_VC");

    // Link on again, and the queued packets must arrive
    apb_write(REG_CTRL, 32'd1);
    wait_run(400);
    wait_received(first_run_packets + isolated_packets, 3000);
    repeat (20) @(posedge core_clk);

    if (failures == 0)
      $display("PASS check_isolation %0d cycles isolated, %0d core bits and %0d port bits known in %0d cycles, %0d link nets forced, %0d of %0d packets through after power-up",
               forced_cycles, WATCH_BITS, PORT_BITS, watched_cycles, FORCED_NETS, received - first_run_packets, isolated_packets);
    else
      $display("FAIL check_isolation %0d unknown core bits, %0d cycles with an unknown port, %0d errors, first: %s",
               unknown_bits, unknown_ports, failures, first_failure);
    $finish;
  end

  initial begin
    #(2.0e5);
    fail("watchdog: the run did not finish");
    $display("FAIL check_isolation watchdog after 200 us, first error: %s", first_failure);
    $finish;
  end

endmodule
