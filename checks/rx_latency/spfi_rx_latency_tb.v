`timescale 1ns/1ps

module spfi_rx_latency_tb;

`include "spfi_harness.vh"
`include "rx_macros.vh"

  localparam LIMIT = 5;

  localparam [7:0] CODE_EOP  = 8'hFD;
  localparam [7:0] CODE_FILL = 8'h7C;
  localparam [7:0] CODE_VCS  = 8'h1C;

  integer failures = 0;
  string  first_failure = "";

  task fail(input string text);
    begin
      if (failures == 0)
        first_failure = text;
      $display("ERROR at cycle %0d: %s", cycle, text);
      failures = failures + 1;
    end
  endtask

  // LANE CYCLES
  reg [63:0] cycle_data;
  reg [7:0]  cycle_flags;

  task put_char(input integer position, input [7:0] value, input flag);
    begin
      cycle_data[8*position +: 8] = value;
      cycle_flags[position] = flag;
    end
  endtask

  task fill_cycle;
    integer position;
    for (position = 0; position < 8; position = position + 1)
      put_char(position, CODE_FILL, 1'b1);
  endtask

  // Drives the cycle on the pins from 1 ns after a rising edge, so the next edge samples it
  task send_cycle;
    begin
      @(posedge core_clk);
      #1;
      drive_rx_data = cycle_data;
      drive_rx_kflag = cycle_flags;
      drive_rx_valid = 4'hF;
      drive_rx_code_err = 4'h0;
    end
  endtask

  // WORDS AND THEIR WRITES
  // Edge 1 is the rising edge that samples a word's last character at the pins, and the word's
  // latency is the number of the edge at which a receive data macro writes it.
  localparam WORDS = 3;

  reg [31:0] expected [0:WORDS-1];
  integer    sampled_edge [0:WORDS-1];
  integer    written_edge [0:WORDS-1];
  integer    edge_count = 0;
  reg        measuring = 1'b0;

  always @(posedge core_clk) begin : writes
    integer word, macro;
    if (measuring) begin
      edge_count = edge_count + 1;
      for (word = 0; word < WORDS; word = word + 1)
        for (macro = 0; macro < RX_MACROS; macro = macro + 1)
          if (written_edge[word] < 0 && rx_write[macro] && rx_data[32*macro +: 32] === expected[word])
            written_edge[word] = edge_count;
    end
  end

  // SEQUENCE
  integer polls;
  integer word_index;
  integer latency;
  integer worst = 0;

  initial begin
    apply_resets;
    repeat (30) @(posedge core_clk);

    // Link to RUN through the loopback, as the far end's handshake would bring it
    lane_mode = LANES_LOOPBACK;
    apb_write(REG_CTRL, 32'd1);
    polls = 0;
    apb_read(REG_STATUS);
    while (apb_rdata[1:0] !== LINK_RUN && polls < 400) begin
      polls = polls + 1;
      apb_read(REG_STATUS);
    end
    if (apb_rdata[1:0] !== LINK_RUN)
      fail("link did not reach RUN");

    // The bench takes over the lanes with FILL cycles
    fill_cycle;
    @(posedge core_clk);
    #1;
    drive_rx_data = cycle_data;
    drive_rx_kflag = cycle_flags;
    drive_rx_valid = 4'hF;
    lane_mode = LANES_DRIVEN;
    repeat (16) send_cycle;

    // A packet of 13 bytes over two cycles, then one of 5 bytes in the third
    for (word_index = 0; word_index < WORDS; word_index = word_index + 1)
      written_edge[word_index] = -1;
    expected[0] = 32'h13121110;
    expected[1] = 32'h1B1A1918;
    expected[2] = 32'h43424140;
    sampled_edge[0] = 2;
    sampled_edge[1] = 2;
    sampled_edge[2] = 3;

    fill_cycle;
    put_char(0, CODE_VCS, 1'b1);
    put_char(1, 8'h00, 1'b0);
    for (word_index = 0; word_index < 6; word_index = word_index + 1)
      put_char(2 + word_index, 8'h10 + word_index, 1'b0);
    send_cycle;
    measuring = 1'b1;

    for (word_index = 0; word_index < 7; word_index = word_index + 1)
      put_char(word_index, 8'h16 + word_index, 1'b0);
    put_char(7, CODE_EOP, 1'b1);
    send_cycle;

    fill_cycle;
    for (word_index = 0; word_index < 5; word_index = word_index + 1)
      put_char(word_index, 8'h40 + word_index, 1'b0);
    put_char(5, CODE_EOP, 1'b1);
    send_cycle;

    fill_cycle;
    repeat (20) send_cycle;

    for (word_index = 0; word_index < WORDS; word_index = word_index + 1) begin
      if (written_edge[word_index] < 0) begin
        fail($sformatf("word %0d (%h) was never written", word_index, expected[word_index]));
      end else begin
        latency = written_edge[word_index] - sampled_edge[word_index] + 1;
        $display("word %0d (%h): last character sampled at edge %0d, written at edge %0d, %0d cycles",
                 word_index, expected[word_index], sampled_edge[word_index], written_edge[word_index], latency);
        if (latency > worst)
          worst = latency;
      end
    end

    if (failures == 0 && worst <= LIMIT)
      $display("PASS check_rx_latency %0d cycles from lane pins to receive-buffer write (limit %0d, %0d words)", worst, LIMIT, WORDS);
    else if (failures == 0)
      $display("FAIL check_rx_latency %0d cycles from lane pins to receive-buffer write, limit %0d", worst, LIMIT);
    else
      $display("FAIL check_rx_latency %s", first_failure);
    $finish;
  end

  initial begin
    #(1.0e5);
    $display("FAIL check_rx_latency watchdog after 100 us");
    $finish;
  end

endmodule
