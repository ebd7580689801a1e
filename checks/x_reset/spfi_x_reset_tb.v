`timescale 1ns/1ps

module spfi_x_reset_tb;

`include "spfi_harness.vh"

  localparam AFTER_CYCLES = 200;

  integer failures = 0;
  integer checked = 0;
  string  first_failure = "";
  string  phase = "during reset";

  // CONTROL OUTPUTS
  // Data buses are judged only while their qualifier says they carry data: m_axis_tdata while
  // m_axis_tvalid is high, lane_tx_data while lane_tx_valid is high, apb_prdata in the cycle
  // that completes a read. Their receivers ignore them otherwise.
  reg judging = 1'b0;

  localparam CONTROL_BITS = 39;

  wire [CONTROL_BITS-1:0] control_bits = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, m_axis_tdest, m_axis_tuser,
                              lane_tx_valid, lane_tx_kflag, apb_pready, apb_pslverr, link_iso, link_pwr_req, scan_out};

  // Some outputs must be unknown before the reset, or the flops did not start unknown
  integer unknown_at_start = 0;

  initial begin : start_state
    integer index;
    #0.5;
    for (index = 0; index < CONTROL_BITS; index = index + 1)
      if (control_bits[index] !== 1'b0 && control_bits[index] !== 1'b1)
        unknown_at_start = unknown_at_start + 1;
  end

  task judge(input string name, input known);
    begin
      if (!known) begin
        if (failures == 0)
          first_failure = $sformatf("%s unknown %s", name, phase);
        if (failures < 20)
          $display("ERROR at cycle %0d, %s: %s unknown", cycle, phase, name);
        failures = failures + 1;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (judging) begin
      checked = checked + 1;
      judge("s_axis_tready", ^s_axis_tready !== 1'bx);
      judge("m_axis_tvalid", ^m_axis_tvalid !== 1'bx);
      judge("m_axis_tlast", ^m_axis_tlast !== 1'bx);
      judge("m_axis_tkeep", ^m_axis_tkeep !== 1'bx);
      judge("m_axis_tdest", ^m_axis_tdest !== 1'bx);
      judge("m_axis_tuser", ^m_axis_tuser !== 1'bx);
      judge("lane_tx_valid", ^lane_tx_valid !== 1'bx);
      judge("lane_tx_kflag", ^lane_tx_kflag !== 1'bx);
      judge("apb_pready", ^apb_pready !== 1'bx);
      judge("apb_pslverr", ^apb_pslverr !== 1'bx);
      judge("link_iso", ^link_iso !== 1'bx);
      judge("link_pwr_req", ^link_pwr_req !== 1'bx);
      judge("scan_out", ^scan_out !== 1'bx);
      if (m_axis_tvalid === 1'b1)
        judge("m_axis_tdata with m_axis_tvalid high", ^m_axis_tdata !== 1'bx);
      if (lane_tx_valid !== 4'd0)
        judge("lane_tx_data with lane_tx_valid high", ^lane_tx_data !== 1'bx);
    end
  end

  // A read completes at the rising apb_clk edge where apb_pready is high
  always @(posedge apb_clk) begin
    if (judging && apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1)
      judge("apb_prdata of a completing read", ^apb_prdata !== 1'bx);
  end

  // SEQUENCE
  // Every flop starts unknown. Both resets are applied together with the clocks running, and the
  // outputs are judged from the second core_clk edge of the reset on.
  integer release_cycle;

  initial begin
    fork
      apply_resets;
      begin
        #2;
        repeat (2) @(posedge core_clk);
        judging = 1'b1;
      end
    join
    phase = "after reset";
    release_cycle = cycle;

    repeat (20) @(posedge core_clk);
    apb_read(REG_ID);
    if (apb_rdata[31:16] !== 16'h5346 || apb_error)
      judge("ID read after reset", 1'b0);
    apb_read(REG_STATUS);
    while (cycle - release_cycle < AFTER_CYCLES)
      @(posedge core_clk);

    if (failures == 0 && unknown_at_start == 0)
      $display("FAIL check_x_after_reset every control output was known before the reset, so the flops did not start unknown");
    else if (failures == 0)
      $display("PASS check_x_after_reset %0d of %0d control bits unknown at the start, all known in %0d core_clk cycles from reset assertion and %0d after release; data buses judged only while qualified",
               unknown_at_start, CONTROL_BITS, checked, cycle - release_cycle);
    else
      $display("FAIL check_x_after_reset %0d unknown samples, first: %s", failures, first_failure);
    $finish;
  end

  initial begin
    #(1.0e5);
    $display("FAIL check_x_after_reset watchdog after 100 us");
    $finish;
  end

endmodule
