--- a/design.json
+++ b/design.json
@@ -61,7 +61,10 @@
     "files": [
       "tb/cells/ICGx1_ASAP7_75t_R.sv",
       "model/fqs_model.sv",
-      "tb/fqs_tb.sv"
+      "tb/fqs_tb.sv",
+      "tb/macros/fakeram_256x128.sv",
+      "tb/macros/fakeram_256x64.sv",
+      "tb/macros/fakeregfile_128x64.sv"
     ],
     "inc": [],
     "data": [],
@@ -72,7 +75,7 @@
       "+test=random +seed=2",
       "+test=random +seed=3",
       "+test=random +seed=4",
-      "+test=random +seed=5",
+      "+test=scan_hold +seed=5",
       "+test=directed",
       "+test=aging",
       "+test=resets",
--- a/tb/fqs_tb.sv
+++ b/tb/fqs_tb.sv
@@ -1,5 +1,42 @@
 `timescale 1ns/1ps
 
+// The memory models report their enable pins here, because the testbench does
+// not reach into the design by name, and the names differ in a flat netlist.
+package fqs_memory_enable_pkg;
+
+  bit watching = 0;
+  bit idle_expected = 0;
+  int edges [string];
+  int active [string];
+  int violations = 0;
+  string first_violation = "";
+
+  function automatic void sample(string macro, string pin, logic value);
+    string name = {macro, " ", pin};
+    edges[name] = edges.exists(name) ? edges[name] + 1 : 1;
+    if (value !== 1'b0) active[name] = active.exists(name) ? active[name] + 1 : 1;
+    if (idle_expected && value !== 1'b0) begin
+      if (violations == 0) first_violation = $sformatf("%s is %b at %.3f ns", name, value, $realtime);
+      violations++;
+    end
+  endfunction
+
+  function automatic void watch(bit idle);
+    edges.delete();
+    active.delete();
+    violations = 0;
+    first_violation = "";
+    idle_expected = idle;
+    watching = 1;
+  endfunction
+
+  function automatic void stop();
+    watching = 0;
+    idle_expected = 0;
+  endfunction
+
+endpackage
+
 module fqs_tb;
 
   import fqs_pkg::NUM_SUBQUEUES;
@@ -1966,6 +2003,124 @@
     check_counters();
   endtask
 
+  // memory enables while scan_en is 1
+  localparam int MEMORY_ENABLE_PINS = 14;
+  localparam int LEAD_IN_CYCLES = 200;
+  localparam int SCAN_HOLD_CYCLES = 100;
+  localparam int MBIST_LEAD_IN_BOUND = 600;
+
+  always @(negedge clk) begin
+    if (fqs_memory_enable_pkg::violations != 0)
+      fail($sformatf("memory enabled while scan_en is 1 on %0d pin edges, first %s",
+                     fqs_memory_enable_pkg::violations, fqs_memory_enable_pkg::first_violation));
+  end
+
+  // every pin must report on each edge, and in the lead-in each must also have been enabled
+  function automatic void check_enable_reports(bit idle, int edges);
+    int reported [string] = fqs_memory_enable_pkg::edges;
+    int active [string] = fqs_memory_enable_pkg::active;
+    if (reported.size() != MEMORY_ENABLE_PINS)
+      fail($sformatf("%0d memory enable pins reported, expected %0d", reported.size(), MEMORY_ENABLE_PINS));
+    foreach (reported[name]) begin
+      if (reported[name] != edges) fail($sformatf("%s reported on %0d of %0d clk edges", name, reported[name], edges));
+      if (!idle && !active.exists(name)) fail($sformatf("%s never enabled before scan_en", name));
+    end
+  endfunction
+
+  task automatic test_scan_hold();
+    int lead_in;
+
+    for (int phase = 0; phase < 6; phase++) random_phase(2500);
+    drain();
+    check_counters();
+
+    // a low threshold, so that arrivals evict and both link copies are read
+    configure(64, 16);
+    random_flows(24);
+    fixed_len = 0;
+    malformed_pct = 5;
+    arrival_pct = 100;
+    arrival_mode = ARRIVE_RANDOM;
+    grant_mode = GRANT_LICENSED;
+    grant_pct = 50;
+    wait_cycles(100);
+    fqs_memory_enable_pkg::watch(0);
+    wait_cycles(LEAD_IN_CYCLES);
+    fqs_memory_enable_pkg::stop();
+    check_enable_reports(0, LEAD_IN_CYCLES);
+
+    // Arrivals and grants go on every cycle with scan_en at 1. Reads are lost from here, so
+    // nothing is checked on the outputs until both resets.
+    note("scan_en asserted in mid-traffic");
+    accept = 0;
+    check_mode = CHECK_OFF;
+    force_arrival = 1;
+    force_grant = 1;
+    model.hold();
+    scan_en = 1;
+    fqs_memory_enable_pkg::watch(1);
+    wait_cycles(SCAN_HOLD_CYCLES);
+    scan_en = 0;
+    fqs_memory_enable_pkg::stop();
+    force_arrival = 0;
+    force_grant = 0;
+    arrival_mode = ARRIVE_OFF;
+    grant_mode = GRANT_OFF;
+    check_enable_reports(1, SCAN_HOLD_CYCLES);
+    note($sformatf("%0d memory enable pins held at 0 on %0d clk edges", MEMORY_ENABLE_PINS, SCAN_HOLD_CYCLES));
+
+    // a netlist shifts every scan flop of both domains while scan_en is 1
+    power_on();
+    expect_read(ADDR_QUANTUM, 64, 0, 1);
+    check_counters();
+    for (int phase = 0; phase < 2; phase++) random_phase(2500);
+    drain();
+    check_counters();
+
+    // memory test start
+    accept = 0;
+    check_mode = CHECK_OFF;
+    mbist_control(0);
+    mbist_control(1);
+    model.hold();
+    wait_cycles(40);
+    expect_status(2'b10, 2'b10, 0);
+
+    // The link register files are enabled only in the lower half of the sweep, and their first read
+    // comes with the second march element. The window opens once all pins have been seen enabled,
+    // which is early in that element, so the test drives every enable all through it.
+    wait_cycles(1);
+    fqs_memory_enable_pkg::watch(0);
+    lead_in = 0;
+    while (fqs_memory_enable_pkg::active.size() < MEMORY_ENABLE_PINS) begin
+      if (lead_in == MBIST_LEAD_IN_BOUND)
+        fail($sformatf("memory test enabled %0d of %0d memory enable pins in %0d clk cycles",
+                       fqs_memory_enable_pkg::active.size(), MEMORY_ENABLE_PINS, lead_in));
+      wait_cycles(1);
+      lead_in++;
+    end
+    fqs_memory_enable_pkg::stop();
+    check_enable_reports(0, lead_in);
+
+    note("scan_en asserted while the memory test runs");
+    scan_en = 1;
+    fqs_memory_enable_pkg::watch(1);
+    wait_cycles(SCAN_HOLD_CYCLES);
+    scan_en = 0;
+    fqs_memory_enable_pkg::stop();
+    check_enable_reports(1, SCAN_HOLD_CYCLES);
+    note($sformatf("%0d memory enable pins held at 0 on %0d clk edges of the memory test",
+                   MEMORY_ENABLE_PINS, SCAN_HOLD_CYCLES));
+
+    // the result of that run is undefined, and the TAP reset aborts it
+    power_on();
+    expect_read(ADDR_QUANTUM, 64, 0, 1);
+    check_counters();
+    random_phase(2500);
+    drain();
+    check_counters();
+  endtask
+
   // main
   initial begin
     int seed = 1;
@@ -1990,6 +2145,7 @@
       "resets": test_resets();
       "apb": test_apb();
       "mbist": test_mbist($test$plusargs("mbist_fault"));
+      "scan_hold": test_scan_hold();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
--- a/tb/macros/fakeram_256x128.sv
+++ b/tb/macros/fakeram_256x128.sv
@@ -75,4 +75,7 @@
     end
   end
 
+  // enables for the testbench's check of scan shift
+  always @(posedge clk) if (fqs_memory_enable_pkg::watching) fqs_memory_enable_pkg::sample(own_path, "ce_in", ce_in);
+
 endmodule
--- a/tb/macros/fakeram_256x64.sv
+++ b/tb/macros/fakeram_256x64.sv
@@ -75,4 +75,7 @@
     end
   end
 
+  // enables for the testbench's check of scan shift
+  always @(posedge clk) if (fqs_memory_enable_pkg::watching) fqs_memory_enable_pkg::sample(own_path, "ce_in", ce_in);
+
 endmodule
--- a/tb/macros/fakeregfile_128x64.sv
+++ b/tb/macros/fakeregfile_128x64.sv
@@ -86,4 +86,8 @@
     end
   end
 
+  // enables for the testbench's check of scan shift
+  always @(posedge rclk) if (fqs_memory_enable_pkg::watching) fqs_memory_enable_pkg::sample(own_path, "ren_in", ren_in);
+  always @(posedge wclk) if (fqs_memory_enable_pkg::watching) fqs_memory_enable_pkg::sample(own_path, "wen_in", wen_in);
+
 endmodule
