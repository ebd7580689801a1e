diff --git a/rtl/spfi_port.v b/rtl/spfi_port.v
index 0a103e2..546f904 100644
--- a/rtl/spfi_port.v
+++ b/rtl/spfi_port.v
@@ -78,6 +78,7 @@ module spfi_port #(
     wire                  mbist_busy;
     wire [ISO_GROUPS-1:0] iso_n;
     wire                  link_up;
+    wire                  link_start;
     wire                  link_clk_en;
     wire                  link_rst_n;
     wire                  pwr_good;
@@ -100,6 +101,7 @@ module spfi_port #(
         .link_iso      (link_iso),
         .iso_n         (iso_n),
         .link_up       (link_up),
+        .link_start    (link_start),
         .link_clk_en   (link_clk_en),
         .link_rst_n    (link_rst_n),
         .pwr_good      (pwr_good),
@@ -572,7 +574,7 @@ module spfi_port #(
         .acc_write   (acc_write),
         .acc_addr    (acc_addr),
         .rdata       (counter_rdata),
-        .tx_pkt      (evt_tx_pkt),
+        .tx_pkt      (evt_tx_pkt & link_up),
         .tx_pkt_vc   (evt_tx_pkt_vc),
         .rx_pkt      (evt_rx_pkt),
         .rx_pkt_vc   (evt_rx_pkt_vc),
@@ -612,6 +614,7 @@ module spfi_port #(
         .mbist_refused (mbist_refused),
         .mbist_fail    (mbist_fail),
         .link_evt      (link_evt),
+        .link_start    (link_start),
         .rx_overflow   (evt_rx_overflow),
         .tx_tkeep_err  (evt_tkeep_err),
         .tx_tdest_chg  (evt_tdest_chg),
diff --git a/rtl/spfi_pwrctl.v b/rtl/spfi_pwrctl.v
index fe8f82d..b67b77e 100644
--- a/rtl/spfi_pwrctl.v
+++ b/rtl/spfi_pwrctl.v
@@ -12,6 +12,7 @@ module spfi_pwrctl #(
     output wire              link_iso,
     output wire [GROUPS-1:0] iso_n,             // to u_iso, one per clamp group, 0: clamps on
     output wire              link_up,           // clamps open
+    output wire              link_start,        // the clamps open at the next edge, in functional use
     output wire              link_clk_en,
     output wire              link_rst_n,
     output wire              pwr_good,          // synchronized
@@ -167,6 +168,7 @@ module spfi_pwrctl #(
     assign link_iso     = clamp_on[GROUPS-1] & ~test_mode;
     assign iso_n        = ~clamp_on | {GROUPS{test_release}};
     assign link_up      = ~clamp_on[GROUPS-1];
+    assign link_start   = clamp_open & ~test_mode;
     assign link_clk_en  = clk_en;
     assign link_rst_n   = rst_release | test_release;
     assign link_off     = (seq_state == S_OFF);
diff --git a/rtl/spfi_regs.v b/rtl/spfi_regs.v
index cd970a8..df56c2e 100644
--- a/rtl/spfi_regs.v
+++ b/rtl/spfi_regs.v
@@ -33,6 +33,7 @@ module spfi_regs #(
 
     // EVENTS
     input  wire [5:0]  link_evt,        // 0 code, 1 align, 2 framing, 3 timeout, 4 INIT in RUN, 5 restart
+    input  wire        link_start,      // entry to INIT from OFF, seen as the clamps open
     input  wire        rx_overflow,
     input  wire        tx_tkeep_err,
     input  wire        tx_tdest_chg,
@@ -145,9 +146,11 @@ module spfi_regs #(
     wire       tx_dropped_clk;
     wire       tx_fmt_err_clk;
 
+    // The entry to INIT from OFF is counted as the clamps open, since its restart event comes while
+    // they are still closed. A restart seen through the clamps cannot come in the same cycle.
     spfi_clkgate u_restarts_gate (
         .clk         (clk),
-        .enable      (write_restarts | (link_evt[5] & (restarts != 16'hFFFF)) | ~rst_n),
+        .enable      (write_restarts | ((link_evt[5] | link_start) & (restarts != 16'hFFFF)) | ~rst_n),
         .test_enable (scan_enable),
         .gclk        (restarts_clk)
     );
