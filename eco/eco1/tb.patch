diff -ru a/tb/spfi_port_tb.sv b/tb/spfi_port_tb.sv
--- a/tb/spfi_port_tb.sv
+++ b/tb/spfi_port_tb.sv
@@ -294,6 +294,7 @@
   bit iso_seen = 1;
   int iso_fall_cycle = -1000;
   int iso_rise_cycle = -1000;
+  int tx_ready_low = 0;                  // cycles for which the PCS takes nothing
 
   // BOARD POWER
   int power_rise_delay = 40;
@@ -491,6 +492,8 @@
       m_axis_tready <= ready_budget != 0 && $urandom_range(99) < ready_percent;
 
       // lanes
+      if (tx_ready_low > 0)
+        tx_ready_low--;
       taken = lane_tx_valid == 4'hF && lane_tx_ready == 4'hF && !link_iso && !test_mode;
       if (!link_iso && !core_in_reset && !test_mode) begin
         check_invariant(8, lane_tx_valid != 4'h0 && lane_tx_valid != 4'hF, "lane_tx_valid bits differ");
@@ -560,7 +563,7 @@
         if (paced && cycle % 16 == 3)
           lane_tx_ready <= cycle % 48 == 3 ? 4'h0 : cycle % 48 == 19 ? 4'b0111 : 4'b1101;
         else
-          lane_tx_ready <= 4'hF;
+          lane_tx_ready <= tx_ready_low > 0 ? 4'h0 : 4'hF;
       end else if (lane_mode == LANES_FAR_END) begin
         bit [63:0] chars;
         bit [7:0] flags;
@@ -582,7 +585,7 @@
         if (paced && cycle % 16 == 3)
           lane_tx_ready <= cycle % 48 == 3 ? 4'h0 : cycle % 48 == 19 ? 4'b1110 : 4'b1011;
         else
-          lane_tx_ready <= 4'hF;
+          lane_tx_ready <= tx_ready_low > 0 ? 4'h0 : 4'hF;
       end
       collect_model_errors();
     end
@@ -635,6 +638,22 @@
     invariant_broken[index] = broken;
   endfunction
 
+  // END MARKERS AT THE LANE PINS
+  // Counted as a PCS takes them, at every edge with lane_tx_valid and lane_tx_ready high, so also in the
+  // cycles between the clamps closing and the link reset, which the loopback leaves out.
+  int lane_end_markers[MAX_VC] = '{default: 0};
+  int lane_vc = 0;
+
+  always @(posedge core_clk) begin
+    if (lane_tx_valid === 4'hF && lane_tx_ready === 4'hF && !test_mode) begin
+      if (lane_tx_kflag[0] && lane_tx_data[7:0] == CODE_VCS)
+        lane_vc = lane_tx_data[10:8];
+      for (int c = 0; c < 8; c++)
+        if (lane_tx_kflag[c] && (lane_tx_data[8*c +: 8] == CODE_EOP || lane_tx_data[8*c +: 8] == CODE_EEP))
+          lane_end_markers[lane_vc]++;
+    end
+  end
+
   bit pready_broken = 0;
   int apb_edges = 0;
   always @(posedge apb_clk) begin
diff -ru a/tb/spfi_port_tests.svh b/tb/spfi_port_tests.svh
--- a/tb/spfi_port_tests.svh
+++ b/tb/spfi_port_tests.svh
@@ -1003,6 +1003,35 @@
       fail($sformatf("%s: the clamps opened %0d cycles after power good, not 20 to 45", what, delay));
   endtask
 
+  // 1-byte packets back to back on every VC, so that an end marker enters the link in every cycle when
+  // LINK_ON is written 0. Only the end marker of the cycle that entered just before the clamps closed
+  // may be counted without reaching the lanes.
+  task automatic tx_packets_across_link_off();
+    bit [31:0] value;
+    int counted = 0;
+    int received = 0;
+    clear_counters();
+    for (int v = 0; v < MAX_VC; v++)
+      lane_end_markers[v] = 0;
+    for (int i = 0; i < 100 * num_vc; i++)
+      queue_packet(i % num_vc, 1);
+    wait_delivered(40, 2000);
+    link_off();
+    link_on();
+    wait_drained(20000, phase);
+
+    for (int v = 0; v < num_vc; v++) begin
+      reg_read(reg_tx_pkts(v), value);
+      note($sformatf("VC %0d: TX_PKTS %0d, %0d end markers taken from the lanes", v, value, lane_end_markers[v]));
+      if (value < lane_end_markers[v])
+        fail($sformatf("TX_PKTS[%0d] reads %0d, below the %0d end markers taken from the lanes", v, value, lane_end_markers[v]));
+      counted += value;
+      received += lane_end_markers[v];
+    end
+    if (counted < received || counted > received + 1)
+      fail($sformatf("TX_PKTS add up to %0d against %0d end markers taken from the lanes, not 0 to 1 more", counted, received));
+  endtask
+
   task automatic test_linkoff();
     int start;
     start_run(LANES_LOOPBACK);
@@ -1011,9 +1040,11 @@
 
     phase = "power-up";
     power_rise_delay = 40;
+    expect_reg(REG_RESTARTS, 32'hFFFF, 0, "RESTARTS before the first power-up");
     link_on();
     check_power_up(phase);
     expect_reg(REG_STATUS, 32'hFF, 32'h9B, "STATUS with the link on (sequencer ON)");
+    expect_reg(REG_RESTARTS, 32'hFFFF, 1, "RESTARTS after the first power-up");
 
     phase = "link off in traffic";
     ready_percent = 70;
@@ -1027,6 +1058,7 @@
       fail($sformatf("link_pwr_req fell %0d cycles after the clamps closed, not at least 4", request_fall_cycle - iso_rise_cycle));
     wait_cycles(300);
     expect_reg(REG_STATUS, 32'hFF, 32'h04, "STATUS with the link off (sequencer OFF)");
+    expect_reg(REG_RESTARTS, 32'hFFFF, 1, "RESTARTS after the link-off");
 
     phase = "late power good";
     power_rise_delay = 500;
@@ -1048,6 +1080,13 @@
       note($sformatf("across link-off: %0d packets cut on the link, %0d lost in the pipeline, %0d delivered cut, %0d dropped",
                      tx_expect.aborted, tx_expect.lost, cut, dropped));
     end
+    expect_reg(REG_RESTARTS, 32'hFFFF, 2, "RESTARTS after the second power-up");
+
+    phase = "1-byte packets across a link-off";
+    source_gap_percent = 0;
+    ready_percent = 100;
+    tx_packets_across_link_off();
+    expect_reg(REG_RESTARTS, 32'hFFFF, 3, "RESTARTS after the third power-up");
 
     phase = "power good drops while on";
     ready_percent = 100;
@@ -1068,6 +1107,7 @@
     wait_link_run(4000);
     check_power_up(phase);
     wait_drained(40000, phase);
+    expect_reg(REG_RESTARTS, 32'hFFFF, 4, "RESTARTS after the power-up that follows a loss of power good");
 
     phase = "power good glitch in the link reset";
     link_off();
@@ -1798,10 +1838,23 @@
     if (lane_tx_valid != 0)
       fail($sformatf("lane_tx_valid is %h after test mode, with the link reset held again", lane_tx_valid));
 
+    // The PCS takes nothing from 1,000 cycles after the clamps open until after the port has entered
+    // RUN, so that the port reaches RUN with no READY cycle taken and with cycles already queued. The
+    // 48 cycles stay below the far end's valid time-out of 64.
     phase = "link-up after the power-on start";
     far.power_on();
     monitor.restart_allowed = 1;
+    fork
+      begin
+        wait_signal(0, 0, 400, "link_iso falling after LINK_ON 1");
+        wait_cycles(1000);
+        tx_ready_low = 48;
+      end
+    join_none
     link_on();
+    wait_cycles(150);
+    check_far_credit(1, "after a handshake in which the PCS took no READY cycle");
+    expect_reg(REG_RESTARTS, 32'hFFFF, 2, "RESTARTS after test mode and a power-up");
     for (int i = 0; i < 40; i++) begin
       void'(far.send(i % num_vc, random_length(1, 70)));
       queue_packet(i % num_vc, random_length(1, 70));
