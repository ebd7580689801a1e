diff -ruN a/tb/spfi_apb_reset_tb.sv b/tb/spfi_apb_reset_tb.sv
--- a/tb/spfi_apb_reset_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/spfi_apb_reset_tb.sv	2026-12-27 10:38:40.304852147 +0000
@@ -0,0 +1,371 @@
+`timescale 1ns/1ps
+
+module spfi_apb_reset_tb;
+
+  localparam real CORE_PERIOD = 7.5;
+  localparam real APB_PERIOD = 20.0;
+  localparam real RESET_LOW_NS = 200.0;
+  localparam real FIRST_FALL_NS = 10.0;
+  localparam real FALL_STEP_NS = 0.25;
+  localparam int TRIALS = 120;
+  localparam int WAIT_LIMIT = 100;       // apb_clk edges before a transfer counts as hung
+  localparam int SYNC_STAGES = 2;        // core_clk stages of the request synchronizer
+  localparam int REPORT_LIMIT = 20;
+
+  // CLOCKS
+  // apb_clk starts 3.3 ns late, so that no apb_clk edge and no swept reset fall ever meets a
+  // core_clk edge and the order of the two is never left to the simulator.
+  logic core_clk = 0;
+  logic apb_clk = 0;
+
+  initial
+    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
+
+  initial begin
+    #3.3;
+    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
+  end
+
+  // PORTS
+  logic        apb_rst_n = 0;
+  logic        core_rst_n = 0;
+  logic        apb_psel = 0;
+  logic        apb_penable = 0;
+  logic        apb_pwrite = 0;
+  logic [11:0] apb_paddr = 0;
+  logic [31:0] apb_pwdata = 0;
+  wire  [31:0] apb_prdata;
+  wire         apb_pready;
+  wire         apb_pslverr;
+  wire         acc_valid;
+  wire         acc_write;
+  wire  [11:0] acc_addr;
+  wire  [31:0] acc_wdata;
+  logic        rsp_valid = 0;
+  logic [31:0] rsp_rdata = 0;
+  logic        rsp_error = 0;
+
+  spfi_apb dut (
+    .apb_clk     (apb_clk),
+    .apb_rst_n   (apb_rst_n),
+    .test_mode   (1'b0),
+    .apb_psel    (apb_psel),
+    .apb_penable (apb_penable),
+    .apb_pwrite  (apb_pwrite),
+    .apb_paddr   (apb_paddr),
+    .apb_pwdata  (apb_pwdata),
+    .apb_prdata  (apb_prdata),
+    .apb_pready  (apb_pready),
+    .apb_pslverr (apb_pslverr),
+    .core_clk    (core_clk),
+    .core_rst_n  (core_rst_n),
+    .acc_valid   (acc_valid),
+    .acc_write   (acc_write),
+    .acc_addr    (acc_addr),
+    .acc_wdata   (acc_wdata),
+    .rsp_valid   (rsp_valid),
+    .rsp_rdata   (rsp_rdata),
+    .rsp_error   (rsp_error),
+    .scan_enable (1'b0)
+  );
+
+  // RESULTS
+  int kind = 0;                          // 0 while writing CTRL, 1 while clearing RX_PKTS[0]
+  int trial = -1;
+  real fall_delay = 0.0;
+  int violations[2] = '{0, 0};
+  int performed[2] = '{0, 0};
+  int dropped[2] = '{0, 0};
+  int foreign[2] = '{0, 0};
+  int field_changes[2] = '{0, 0};
+  int transfer_faults[2] = '{0, 0};
+  int reports = 0;
+
+  function automatic void violation(string text);
+    violations[kind]++;
+    reports++;
+    if (reports <= REPORT_LIMIT)
+      $display("VIOLATION at %0.2f ns, trial %0d of write %0d, reset %0.2f ns after the setup phase: %s",
+               $realtime, trial, kind, fall_delay, text);
+    if (reports == REPORT_LIMIT)
+      $display("further violations are counted only");
+  endfunction
+
+  // TRANSFERS THAT SOFTWARE ISSUED
+  // Oldest first. An entry that an APB reset cut may be skipped by the core, every other entry must
+  // be done exactly once and in order.
+  typedef logic [45:0] transfer_t;      // write, address, data, droppable
+
+  transfer_t issued[$];
+
+  function automatic transfer_t make_transfer(bit write, bit [11:0] address, bit [31:0] data, bit droppable);
+    return {write, address, data, droppable};
+  endfunction
+
+  function automatic bit transfer_write(transfer_t transfer);
+    return transfer[45];
+  endfunction
+
+  function automatic bit [11:0] transfer_addr(transfer_t transfer);
+    return transfer[44:33];
+  endfunction
+
+  function automatic bit [31:0] transfer_data(transfer_t transfer);
+    return transfer[32:1];
+  endfunction
+
+  function automatic bit may_drop(transfer_t transfer);
+    return transfer[0];
+  endfunction
+
+  function automatic bit [31:0] read_value(bit [11:0] address);
+    return {8'hA5, address, ~address};
+  endfunction
+
+  function automatic bit same_access(transfer_t transfer, bit write, bit [11:0] address, bit [31:0] data);
+    return transfer_write(transfer) == write && transfer_addr(transfer) == address && (!write || transfer_data(transfer) == data);
+  endfunction
+
+  function automatic string describe(bit write, bit [11:0] address, bit [31:0] data);
+    if (write)
+      return $sformatf("write of 0x%08x to 0x%03x", data, address);
+    return $sformatf("read of 0x%03x", address);
+  endfunction
+
+  function automatic string describe_transfer(transfer_t transfer);
+    return describe(transfer_write(transfer), transfer_addr(transfer), transfer_data(transfer));
+  endfunction
+
+  function automatic void core_access(bit write, bit [11:0] address, bit [31:0] data);
+    string awaited = "nothing";
+    int match = 0;
+    while (match < issued.size() && may_drop(issued[match]) && !same_access(issued[match], write, address, data))
+      match++;
+    if (match < issued.size() && same_access(issued[match], write, address, data)) begin
+      repeat (match) begin
+        dropped[kind]++;
+        void'(issued.pop_front());
+      end
+      if (may_drop(issued[0]))
+        performed[kind]++;
+      void'(issued.pop_front());
+    end else begin
+      foreign[kind]++;
+      if (issued.size() > 0)
+        awaited = describe_transfer(issued[0]);
+      violation($sformatf("the core did a %s, which software did not issue (next issued: %s)", describe(write, address, data), awaited));
+    end
+  endfunction
+
+  // CORE SIDE RESPONDER
+  // Answers every access after one to three core_clk cycles, one cycle of rsp_valid each.
+  int response_delay = 1;
+  int core_cycle = 0;
+  int response_due[$];
+  bit [31:0] response_data[$];
+
+  always @(posedge core_clk) begin
+    core_cycle++;
+    rsp_valid <= 0;
+    rsp_rdata <= 0;
+    if (core_rst_n && acc_valid) begin
+      core_access(acc_write, acc_addr, acc_wdata);
+      response_due.push_back(core_cycle + response_delay - 1);
+      response_data.push_back(acc_write ? 32'h0 : read_value(acc_addr));
+    end
+    if (response_due.size() > 0 && response_due[0] <= core_cycle) begin
+      void'(response_due.pop_front());
+      rsp_valid <= 1;
+      rsp_rdata <= response_data.pop_front();
+    end
+  end
+
+  // REQUEST QUALIFIER RULE
+  // The core side copies the request fields while it sees the synchronized request high, so the
+  // fields must hold from the request's rise until request_core is sampled low at a core_clk edge
+  // after the fall has passed both synchronizer stages. Zero-delay simulation shows no skew between
+  // the field bits, so the rule is checked on the bridge's own registers.
+  bit window_open = 0;
+  realtime rise_time = 0.0;
+  int edges_since_fall = 0;
+
+  always @(posedge dut.request) begin
+    if (window_open) begin
+      field_changes[kind]++;
+      violation("request rose again before the core side had seen it low");
+    end
+    window_open = 1;
+    rise_time = $realtime;
+    edges_since_fall = 0;
+  end
+
+  always @(posedge core_clk)
+    if (window_open && !dut.request) begin
+      edges_since_fall++;
+      if (edges_since_fall >= SYNC_STAGES && !dut.request_core)
+        window_open = 0;
+    end else
+      edges_since_fall = 0;
+
+  always @(dut.request_write or dut.request_addr or dut.request_wdata)
+    if (window_open && $realtime > rise_time) begin
+      field_changes[kind]++;
+      violation($sformatf("request fields changed to %s while the core side could see the request (request %b, request_core %b)",
+                          describe(dut.request_write, dut.request_addr, dut.request_wdata), dut.request, dut.request_core));
+    end
+
+  // APB MASTER
+  event setup_ended;
+
+  // A master on the same reset returns its outputs to their reset values at once when apb_rst_n falls.
+  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data, input bit droppable,
+                              output bit [31:0] read_data, output bit slave_error, output bit completed);
+    int waits = 0;
+    completed = 0;
+    read_data = 0;
+    slave_error = 0;
+    @(posedge apb_clk);
+    apb_psel <= 1;
+    apb_penable <= 0;
+    apb_pwrite <= write;
+    apb_paddr <= address;
+    apb_pwdata <= data;
+
+    @(posedge apb_clk);
+    issued.push_back(make_transfer(write, address, data, droppable));
+    -> setup_ended;
+    apb_penable <= 1;
+
+    while (waits < WAIT_LIMIT) begin
+      @(posedge apb_clk or negedge apb_rst_n);
+      if (!apb_rst_n) begin
+        apb_pwrite <= 0;
+        apb_paddr <= 0;
+        apb_pwdata <= 0;
+        break;
+      end
+      if (apb_pready) begin
+        completed = 1;
+        read_data = apb_prdata;
+        slave_error = apb_pslverr;
+        break;
+      end
+      waits++;
+    end
+    apb_psel <= 0;
+    apb_penable <= 0;
+  endtask
+
+  // A transfer with no reset near it must complete, without error, with the responder's data.
+  task automatic normal_transfer(input bit write, input bit [11:0] address, input bit [31:0] data);
+    bit [31:0] read_data;
+    bit slave_error;
+    bit completed;
+    apb_transfer(write, address, data, 0, read_data, slave_error, completed);
+    if (!completed) begin
+      transfer_faults[kind]++;
+      violation($sformatf("the %s got no apb_pready in %0d apb_clk cycles", describe(write, address, data), WAIT_LIMIT));
+    end else if (slave_error) begin
+      transfer_faults[kind]++;
+      violation($sformatf("the %s ended with apb_pslverr", describe(write, address, data)));
+    end else if (!write && read_data != read_value(address)) begin
+      transfer_faults[kind]++;
+      violation($sformatf("the read of 0x%03x returned 0x%08x, not 0x%08x", address, read_data, read_value(address)));
+    end
+  endtask
+
+  task automatic settle_core();
+    repeat (8)
+      @(posedge core_clk);
+    while (issued.size() > 0) begin
+      if (may_drop(issued[0]))
+        dropped[kind]++;
+      else begin
+        transfer_faults[kind]++;
+        violation($sformatf("the core never did the issued %s", describe_transfer(issued[0])));
+      end
+      void'(issued.pop_front());
+    end
+  endtask
+
+  // RESET TRIAL
+  task automatic reset_trial(input bit [11:0] address, input bit [31:0] data);
+    bit [31:0] read_data;
+    bit slave_error;
+    bit completed;
+    response_delay = 1 + trial % 3;
+    fall_delay = FIRST_FALL_NS + FALL_STEP_NS * trial;
+
+    fork
+      apb_transfer(1, address, data, 1, read_data, slave_error, completed);
+      begin
+        @(setup_ended);
+        #(fall_delay);
+        apb_rst_n = 0;
+        #(RESET_LOW_NS);
+        apb_rst_n = 1;
+      end
+    join
+    if (completed) begin
+      transfer_faults[kind]++;
+      violation("the transfer completed before the APB reset fell");
+    end
+
+    normal_transfer(1, 12'h004, 32'h0000_0002 | 32'(trial % 2));
+    normal_transfer(0, 12'h008, 0);
+    normal_transfer(1, 12'h100 + 12'(16 * (trial % 8)), 32'(trial));
+    normal_transfer(0, 12'h104, 0);
+    settle_core();
+  endtask
+
+  // SWEEP
+  string name;
+  bit counted;
+
+  initial begin
+    #200.0;
+    @(negedge core_clk);
+    core_rst_n = 1;
+    #(2.0 * APB_PERIOD);
+    apb_rst_n = 1;
+    repeat (3)
+      @(posedge apb_clk);
+
+    normal_transfer(0, 12'h000, 0);
+    normal_transfer(1, 12'h004, 32'h1);
+    settle_core();
+
+    for (int write = 0; write < 2; write++) begin
+      kind = write;
+      for (trial = 0; trial < TRIALS; trial++)
+        if (kind == 0)
+          reset_trial(12'h004, 32'h1);
+        else
+          reset_trial(12'h104, 32'h0);
+    end
+
+    foreach (violations[k]) begin
+      name = "write of 1 to CTRL (0x004)";
+      if (k == 1)
+        name = "write of 0 to RX_PKTS[0] (0x104)";
+      $display("%s: %0d trials, %0d done as issued, %0d dropped, %0d violations (%0d accesses not issued, %0d request changes the core could see, %0d normal transfers failed)",
+               name, TRIALS, performed[k], dropped[k], violations[k], foreign[k], field_changes[k], transfer_faults[k]);
+    end
+    counted = performed[0] + dropped[0] == TRIALS && performed[1] + dropped[1] == TRIALS;
+    if (!counted)
+      $display("the reset trials do not add up to %0d per write", TRIALS);
+    if (counted && violations[0] + violations[1] == 0) begin
+      $display("APB RESET CHECK PASS");
+      $finish(0);
+    end else
+      $fatal(1, "APB RESET CHECK FAIL");
+  end
+
+  // WATCHDOG
+  initial begin
+    #2.0e6;
+    $display("watchdog: the sweep had not finished after 2 ms");
+    $fatal(1, "APB RESET CHECK FAIL");
+  end
+
+endmodule
diff -ruN a/tb/spfi_link_models.sv b/tb/spfi_link_models.sv
--- a/tb/spfi_link_models.sv	2026-12-27 10:38:40.301259976 +0000
+++ b/tb/spfi_link_models.sv	2026-12-27 10:38:40.305015920 +0000
@@ -543,7 +543,7 @@
     bit omitted = 0;
 
     // a far end that breaks the handshake rules
-    bit [71:0] script[$];           // cycles sent as they stand, ahead of the state machine
+    bit [75:0] script[$];           // cycles sent as they stand, ahead of the state machine, with their code error lanes
     int deaf_cycles = 0;            // received cycles that are not acted on
     bit vcs_every_cycle = 0;
     bit first_run_fcts = 0;         // one FCT per VC in the first RUN cycle, up to four
@@ -625,7 +625,7 @@
       bit [7:0] flags;
       handshake_cycle(chars, flags, code);
       repeat (cycles)
-        script.push_back({flags, chars});
+        script.push_back({4'h0, flags, chars});
     endfunction
 
     // An FCT left over from an old run, which the monitor does not count as credit.
@@ -635,7 +635,7 @@
       fill_cycle(chars, flags);
       put_char(chars, flags, 0, CODE_FCT, 1);
       put_char(chars, flags, 1, 8'(vc), 0);
-      script.push_back({flags, chars});
+      script.push_back({4'h0, flags, chars});
     endfunction
 
     function void script_fill(int cycles);
@@ -643,7 +643,21 @@
       bit [7:0] flags;
       fill_cycle(chars, flags);
       repeat (cycles)
-        script.push_back({flags, chars});
+        script.push_back({4'h0, flags, chars});
+    endfunction
+
+    // FILL with a code error on one lane, which restarts our port
+    function void script_code_error(int lane);
+      bit [63:0] chars;
+      bit [7:0] flags;
+      bit [3:0] code_error = 0;
+      fill_cycle(chars, flags);
+      code_error[lane] = 1;
+      script.push_back({code_error, flags, chars});
+    endfunction
+
+    function void script_cycle(bit [63:0] chars, bit [7:0] flags);
+      script.push_back({4'h0, flags, chars});
     endfunction
 
     function void pause(int cycles);
@@ -1007,8 +1021,13 @@
         return;
       end
       if (script.size() > 0) begin
-        {flags, chars} = script.pop_front();
+        {code_error, flags, chars} = script.pop_front();
         valid = 4'hF;
+        if (code_error != 0) begin
+          faults_applied++;
+          if (!cut_active)
+            cut();
+        end
         return;
       end
       if (force_init) begin
diff -ruN a/tb/spfi_port_tests.svh b/tb/spfi_port_tests.svh
--- a/tb/spfi_port_tests.svh	2026-12-27 10:38:40.300966550 +0000
+++ b/tb/spfi_port_tests.svh	2026-12-27 10:38:40.304950974 +0000
@@ -586,6 +586,14 @@
     stale_ready_fct_case();
     first_run_fct_case();
 
+    // A VCS taken before a restart still covers the first data cycle after it, so the cases with READY
+    // right after the code error come last, behind restarts that carried no data.
+    vc = far.last_vc;
+    for (int gap = 1; gap >= 0; gap--)
+      for (int form = 0; form < 3; form++)
+        ready_in_hold_case(form, gap, vc);
+    recover_and_check(vc, "traffic after READY in the INIT hold", 0, 0);
+
     phase = "receive overflow";
     ready_percent = 0;
     sink_ignore = 1;
@@ -750,6 +758,53 @@
     restart_counts(1, 1 << ERR_CODE, phase);
   endtask
 
+  // The far end sends READY after a code error, while our port holds INIT, and a data cycle without
+  // VCS right after it. The hold drops both, so neither may count as a framing error.
+  task automatic ready_in_hold_case(int form, int gap, int vc);
+    string forms[3] = '{"READY between data characters", "a READY cycle", "VCS and READY in one cycle"};
+    bit [63:0] chars;
+    bit [7:0] flags;
+    string place = "right after";
+    int applied;
+    if (gap > 0)
+      place = $sformatf("%0d cycles after", gap + 1);
+    phase = $sformatf("%s %s a code error, then data without VCS", forms[form], place);
+    wait_drained(8000, phase);
+    clear_err();
+    reg_write(REG_RESTARTS, 0);
+
+    // code error, gap, READY, data
+    applied = far.faults_applied;
+    far.script_code_error(form);
+    far.script_fill(gap);
+    fill_cycle(chars, flags);
+    case (form)
+      0: begin
+        for (int c = 0; c < 6; c++)
+          put_char(chars, flags, c, 8'h30 + 8'(c), 0);
+        put_char(chars, flags, 6, CODE_READY, 1);
+        put_char(chars, flags, 7, 8'h00, 0);
+      end
+      1:
+        handshake_cycle(chars, flags, CODE_READY);
+      default: begin
+        put_char(chars, flags, 0, CODE_VCS, 1);
+        put_char(chars, flags, 1, 8'(vc), 0);
+        put_char(chars, flags, 2, CODE_READY, 1);
+        put_char(chars, flags, 3, 8'h00, 0);
+      end
+    endcase
+    far.script_cycle(chars, flags);
+    for (int c = 0; c < 8; c++)
+      put_char(chars, flags, c, 8'h36 + 8'(c), 0);
+    far.script_cycle(chars, flags);
+    wait_fault(applied, phase);
+
+    wait_cycles(20);
+    wait_link_run(4000);
+    restart_counts(1, 1 << ERR_CODE, phase);
+  endtask
+
   // RESETS
   task automatic check_reset_values(string what);
     expect_reg(REG_CTRL, 32'h3, 32'h0, $sformatf("CTRL after %s", what));
