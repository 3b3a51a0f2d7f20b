diff --git a/design.json b/design.json
index c2767b0..757168e 100644
--- a/design.json
+++ b/design.json
@@ -78,7 +78,7 @@
       "+test=resets",
       "+test=apb",
       "+test=mbist",
-      "+test=mbist +mbist_fault=u_bank0_hdr0,u_bank0_desc,u_bank1_hdr3,u_bank1_desc,u_copy_deq,u_copy_evict"
+      "+test=mbist +mbist_fault=u_bank0_hdr0,u_bank0_hdr1,u_bank0_hdr2,u_bank0_hdr3,u_bank0_desc,u_bank1_hdr0,u_bank1_hdr1,u_bank1_hdr2,u_bank1_hdr3,u_bank1_desc,u_copy_deq,u_copy_evict"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/model/fqs_model.sv b/model/fqs_model.sv
index 7967a1d..77ac7dd 100644
--- a/model/fqs_model.sv
+++ b/model/fqs_model.sv
@@ -5,6 +5,7 @@ package fqs_model_pkg;
   localparam int INDEX_BITS = $clog2(NUM_SUBQUEUES);
   localparam int BANK_SLOTS = 256;
   localparam int WAIT_MAX = 65535;
+  localparam real MARK_SPAN_NS = 200.0;
 
   typedef struct {
     logic [511:0] hdr;
@@ -14,6 +15,15 @@ package fqs_model_pkg;
     int bank;
   } entry_t;
 
+  // the core state from one clk edge to the next, with a second threshold while a change is under way
+  typedef struct {
+    real edge_ns;
+    int occupancy;
+    bit held;
+    int threshold;
+    int threshold_other;
+  } cycle_mark_t;
+
   function automatic int subqueue_of(logic [31:0] key);
     logic [INDEX_BITS-1:0] index;
     index = '0;
@@ -78,6 +88,16 @@ package fqs_model_pkg;
     longint restricted_count;
     longint malformed_count;
 
+    // core held in reset or by MBIST
+    bit core_held;
+
+    // threshold replaced by a change whose time is known only to lie before threshold_settled_ns
+    int threshold_before;
+    real threshold_settled_ns;
+
+    // recent clk cycles, oldest first
+    cycle_mark_t marks[$];
+
     // broken consequences, counted for the testbench
     int errors;
     string last_error;
@@ -85,6 +105,8 @@ package fqs_model_pkg;
     function new();
       quantum = 64;
       threshold = 448;
+      threshold_before = 448;
+      threshold_settled_ns = 0.0;
       reset();
     endfunction
 
@@ -118,10 +140,65 @@ package fqs_model_pkg;
       evict_count = 0;
       restricted_count = 0;
       malformed_count = 0;
+      core_held = 0;
       errors = 0;
       last_error = "";
     endfunction
 
+    // the clk cycle under way counts as held as well
+    function void hold();
+      core_held = 1;
+      if (marks.size() > 0) marks[$].held = 1;
+    endfunction
+
+    // the condition under which an arrival evicts, as STATUS bit 2 shows it. The pool is empty from
+    // a reset until the first configuration load, so that case needs no flag of its own.
+    function bit evicting();
+      return !core_held && occupancy >= threshold;
+    endfunction
+
+    // A threshold write holds the access until the core has the value, and a read that starts after
+    // it must see the new condition, so every cycle from the start of the write is given the new value.
+    function void take_threshold(int value, real since_ns);
+      threshold = value;
+      foreach (marks[i]) begin
+        if (marks[i].edge_ns < since_ns) continue;
+        marks[i].threshold = value;
+        marks[i].threshold_other = value;
+      end
+    endfunction
+
+    // a change that the core makes at some time before settled_ns, as after an APB reset
+    function void change_threshold(int value, real settled_ns);
+      threshold_before = threshold;
+      threshold = value;
+      threshold_settled_ns = settled_ns;
+    endfunction
+
+    // one mark at each clk edge, for the cycle that the edge starts
+    function void mark(real edge_ns);
+      int other = edge_ns < threshold_settled_ns ? threshold_before : threshold;
+      marks.push_back('{edge_ns, occupancy, core_held, threshold, other});
+      while (marks[0].edge_ns < edge_ns - MARK_SPAN_NS) void'(marks.pop_front());
+    endfunction
+
+    // Values that STATUS bit 2 may return, bit v set when v is allowed. The read returns the condition
+    // at some time between 3 pclk cycles plus 2 clk cycles and 3 pclk cycles less 1 clk cycle before
+    // its completing edge, and a mark holds from its edge to the next one.
+    function bit [1:0] status_values(real read_ns, real pclk_ns, real clk_ns);
+      real oldest = read_ns - 3.0 * pclk_ns - 2.0 * clk_ns;
+      real newest = read_ns - 3.0 * pclk_ns + clk_ns;
+      bit [1:0] values = '0;
+      foreach (marks[i]) begin
+        cycle_mark_t m = marks[i];
+        if (m.edge_ns > newest) continue;
+        if (i + 1 < marks.size() && marks[i + 1].edge_ns < oldest) continue;
+        values[int'(!m.held && m.occupancy >= m.threshold)] = 1'b1;
+        values[int'(!m.held && m.occupancy >= m.threshold_other)] = 1'b1;
+      end
+      return values;
+    endfunction
+
     function void fail(string message);
       errors++;
       last_error = $sformatf("step %0d: %s", step_count, message);
diff --git a/tb/fqs_tb.sv b/tb/fqs_tb.sv
index 29a5a99..fc72c85 100644
--- a/tb/fqs_tb.sv
+++ b/tb/fqs_tb.sv
@@ -8,6 +8,9 @@ module fqs_tb;
   localparam int OPEN_BOUND = 100;
   localparam int APB_WAIT_MAX = 12;
   localparam int MBIST_BOUND = 8000;
+  localparam real PCLK_PERIOD = 10.0;
+  // clk cycles from a change of the pool until a STATUS read sees only the new state
+  localparam int STATUS_SETTLE = 20;
   localparam logic [31:0] ID_VALUE = 32'h4651_5301;
   localparam logic [31:0] IDCODE_VALUE = 32'h1F05_1001;
 
@@ -75,7 +78,7 @@ module fqs_tb;
 
   initial begin
     pclk = 0;
-    forever #5.0 pclk = ~pclk;
+    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
   end
 
   initial begin
@@ -139,6 +142,9 @@ module fqs_tb;
   longint stat_drops = 0;
   longint stat_grants = 0;
   longint stat_deq_flips = 0;
+  longint stat_status_reads = 0;
+  longint stat_status_set = 0;
+  longint stat_status_changing = 0;
   logic [511:0] last_deq_hdr = '0;
   bit nonempty_low_seen = 0;
 
@@ -340,6 +346,8 @@ module fqs_tb;
     for (int r = 0; r < 6; r++) counter_ring[cycle % RING][r] = model.counter(16 + 4 * r);
   endfunction
 
+  always @(posedge clk) model.mark($realtime);
+
   always @(negedge clk) begin
     cycle++;
     check_outputs();
@@ -387,10 +395,13 @@ module fqs_tb;
   // apb
   longint access_begin = 0;
   longint access_end = 0;
+  real access_start_ns = 0.0;
+  real access_end_ns = 0.0;
 
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error, output int waits);
     @(negedge pclk);
+    access_start_ns = $realtime;
     apb_psel = 1;
     apb_penable = 0;
     apb_pwrite = write;
@@ -408,6 +419,7 @@ module fqs_tb;
     read_data = apb_prdata;
     error = apb_pslverr;
     access_end = cycle;
+    access_end_ns = $realtime + PCLK_PERIOD / 2.0;
     @(negedge pclk);
     apb_psel = 0;
     apb_penable = 0;
@@ -448,6 +460,37 @@ module fqs_tb;
     if (no_wait && waits != 0) fail($sformatf("write to %h took %0d wait states, expected none", address, waits));
   endtask
 
+  // STATUS against the model. Bits 1:0 are compared where care is 1, and bit 2 must match a step in
+  // the window of the read. An evicting of 0 or 1 also needs the model steady at that value over the
+  // window, so that a directed read cannot pass on a change that the window lets through.
+  function automatic void check_status(logic [31:0] value, bit error, int waits, int most_waits,
+                                       logic [1:0] low, logic [1:0] care, int evicting);
+    bit [1:0] allowed = model.status_values(access_end_ns, PCLK_PERIOD, clk_period);
+    if (error !== 1'b0 || waits > most_waits)
+      fail($sformatf("STATUS read gave pslverr %b after %0d wait states, expected none after at most %0d", error, waits, most_waits));
+    if (value[31:3] !== '0) fail($sformatf("STATUS read %h, bits 31:3 must be 0", value));
+    if (((value[1:0] ^ low) & care) !== 2'b00)
+      fail($sformatf("STATUS read %h, expected bits 1:0 %b under mask %b", value, low, care));
+    if (allowed == 2'b00) fail("no core step in the window of a STATUS read");
+    if (!(value[2] === 1'b0 && allowed[0]) && !(value[2] === 1'b1 && allowed[1]))
+      fail($sformatf("STATUS read %h, EVICTING %b where the model allows only %0d (now occupancy %0d, threshold %0d)",
+                     value, value[2], allowed[1], model.occupancy, model.threshold));
+    stat_status_reads++;
+    if (value[2] === 1'b1) stat_status_set++;
+    if (allowed == 2'b11) stat_status_changing++;
+    if (evicting >= 0 && allowed != (evicting == 1 ? 2'b10 : 2'b01))
+      fail($sformatf("directed STATUS read expects EVICTING %0d, but the model is not steady at it (now %b, occupancy %0d, threshold %0d)",
+                     evicting, model.evicting(), model.occupancy, model.threshold));
+  endfunction
+
+  task automatic expect_status(logic [1:0] low, logic [1:0] care = 2'b11, int evicting = -1, int most_waits = 0);
+    logic [31:0] value;
+    bit error;
+    int waits;
+    apb_read(ADDR_STATUS, value, error, waits);
+    check_status(value, error, waits, most_waits, low, care, evicting);
+  endtask
+
   // configuration changes are made with arrivals and grants stopped and the pick queue settled,
   // so no step inside the access depends on which value the core uses.
   task automatic configure(int quantum, int threshold);
@@ -459,6 +502,7 @@ module fqs_tb;
     if (threshold != cfg_threshold) begin
       expect_write(ADDR_THRESHOLD, threshold, 0);
       cfg_threshold = threshold;
+      model.take_threshold(cfg_threshold, access_start_ns);
     end
     model.quantum = cfg_quantum;
     model.threshold = cfg_threshold;
@@ -630,6 +674,7 @@ module fqs_tb;
     mbist_control(0);
     mbist_control(1);
     mbist_update_cycle = cycle;
+    model.hold();
     expect_mbist_status(4'b0011);
     loose_until = cycle + 100;
   endtask
@@ -638,6 +683,7 @@ module fqs_tb;
   task automatic core_reset_enter();
     @(cycle_done);
     rst_n = 0;
+    model.hold();
     accept = 0;
     check_mode = CHECK_LOOSE;
     loose_until = cycle + 4;
@@ -678,6 +724,7 @@ module fqs_tb;
     presetn = 0;
     trst_n = 0;
     tms = 1;
+    model.hold();
     #200.0;
     @(negedge pclk);
     presetn = 1;
@@ -824,6 +871,7 @@ module fqs_tb;
         repeat (3) begin
           wait_cycles($urandom_range(cycles / 4, 10));
           counter_read(12'(16 + 4 * $urandom_range(5)));
+          expect_status(2'b01);
         end
       end
     join
@@ -1152,6 +1200,69 @@ module fqs_tb;
     drain();
   endtask
 
+  task automatic apb_reset_pulse();
+    @(negedge pclk);
+    presetn = 0;
+    repeat (4) @(negedge pclk);
+    presetn = 1;
+    cfg_quantum = 64;
+    cfg_threshold = 448;
+    model.change_threshold(cfg_threshold, $realtime + 6.0 * PCLK_PERIOD);
+  endtask
+
+  // STATUS bit 2 with the pool at or above the threshold. An APB reset alone leaves the bit to follow
+  // the core, and a core reset clears it. Reads that meet a change accept either value in their window.
+  task automatic status_across_resets();
+    note("STATUS across APB resets and a core reset");
+    configure(64, 512);
+    arrival_mode = ARRIVE_QUEUE;
+    for (int s = 0; s < 10; s++) fill_queue(3 * s, 42);
+    wait_queue_empty();
+    configure(64, 400);
+    expect_status(2'b01, 2'b11, 1);
+
+    // the reset threshold of 448 lies above the occupancy and reaches the core within 6 pclk cycles
+    apb_reset_pulse();
+    expect_status(2'b01, 2'b11, -1, 2);
+    repeat (6) @(negedge pclk);
+    expect_status(2'b01, 2'b11, 0);
+
+    // the reset threshold lies under the occupancy, so the first read still returns 1
+    configure(64, 512);
+    arrival_mode = ARRIVE_QUEUE;
+    fill_queue(30, 40);
+    wait_queue_empty();
+    configure(64, 400);
+    expect_status(2'b01, 2'b11, 1);
+    apb_reset_pulse();
+    expect_status(2'b01, 2'b11, 1, 2);
+    expect_read(ADDR_THRESHOLD, 448, 0, 1);
+    wait_cycles(100);
+    expect_status(2'b01, 2'b11, 1);
+
+    // Three reads from a pclk falling edge, with the core reset about 25 ns later. The first read
+    // sees only cycles before it, the window of the second holds the reset entry, and the third
+    // sees only the reset.
+    @(negedge pclk);
+    fork
+      repeat (3) expect_status(2'b00, 2'b10);
+      begin
+        wait_cycles(19);
+        core_reset_enter();
+      end
+    join
+    wait_cycles(40);
+    expect_status(2'b00, 2'b11, 0);
+    fork
+      core_reset_exit();
+      begin
+        wait (rst_n === 1'b1);
+        expect_status(2'b00, 2'b10, 0);
+      end
+    join
+    expect_status(2'b01, 2'b11, 0);
+  endtask
+
   task automatic test_resets();
     logic [31:0] value;
     bit error;
@@ -1195,7 +1306,7 @@ module fqs_tb;
         apb_read(ADDR_OCCUPANCY, value, error, waits);
         if (error !== 1'b1 || value !== '0 || waits != 0) fail("OCCUPANCY read during core reset did not complete at once with pslverr");
         expect_read(ADDR_ID, ID_VALUE, 0, 1);
-        expect_read(ADDR_STATUS, 32'h0, 0, 1);
+        expect_status(2'b00, 2'b11, 0);
       end
       wait_cycles(300);
     join
@@ -1207,7 +1318,7 @@ module fqs_tb;
       core_reset_exit(1);
       expect_read(ADDR_QUANTUM, 150, 0, 1);
     join
-    expect_read(ADDR_STATUS, 32'h1, 0, 1);
+    expect_status(2'b01);
     check_counters();
 
     // the threshold written during the reset is in use
@@ -1283,6 +1394,7 @@ module fqs_tb;
     presetn = 1;
     cfg_quantum = 64;
     cfg_threshold = 448;
+    model.change_threshold(cfg_threshold, $realtime + 6.0 * PCLK_PERIOD);
 
     // the APB logic leaves reset on the second pclk edge after presetn, so the first access may wait twice
     expect_read_waits(ADDR_QUANTUM, 64, 2);
@@ -1329,6 +1441,7 @@ module fqs_tb;
     presetn = 1;
     cfg_quantum = 64;
     cfg_threshold = 448;
+    model.change_threshold(cfg_threshold, $realtime + 6.0 * PCLK_PERIOD);
     expect_read_waits(ADDR_QUANTUM, 64, 2);
     wait_cycles(400);
     model.quantum = cfg_quantum;
@@ -1348,6 +1461,8 @@ module fqs_tb;
     fixed_len = 0;
     check_counters();
 
+    status_across_resets();
+
     // tap reset without tck edges during a running MBIST
     random_flows(20);
     arrival_pct = 80;
@@ -1358,7 +1473,7 @@ module fqs_tb;
     wait_quiet();
     mbist_start();
     wait_cycles(300);
-    expect_read(ADDR_STATUS, 32'h2, 0, 1);
+    expect_status(2'b10, 2'b11, 0);
     tap_instruction(IR_BYPASS);
     @(negedge tck);
     tck_run = 0;
@@ -1371,7 +1486,7 @@ module fqs_tb;
     tap_clock(0, 0, captured[0]);
     expect_idcode();
     wait_cycles(200);
-    expect_read(ADDR_STATUS, 32'h1, 0, 1);
+    expect_status(2'b01, 2'b11, 0);
     expect_mbist_status(4'b0000);
     model.reset();
     model.quantum = cfg_quantum;
@@ -1392,6 +1507,7 @@ module fqs_tb;
     rst_n = 0;
     presetn = 0;
     trst_n = 0;
+    model.hold();
     test_mode = 1;
     wait_cycles(40);
     test_mode = 0;
@@ -1415,7 +1531,7 @@ module fqs_tb;
     expect_read(ADDR_ID, ID_VALUE, 0, 1);
     expect_read(ADDR_QUANTUM, 64, 0, 1);
     expect_read(ADDR_THRESHOLD, 448, 0, 1);
-    expect_read(ADDR_STATUS, 32'h1, 0, 1);
+    expect_status(2'b01);
     check_counters();
     expect_read(12'h003, ID_VALUE, 0, 1);
     expect_read(12'h006, 64, 0, 1);
@@ -1434,7 +1550,7 @@ module fqs_tb;
       expect_write(address, 32'hFFFF_FFFF, 1);
     end
     expect_read(ADDR_ID, ID_VALUE, 0, 1);
-    expect_read(ADDR_STATUS, 32'h1, 0, 1);
+    expect_status(2'b01);
     check_counters();
 
     // refused and accepted configuration
@@ -1470,7 +1586,7 @@ module fqs_tb;
     grant_mode = GRANT_EVERY_OTHER;
     for (int i = 0; i < 12; i++) begin
       counter_read(12'(16 + 4 * (i % 6)));
-      expect_read(ADDR_STATUS, 32'h1, 0, 1);
+      expect_status(2'b01);
     end
 
     // rewriting the value in use keeps traffic exact while the handshake runs
@@ -1489,6 +1605,103 @@ module fqs_tb;
     if (model.malformed_count == 0 || model.evict_count == 0) fail("APB counter traffic made no malformed arrival or eviction");
     back_to_back_counter_reads();
     config_write_then_traffic();
+    status_thresholds();
+  endtask
+
+  // STATUS bit 2 at the threshold and a full pool, with arrivals and grants stopped so that every
+  // read is steady
+  task automatic status_thresholds();
+    note("STATUS at the threshold and with a full pool");
+    configure(64, 24);
+    arrival_mode = ARRIVE_QUEUE;
+    fill_queue(6, 23);
+    wait_queue_empty();
+    wait_cycles(STATUS_SETTLE);
+    expect_status(2'b01, 2'b11, 0);
+
+    // The arrival that reaches the threshold changes the condition about 3 ns after the pclk falling
+    // edge, and the read starts at the next one. The change falls after the window of the read but
+    // 2 pclk cycles before its completing edge, where a single synchronizer stage would show it.
+    @(negedge pclk);
+    fill_queue(6, 1);
+    expect_status(2'b01, 2'b11, 0);
+    wait_cycles(STATUS_SETTLE);
+    expect_status(2'b01, 2'b11, 1);
+
+    // raised above the occupancy while 1, then lowered under it while 0
+    threshold_then_status(40, 0);
+    threshold_then_status(20, 1);
+
+    // full pool
+    configure(64, 512);
+    arrival_mode = ARRIVE_QUEUE;
+    fill_queue(7, 512 - 24 - 1);
+    wait_queue_empty();
+    wait_cycles(STATUS_SETTLE);
+    expect_status(2'b01, 2'b11, 0);
+    fill_queue(8, 1);
+    wait_queue_empty();
+    wait_cycles(STATUS_SETTLE);
+    if (model.free_slots[0] != 0 || model.free_slots[1] != 0) fail("pool not full at 512 headers");
+    expect_status(2'b01, 2'b11, 1);
+
+    // arrivals into the full pool evict and leave the bit set
+    fill_queue(9, 4);
+    wait_queue_empty();
+    wait_cycles(STATUS_SETTLE);
+    expect_status(2'b01, 2'b11, 1);
+    drain();
+    wait_cycles(STATUS_SETTLE);
+    expect_status(2'b01, 2'b11, 0);
+    check_counters();
+  endtask
+
+  // A threshold write on the running core, then a STATUS read whose setup phase follows the write's
+  // last cycle. This is the earliest read that must see the new threshold.
+  task automatic threshold_then_status(int threshold, bit evicting);
+    logic [31:0] value;
+    bit error;
+    int waits = 0;
+    real write_start_ns;
+
+    @(negedge pclk);
+    write_start_ns = $realtime;
+    apb_psel = 1;
+    apb_penable = 0;
+    apb_pwrite = 1;
+    apb_paddr = ADDR_THRESHOLD;
+    apb_pwdata = threshold;
+    @(negedge pclk);
+    apb_penable = 1;
+    while (apb_pready !== 1'b1) begin
+      waits++;
+      if (waits > APB_WAIT_MAX) fail("apb_pready low too long for a threshold write");
+      @(negedge pclk);
+    end
+    if (apb_pslverr !== 1'b0) fail($sformatf("threshold write of %0d gave pslverr", threshold));
+    cfg_threshold = threshold;
+    model.take_threshold(threshold, write_start_ns);
+
+    @(negedge pclk);
+    apb_penable = 0;
+    apb_pwrite = 0;
+    apb_paddr = ADDR_STATUS;
+    @(negedge pclk);
+    apb_penable = 1;
+    waits = 0;
+    while (apb_pready !== 1'b1) begin
+      waits++;
+      if (waits > APB_WAIT_MAX) fail("apb_pready low too long for a STATUS read");
+      @(negedge pclk);
+    end
+    value = apb_prdata;
+    error = apb_pslverr;
+    access_end_ns = $realtime + PCLK_PERIOD / 2.0;
+    @(negedge pclk);
+    apb_psel = 0;
+    apb_penable = 0;
+    check_status(value, error, waits, 0, 2'b01, 2'b11, evicting);
+    expect_read(ADDR_THRESHOLD, threshold, 0, 1);
   endtask
 
   // The pool holds 20 headers when the threshold falls from 448 to 8, and arrivals start in the
@@ -1624,7 +1837,7 @@ module fqs_tb;
     model.quantum = cfg_quantum;
     model.threshold = cfg_threshold;
     check_mode = CHECK_EXACT;
-    expect_read(ADDR_STATUS, 32'h1, 0, 1);
+    expect_status(2'b01);
   endtask
 
   task automatic test_mbist(bit fault);
@@ -1668,6 +1881,11 @@ module fqs_tb;
       wait_cycles(1200);
       wait_quiet();
       if (model.held() == 0) fail("pool empty before the MBIST start");
+
+      // the threshold is set to the occupancy, so the run starts with EVICTING at 1
+      if (model.occupancy < 8) fail($sformatf("only %0d headers held before the MBIST start", model.occupancy));
+      configure(cfg_quantum, model.occupancy);
+      expect_status(2'b01, 2'b11, 1);
     end
     if (fault) note({"MBIST run with a cell held at 0 in ", targets[0]});
     mbist_start();
@@ -1678,7 +1896,7 @@ module fqs_tb;
     force_grant = 1;
     fork
       begin
-        expect_read(ADDR_STATUS, 32'h2, 0, 1);
+        expect_status(2'b10, 2'b11, 0);
         apb_read(ADDR_DEQ_COUNT, value, error, waits);
         if (error !== 1'b1 || value !== '0 || waits != 0) fail("counter read during MBIST did not complete at once with pslverr");
       end
@@ -1697,14 +1915,13 @@ module fqs_tb;
       wait_cycles(300);
       expect_mbist_status(4'b0101);
     end
-    apb_read(ADDR_STATUS, value, error, waits);
-    if (value[31:1] !== '0 || error !== 1'b0 || waits != 0) fail($sformatf("STATUS read %h after the MBIST run", value));
+    expect_status(2'b00, 2'b10, 0);
     wait_cycles(OPEN_BOUND);
     model.reset();
     model.quantum = cfg_quantum;
     model.threshold = cfg_threshold;
     check_mode = CHECK_EXACT;
-    expect_read(ADDR_STATUS, 32'h1, 0, 1);
+    expect_status(2'b01);
 
     // one macro at a time, then none
     if (fault) begin
@@ -1736,7 +1953,7 @@ module fqs_tb;
     mbist_control(0);
     wait_cycles(300);
     expect_mbist_status(4'b0000);
-    expect_read(ADDR_STATUS, 32'h1, 0, 1);
+    expect_status(2'b01, 2'b11, 0);
     model.reset();
     model.quantum = cfg_quantum;
     model.threshold = cfg_threshold;
@@ -1778,6 +1995,7 @@ module fqs_tb;
     wait_quiet();
     $display("test %s: %0d arrivals, %0d headers delivered, %0d reports, %0d dropped, %0d cycles",
              test_name, stat_arrivals, stat_deq, stat_tlm, stat_drops, cycle);
+    $display("STATUS: %0d reads, EVICTING set in %0d, %0d within a change", stat_status_reads, stat_status_set, stat_status_changing);
     $display("BENCH PASS");
     $finish;
   end
