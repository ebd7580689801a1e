diff -ruN a/rtl/spfi_apb.v b/rtl/spfi_apb.v
--- a/rtl/spfi_apb.v	2026-12-27 09:36:10.280261669 +0000
+++ b/rtl/spfi_apb.v	2026-12-27 11:19:22.686789154 +0000
@@ -91,9 +91,6 @@
             apb_state     <= A_IDLE;
             error_wait    <= 1'b0;
             request       <= 1'b0;
-            request_write <= 1'b0;
-            request_addr  <= 12'd0;
-            request_wdata <= 32'd0;
             prdata_reg    <= 32'd0;
             pready_reg    <= 1'b0;
             pslverr_reg   <= 1'b0;
@@ -103,9 +100,6 @@
                     if (apb_psel && !acknowledge_apb) begin
                         if (core_running) begin
                             request       <= 1'b1;
-                            request_write <= apb_pwrite;
-                            request_addr  <= apb_paddr;
-                            request_wdata <= apb_pwdata;
                             apb_state     <= A_REQUEST;
                         end else begin
                             error_wait <= 1'b1;
@@ -149,6 +143,17 @@
         end
     end
 
+    // REQUEST FIELDS
+    // They have no reset, because an APB reset clears the request at once while the core can
+    // still see it for two core_clk edges and copy the fields. They are loaded with the request.
+    always @(posedge apb_clk) begin
+        if ((apb_state == A_IDLE) && apb_psel && !acknowledge_apb && core_running) begin
+            request_write <= apb_pwrite;
+            request_addr  <= apb_paddr;
+            request_wdata <= apb_pwdata;
+        end
+    end
+
     // CORE STATE MACHINE
     localparam [1:0] C_IDLE   = 2'd0;
     localparam [1:0] C_ACCESS = 2'd1;
diff -ruN a/rtl/spfi_link.v b/rtl/spfi_link.v
--- a/rtl/spfi_link.v	2026-12-27 09:36:10.280513713 +0000
+++ b/rtl/spfi_link.v	2026-12-27 09:36:21.301326870 +0000
@@ -104,6 +104,7 @@
         .clk            (clk),
         .rst_n          (rst_n),
         .run            (run),
+        .link_state     (link_state),
         .r1_data        (r1_data),
         .r1_kflag       (r1_kflag),
         .r1_taken       (r1_taken),
diff -ruN a/rtl/spfi_rx_classify.v b/rtl/spfi_rx_classify.v
--- a/rtl/spfi_rx_classify.v	2026-12-27 09:36:10.280741011 +0000
+++ b/rtl/spfi_rx_classify.v	2026-12-27 09:36:21.301175705 +0000
@@ -5,6 +5,7 @@
     input  wire         clk,
     input  wire         rst_n,
     input  wire         run,            // from spfi_tx_wordgen
+    input  wire [1:0]   link_state,     // from spfi_tx_wordgen
 
     // FROM SPFI_LANE_RX
     input  wire [63:0]  r1_data,
@@ -154,11 +155,14 @@
     reg  vc_known;                      // a VCS has set the VC since the last restart
 
     // A cycle judged here reaches R3 one edge later, by which time run has answered the
-    // pulses of the cycle before. The VCS rule uses that later value: high after READY,
-    // low after a restart pulse. READY seen in INIT also counts as high, which can only
-    // flag a far end that breaks the rule anyway.
+    // pulses of the cycle before. The VCS rule uses that later value. A restart pulse
+    // clears it, and READY sets it only in the READY state, since READY received in
+    // INIT or in the hold leaves the link where it is.
+    localparam [1:0] STATE_READY = 2'd2;
+
     wire restart_seen = rx_err_code | rx_err_align | rx_err_frame | rx_timeout | rx_init_seen;
-    wire in_run       = run ? ~restart_seen : rx_ready_seen;
+    wire ready_to_run = rx_ready_seen & (link_state == STATE_READY);
+    wire in_run       = run ? ~restart_seen : ready_to_run;
     wire payload      = |is_data | |is_end;
     wire second_end   = |(is_end & end_before);
     wire vcs_missing  = in_run & payload & ~slot_vcs[0] & ~vc_known;
