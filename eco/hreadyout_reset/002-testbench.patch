diff --git a/design.json b/design.json
index 97c5298..f614910 100644
--- a/design.json
+++ b/design.json
@@ -90,6 +90,7 @@
       "+test=errors",
       "+test=races",
       "+test=resets",
+      "+test=hresetn",
       "+test=offset",
       "+test=registers",
       "+test=backpressure",
diff --git a/tb/rrc_tb.sv b/tb/rrc_tb.sv
index 8c8a0f2..abc4d58 100644
--- a/tb/rrc_tb.sv
+++ b/tb/rrc_tb.sv
@@ -205,6 +205,25 @@ module rrc_tb;
     hwdata <= bus_hwdata;
   end
 
+  // hresetn dropped between edges of hclk
+  // The drop comes hresetn_drop_delay after the falling edge that follows a request made at a
+  // rising edge. The AHB outputs of that moment are kept for the run to judge.
+  bit hresetn_drop = 1'b0;
+  real hresetn_drop_delay = 0.0;
+  logic hreadyout_before_drop = 1'bx;
+  logic hresp_before_drop = 1'bx;
+
+  always @(negedge hclk) begin
+    if (hresetn_drop) begin
+      #(hresetn_drop_delay);
+      hreadyout_before_drop = hreadyout;
+      hresp_before_drop = hresp;
+      bus_hresetn = 1'b0;
+      hresetn = 1'b0;
+      hresetn_drop = 1'b0;
+    end
+  end
+
   // event port
   typedef struct {
     logic [63:0] data;
@@ -281,18 +300,37 @@ module rrc_tb;
   end
 
   // outputs in reset
-  // An output is checked from the rising edge that defines it on: the first with hresetn low, the
-  // second with core_rst_n low (the core reset is registered once). Resets change at falling edges,
-  // so the check at a falling edge sees what the last rising edge sampled.
+  // hreadyout must be high from the assertion of hresetn itself, with no clock edge. It is checked
+  // before the first hclk edge after power-up and 50 ps after every change of hresetn or
+  // hreadyout, which lets a netlist's gates settle. Every other output is checked from the rising
+  // edge that defines it on: the first with hresetn low, the second with core_rst_n low (the core
+  // reset is registered once). Resets change at falling edges unless dropped between edges, so
+  // the check at a falling edge sees what the last rising edge sampled.
   int hresetn_low_edges = 0;
   int core_rst_low_edges = 0;
+  real hresetn_fall_ns = 0.0;
 
   always @(posedge hclk) hresetn_low_edges <= hresetn ? 0 : hresetn_low_edges + 1;
   always @(posedge core_clk) core_rst_low_edges <= core_rst_n ? 0 : core_rst_low_edges + 1;
+  always @(negedge hresetn) hresetn_fall_ns = $realtime;
+
+  initial begin
+    #0.050;
+    if (hclk !== 1'b0 || hresetn !== 1'b0) bench::fail("power-up: hresetn is not low before the first hclk edge");
+    else if (hreadyout !== 1'b1)
+      bench::fail($sformatf("AHB outputs at power-up: hreadyout %b with hresetn low before the first hclk edge, expected 1", hreadyout));
+  end
+
+  always @(hresetn or hreadyout) begin
+    #0.050;
+    if (hresetn === 1'b0 && hreadyout !== 1'b1)
+      bench::fail($sformatf("AHB outputs in hresetn: hreadyout %b %0.3f ns after hresetn fell, expected 1 from the assertion",
+                            hreadyout, $realtime - hresetn_fall_ns));
+  end
 
   always @(negedge hclk) begin
-    if (hresetn_low_edges >= 1 && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0))
-      bench::fail($sformatf("AHB outputs in hresetn: hreadyout %b hresp %b hrdata %h, expected 1 0 0", hreadyout, hresp, hrdata));
+    if (hresetn_low_edges >= 1 && (hresp !== 1'b0 || hrdata !== 32'h0))
+      bench::fail($sformatf("AHB outputs in hresetn: hresp %b hrdata %h, expected 0 0", hresp, hrdata));
   end
 
   always @(negedge core_clk) begin
@@ -303,6 +341,7 @@ module rrc_tb;
   // ahb master, counters and log
   logic [31:0] ahb_rdata = '0;
   bit ahb_error = 1'b0;
+  bit ahb_cut = 1'b0;
   int ahb_waits = 0;
   bit ahb_busy = 1'b0;
   logic [31:0] counter_base [NUM_COUNTERS];
@@ -505,6 +544,7 @@ module rrc_tb;
       "errors": bench::run_errors();
       "races": bench::run_races();
       "resets": bench::run_resets();
+      "hresetn": bench::run_hresetn();
       "offset": bench::run_offset();
       "registers": bench::run_registers();
       "backpressure": bench::run_backpressure();
diff --git a/tb/rrc_tb_ahb.svh b/tb/rrc_tb_ahb.svh
index 574ec3c..92cb081 100644
--- a/tb/rrc_tb_ahb.svh
+++ b/tb/rrc_tb_ahb.svh
@@ -1,4 +1,5 @@
   // one transfer: address phase, then the data phase until hreadyout
+  // A transfer that ends with hresetn low was cut by the reset, so its response is not judged.
   static task ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                            input bit at_once = 1'b0);
@@ -33,7 +34,8 @@
     end
     ahb_rdata = hrdata;
     ahb_error = hresp;
-    if (hresp && !error_first) fail($sformatf("one-cycle ERROR response at 0x%03h", address));
+    ahb_cut = hresetn !== 1'b1;
+    if (hresp && !error_first && !ahb_cut) fail($sformatf("one-cycle ERROR response at 0x%03h", address));
     ahb_busy = 1'b0;
   endtask
 
diff --git a/tb/rrc_tb_runs_control.svh b/tb/rrc_tb_runs_control.svh
index eee7d23..33b4ab3 100644
--- a/tb/rrc_tb_runs_control.svh
+++ b/tb/rrc_tb_runs_control.svh
@@ -34,6 +34,157 @@
     endcase
   endtask
 
+  // hresetn falls between edges: after the given rising edges of hclk, delay ns after the next
+  // falling edge
+  static task hresetn_drop_after(input int edges, input real delay);
+    repeat (edges) @(posedge hclk);
+    hresetn_drop_delay = delay;
+    hresetn_drop = 1'b1;
+    while (hresetn_drop) @(posedge core_clk);
+  endtask
+
+  // Hold hresetn low and end the hold with transfers that must not be accepted. The SCRATCH write
+  // ends at the last edge with hresetn low, so that no later reset edge can hide it. The first
+  // access is in the first hclk cycle after the release.
+  static task hresetn_release(input string where, input int first_access, output logic [31:0] first_data);
+    if (hresetn !== 1'b0) fail($sformatf("%s: hresetn is not low", where));
+    repeat (12) @(posedge hclk);
+    ahb_transfer(1'b0, A_CONTROL, 32'h0);
+    ahb_transfer(1'b1, A_LOG_SELECT, 32'h2a);
+    ahb_transfer(1'b1, A_SCRATCH, 32'h5a5a_5a5a);
+    if (!ahb_cut) fail($sformatf("%s: a transfer in hresetn did not end in the reset", where));
+    bus_hresetn = 1'b1;
+    case (first_access)
+      0: begin
+        ahb_transfer(1'b0, A_ID, 32'h0, 3'd2, 2'b10, 1'b1);
+        if (ahb_error || ahb_waits != 0 || ahb_rdata !== ID_VALUE)
+          fail($sformatf("%s: first-cycle ID read gave 0x%08h, error %0d, %0d wait states", where, ahb_rdata, ahb_error, ahb_waits));
+      end
+      1: begin
+        ahb_transfer(1'b0, A_SCRATCH, 32'h0, 3'd2, 2'b10, 1'b1);
+        if (ahb_error || ahb_waits != 0 || ahb_rdata !== 32'h0)
+          fail($sformatf("%s: first-cycle SCRATCH read gave 0x%08h, error %0d, %0d wait states", where, ahb_rdata, ahb_error, ahb_waits));
+      end
+      2: begin
+        ahb_transfer(1'b1, A_SCRATCH, 32'hcafe_0002, 3'd2, 2'b10, 1'b1);
+        if (ahb_error || ahb_waits != 0)
+          fail($sformatf("%s: first-cycle SCRATCH write got error %0d, %0d wait states", where, ahb_error, ahb_waits));
+      end
+      3: begin
+        ahb_transfer(1'b0, A_CONTROL, 32'h0, 3'd2, 2'b10, 1'b1);
+        if (ahb_error || ahb_rdata !== 32'h3)
+          fail($sformatf("%s: first-cycle CONTROL read gave 0x%08h, error %0d", where, ahb_rdata, ahb_error));
+      end
+      4: begin
+        ahb_transfer(1'b1, A_READ_TIMEOUT, 32'h41, 3'd2, 2'b10, 1'b1);
+        if (ahb_error) fail($sformatf("%s: first-cycle READ_TIMEOUT write got ERROR", where));
+        reg_expect(A_READ_TIMEOUT, 32'h41, $sformatf("%s, first-cycle write", where));
+        reg_write(A_READ_TIMEOUT, 32'h40);
+      end
+      5: begin
+        ahb_transfer(1'b0, 12'h00c, 32'h0, 3'd2, 2'b10, 1'b1);
+        if (!ahb_error) fail($sformatf("%s: first-cycle read of unmapped 0x00c got OKAY, expected ERROR", where));
+      end
+      default: begin
+        ahb_transfer(1'b0, A_COUNTERS + 12'(4 * C_M2S_FLITS), 32'h0, 3'd2, 2'b10, 1'b1);
+        if (ahb_error) fail($sformatf("%s: first-cycle M2S_FLITS read got ERROR", where));
+      end
+    endcase
+    first_data = ahb_rdata;
+    reg_expect(A_SCRATCH, first_access == 2 ? 32'hcafe_0002 : 32'h0, $sformatf("%s, SCRATCH", where));
+    reg_expect(A_LOG_SELECT, 32'h15, $sformatf("%s, LOG_SELECT written in the reset", where));
+  endtask
+
+  // AHB reset alone in mid-traffic, with hresetn falling between edges of hclk. The module's
+  // outputs-in-reset check judges hreadyout from the fall on.
+  static task run_hresetn();
+    int plant;
+    logic [31:0] data;
+    logic [31:0] flits_before;
+    real delays [4];
+    watchdog_ns = 40000.0;
+    all_resets();
+    engine_setup_lines();
+    read_percent = 30;
+    write_percent = 12;
+    ndr_percent = 50;
+    max_outstanding = 64;
+    read_latency = 40;
+    read_latency_spread = 80;
+    snapshot_all();
+    start_streams(1'b1, 1'b1);
+    reg_write(A_LOG_SELECT, 32'h15);
+    wait_cycles(800);
+
+    // back-to-back transfers, four points of the hclk cycle
+    delays = '{0.4, 1.5, 2.6, 3.7};
+    for (int k = 0; k < 4; k++) begin
+      fork
+        for (int j = 0; j < 3; j++) begin
+          ahb_transfer(1'b0, A_COUNTERS + 12'(4 * C_S2M_FLITS), 32'h0);
+          ahb_transfer(1'b1, A_SCRATCH, 32'h1111_0000 + 32'(j));
+          ahb_transfer(1'b0, A_ID, 32'h0);
+        end
+        hresetn_drop_after(3 + 5 * k, delays[k]);
+      join
+      note($sformatf("hresetn, mid-traffic %0d: fell at %0.2f ns with hreadyout %b hresp %b", k, hresetn_fall_ns,
+                     hreadyout_before_drop, hresp_before_drop));
+      hresetn_release($sformatf("hresetn, mid-traffic %0d", k), k, data);
+    end
+
+    // a core register write in its wait states, which may or may not take effect
+    reg_read(A_COUNTERS + 12'(4 * C_M2S_FLITS), flits_before);
+    fork
+      ahb_transfer(1'b1, A_WRITE_TIMEOUT, 32'h44);
+      hresetn_drop_after(3, 1.3);
+    join
+    if (hreadyout_before_drop !== 1'b0 || hresp_before_drop !== 1'b0)
+      fail($sformatf("hresetn, wait state: hreadyout %b hresp %b when hresetn fell, expected a wait state", hreadyout_before_drop, hresp_before_drop));
+    hresetn_release("hresetn, wait state", 6, data);
+    if (data <= flits_before) fail("hresetn, wait state: M2S_FLITS did not keep counting");
+    reg_read(A_WRITE_TIMEOUT, data);
+    if (data !== 32'h40 && data !== 32'h44) fail($sformatf("hresetn, wait state: WRITE_TIMEOUT 0x%08h after an interrupted write", data));
+    reg_write(A_WRITE_TIMEOUT, 32'h40);
+
+    // the first and the second cycle of an ERROR response
+    fork
+      ahb_transfer(1'b0, 12'h00c, 32'h0);
+      hresetn_drop_after(1, 2.7);
+    join
+    if (hreadyout_before_drop !== 1'b0 || hresp_before_drop !== 1'b1)
+      fail($sformatf("hresetn, ERROR first cycle: hreadyout %b hresp %b when hresetn fell, expected 0 1", hreadyout_before_drop, hresp_before_drop));
+    hresetn_release("hresetn, ERROR first cycle", 5, data);
+    fork
+      ahb_transfer(1'b1, A_SCRATCH, 32'h0, 3'd0);
+      hresetn_drop_after(3, 0.8);
+    join
+    if (hreadyout_before_drop !== 1'b1 || hresp_before_drop !== 1'b1)
+      fail($sformatf("hresetn, ERROR second cycle: hreadyout %b hresp %b when hresetn fell, expected 1 1", hreadyout_before_drop, hresp_before_drop));
+    hresetn_release("hresetn, ERROR second cycle", 4, data);
+
+    reg_read(A_STATUS, data);
+    if (data !== 32'h1) fail($sformatf("hresetn: STATUS 0x%08h, the core must stay out of reset", data));
+    wait_cycles(300);
+    plant_mismatch(plant);
+    wait_cycles(200);
+    engine_messages[M2S] = 1'b0;
+    drain_engine(4000);
+    wait_cycles(400);
+    stop_streams();
+    check_events("hresetn");
+    read_counters();
+    expect_flits("hresetn");
+    check_engine_counters("hresetn", tally_planted, tally_planted);
+    expect_count("hresetn", C_M2S_SLIPS, 0);
+    expect_count("hresetn", C_S2M_SLIPS, 0);
+    expect_count("hresetn", C_M2S_CRC_ERRORS, 0);
+    expect_count("hresetn", C_S2M_CRC_ERRORS, 0);
+    expect_count("hresetn", C_M2S_FORMAT_ERRORS, 0);
+    expect_count("hresetn", C_S2M_FORMAT_ERRORS, 0);
+    print_counters("hresetn");
+    check_log("hresetn");
+  endtask
+
   static task run_resets();
     int plant;
     int slips;
diff --git a/tests/fourstate/rrc_reset_tb.sv b/tests/fourstate/rrc_reset_tb.sv
index f93b9f4..679363c 100644
--- a/tests/fourstate/rrc_reset_tb.sv
+++ b/tests/fourstate/rrc_reset_tb.sv
@@ -133,6 +133,13 @@ module rrc_reset_tb;
 
   initial netlist = $test$plusargs("netlist");
 
+  // hreadyout is high from power-up, with hresetn low and before any hclk edge
+  initial begin
+    #1.0;
+    if (hclk !== 1'b0 || hresetn !== 1'b0) $error("power-up: hresetn is not low before the first hclk edge");
+    else if (hreadyout !== 1'b1) $error("power-up: hreadyout %b with hresetn low before the first hclk edge, expected 1", hreadyout);
+  end
+
   // checks at falling edges, from the defining edge on
   always @(negedge core_clk) begin
     if (core_low_edges >= 2) begin
@@ -202,6 +209,8 @@ module rrc_reset_tb;
     ahb_hold = 1'b1;
     @(negedge hclk);
     if (hreadyout !== 1'b0) $error("the CONTROL read had no wait state at %0.1f ns", $realtime);
+    #0.5;
+    if (hreadyout !== 1'b1) $error("hresetn: hreadyout %b 0.5 ns after hresetn fell in a wait state, expected 1", hreadyout);
     repeat (16) @(posedge hclk);
     ahb_hold = 1'b0;
 
