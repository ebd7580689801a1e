`timescale 1ns/1ps

module parity_tb;

`include "spfi_harness.vh"

  localparam LENGTH = 20;

  // ERR value after the packet, set by the check for each fault
  localparam [31:0] EXPECTED_ERR = `EXPECTED_ERR;

  integer failures = 0;

  task fail(input string text);
    begin
      failures = failures + 1;
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  // SOURCE
  // One packet on VC 0, so that its first word is word 0 of the region: address 0 of bank 0 in both buffers
  reg [7:0] packet [0:LENGTH-1];
  integer   sent = 0;
  integer   byte_index;

  task send_packet;
    integer count;
    begin
      while (sent < LENGTH) begin
        @(posedge core_clk);
        #1;
        count = LENGTH - sent > 8 ? 8 : LENGTH - sent;
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
          s_axis_tdata[8*byte_index +: 8] = byte_index < count ? packet[sent + byte_index] : 8'h00;
        s_axis_tkeep = (8'hFF >> (8 - count));
        s_axis_tlast = sent + count >= LENGTH;
        s_axis_tdest = 3'd0;
        s_axis_tvalid = 1'b1;
        @(posedge core_clk);
        while (s_axis_tready !== 1'b1)
          @(posedge core_clk);
        sent = sent + count;
        #1;
        s_axis_tvalid = 1'b0;
      end
    end
  endtask

  // SINK
  integer received = 0;
  integer delivered = 0;
  integer wrong = 0;

  always @(posedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
        if (m_axis_tkeep[byte_index] === 1'b1) begin
          if (received >= LENGTH || m_axis_tdata[8*byte_index +: 8] !== packet[received])
            wrong = wrong + 1;
          received = received + 1;
        end
      if (m_axis_tlast === 1'b1)
        delivered = delivered + 1;
    end
  end

  // TIMING
  // The faulty macro calls faulty_read at the edge that reads the word, and the capture register takes
  // the word at the next edge. Bit 10 of ERR must then be set on the third edge after that one.
  localparam TX_PARITY_EDGES = 3;

`ifdef RTL_PROBES
  wire tx_parity_bit = dut.u_regs.err_reg[10];
  wire rx_parity_bit = dut.u_regs.err_reg[9];
`else
  wire tx_parity_bit = dut.\u_regs.err_reg[10] ;
  wire rx_parity_bit = dut.\u_regs.err_reg[9] ;
`endif

  real read_time = -1.0;
  integer tx_edges = -1;
  integer rx_edges = -1;

  task faulty_read;
    if (read_time < 0.0)
      read_time = $realtime;
  endtask

  always @(posedge tx_parity_bit)
    if (read_time >= 0.0 && tx_edges < 0)
      tx_edges = $rtoi(($realtime - read_time) / CORE_PERIOD + 0.5) - 1;

  always @(posedge rx_parity_bit)
    if (read_time >= 0.0 && rx_edges < 0)
      rx_edges = $rtoi(($realtime - read_time) / CORE_PERIOD + 0.5) - 1;

  // SEQUENCE
  integer polls;
  reg [31:0] err_value;
  reg [31:0] tx_packets;
  reg [31:0] rx_packets;
  string     timing;

  initial begin
    for (byte_index = 0; byte_index < LENGTH; byte_index = byte_index + 1)
      packet[byte_index] = 8'h31 + 8'd7 * byte_index[7:0];
    apply_resets;
    repeat (30) @(posedge core_clk);

    lane_mode = LANES_LOOPBACK;
    apb_write(REG_CTRL, 32'd1);
    polls = 0;
    apb_read(REG_STATUS);
    while (apb_rdata[1:0] !== LINK_RUN && polls < 400) begin
      polls = polls + 1;
      apb_read(REG_STATUS);
    end
    if (apb_rdata[1:0] !== LINK_RUN)
      fail("the link did not reach RUN");
    apb_write(REG_ERR, 32'hFFFF_FFFF);
    apb_read(REG_ERR);
    if (apb_rdata !== 32'd0)
      fail($sformatf("ERR reads 0x%08x before the packet", apb_rdata));

    send_packet;
    polls = 0;
    while (delivered == 0 && polls < 2000) begin
      polls = polls + 1;
      @(posedge core_clk);
    end
    repeat (40) @(posedge core_clk);

    apb_read(REG_ERR);
    err_value = apb_rdata;
    apb_read(REG_TX_PKTS);
    tx_packets = apb_rdata;
    apb_read(REG_RX_PKTS);
    rx_packets = apb_rdata;
    $display("ERR 0x%03x, %0d packet of %0d bytes delivered with %0d wrong, TX_PKTS[0] %0d, RX_PKTS[0] %0d",
             err_value[11:0], delivered, received, wrong, tx_packets, rx_packets);
    if (err_value !== EXPECTED_ERR)
      fail($sformatf("ERR reads 0x%03x, not 0x%03x", err_value[11:0], EXPECTED_ERR[11:0]));
    if (delivered != 1 || received != LENGTH || wrong != 0 || tx_packets !== 32'd1 || rx_packets !== 32'd1)
      fail("the packet did not pass intact and counted");
    if (tx_edges >= 0)
      $display("ERR bit 10 set on edge %0d after the capture", tx_edges);
    if (rx_edges >= 0)
      $display("ERR bit 9 set on edge %0d after the capture", rx_edges);
    if (EXPECTED_ERR[10] && tx_edges != TX_PARITY_EDGES)
      fail($sformatf("ERR bit 10 was set on edge %0d after the capture of the word, not %0d", tx_edges, TX_PARITY_EDGES));
    timing = "";
    if (EXPECTED_ERR[10])
      timing = $sformatf(" on edge %0d after the capture", tx_edges);
    else if (EXPECTED_ERR[9])
      timing = $sformatf(" on edge %0d after the capture", rx_edges);
    if (failures == 0)
      $display("PASS check_parity_faults ERR 0x%03x%s", err_value[11:0], timing);
    else
      $display("FAIL check_parity_faults %0d errors, ERR 0x%03x where 0x%03x was expected", failures, err_value[11:0], EXPECTED_ERR[11:0]);
    $finish;
  end

  initial begin
    #(2.0e5);
    $display("FAIL check_parity_faults watchdog after 200 us");
    $finish;
  end

endmodule
