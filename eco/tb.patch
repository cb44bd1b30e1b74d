--- a/tb/shadow_sampler_tb.sv
+++ b/tb/shadow_sampler_tb.sv
@@ -98,6 +98,7 @@
 
   // Reporting
   string test_name = "directed";
+  string case_folder = "tests/cases_1_1";
   int seed = 1;
   int errors = 0;
   int notes = 0;
@@ -135,7 +136,7 @@
 
   task automatic load_vectors();
     string base;
-    base = {"tests/cases/", test_name};
+    base = {case_folder, "/", test_name};
     for (int lane = 0; lane < MAX_LANES; lane++) begin
       vectors[lane * MAX_ENTRIES] = 'x;
       $readmemh({base, $sformatf(".lane%0d.hex", lane)}, vectors, lane * MAX_ENTRIES);
@@ -164,6 +165,16 @@
   int epoch_lo = 0;
   int epoch_hi = 0;
 
+  // Per lane, the newest configuration before a commit, in force until the lane's
+  // frag_ready falls after the commit's data byte
+  logic old_open [MAX_LANES];
+  int old_hi [MAX_LANES];
+  logic data_byte_sent = 1'b0;
+
+  initial
+    for (int lane = 0; lane < MAX_LANES; lane++)
+      old_open[lane] = 1'b0;
+
   function automatic int new_epoch(int config_index);
     epoch_config.push_back(config_index);
     return epoch_config.size() - 1;
@@ -231,7 +242,7 @@
     log_lane.push_back(lane);
     log_index.push_back(index);
     log_lo.push_back(epoch_lo);
-    log_hi.push_back(epoch_hi);
+    log_hi.push_back(old_open[lane] ? old_hi[lane] : epoch_hi);
     log_match.push_back(0);
     log_state.push_back(WAITING);
     log_cycle.push_back(cycle);
@@ -373,6 +384,8 @@
 
     always @(posedge clk) begin
       entry_t entry;
+      if (old_open[lane] && data_byte_sent && frag_ready[lane] !== 1'b1)
+        old_open[lane] = 1'b0;
       if (lane_valid[lane] && frag_ready[lane] === 1'b1) begin
         if (first_take_edge < 0 && core_release_edges < 100)
           first_take_edge = core_release_edges + 1;
@@ -604,11 +617,12 @@
 
   // Writes the bytes that differ from staging, or every byte; a reserved byte with
   // data 0x80 goes between the cascades to catch a node that takes data for an address
-  task automatic stage(int config_index, logic every, int first = 0, int last = IMAGE_BYTES - 1);
+  task automatic stage(int config_index, logic every, int first = 0, int last = IMAGE_BYTES - 1,
+                       int skip = -1);
     for (int address = first; address <= last; address++) begin
       logic [7:0] value;
       value = image_byte(config_index, address);
-      if (every || staged[address] !== value) begin
+      if (address % 32 != skip && (every || staged[address] !== value)) begin
         ring_pair(8'(address), value);
         staged[address] = value;
       end
@@ -617,6 +631,32 @@
     end
   endtask
 
+  // The configuration changes where the port shows it. A fragment that a lane takes
+  // before its frag_ready is first seen low after the commit's data byte uses the old
+  // configuration. That can close the range early, when the lane was stalled anyway,
+  // but never late. The core has copied a commit two ring cycles after the node takes
+  // its data byte (three after the master drives it), and frag_ready falls a core cycle
+  // later and stays low until the copy is applied. A fragment taken once frag_ready is
+  // seen high after that must therefore use the new configuration.
+  localparam int COPY_RING_CYCLES = 3;
+  logic watch_on = 1'b0;
+  int watch_epoch = 0;
+  int watch_core = 0;
+  int watch_ring = 0;
+  realtime watch_after = 0;
+
+  always @(negedge clk)
+    if (watch_on) begin
+      if (core_generation != watch_core || ring_generation != watch_ring
+          || epoch_config.size() - 1 != watch_epoch) begin
+        watch_on = 1'b0;
+      end else if ($realtime >= watch_after && (|frag_ready) === 1'b1) begin
+        if (epoch_lo < watch_epoch)
+          epoch_lo = watch_epoch;
+        watch_on = 1'b0;
+      end
+    end
+
   // A commit and the idle cycles after it; the configuration counts as applied at the end
   task automatic commit(int config_index);
     int epoch;
@@ -630,7 +670,12 @@
     commit_data_sent = 1'b0;
     commit_clean = 1'b0;
     pushed = 1'b0;
+    data_byte_sent = 1'b0;
     if (rst_n) begin
+      for (int lane = 0; lane < MAX_LANES; lane++) begin
+        old_hi[lane] = epoch_hi;
+        old_open[lane] = 1'b1;
+      end
       epoch = new_epoch(config_index);
       epoch_hi = epoch;
       pushed = 1'b1;
@@ -640,11 +685,19 @@
     ring_cycle(1'b1, 8'(next_random(ring_random)));
     commit_data_time = $realtime;
     commit_data_sent = 1'b1;
+    data_byte_sent = 1'b1;
     if (rst_n && (!pushed || core_generation != core_before)) begin
       epoch = new_epoch(config_index);
       epoch_hi = epoch;
       commit_clean = ring_generation == ring_before;
     end
+    if (commit_clean && rst_n) begin
+      watch_epoch = epoch;
+      watch_core = core_before;
+      watch_ring = ring_before;
+      watch_after = commit_data_time + COPY_RING_CYCLES * ring_period_ns + 2.0 * period_ns;
+      watch_on = 1'b1;
+    end
     ring_idle(COMMIT_GAP);
     if (commit_clean && rst_n) begin
       epoch_lo = epoch;
@@ -653,11 +706,23 @@
     commit_active = 1'b0;
   endtask
 
+  // With full_writes every configuration is written in full, followed by pairs to
+  // 0x9D, 0xBD, 0xDD and 0xFD. A decode of offset 29 that ignores address bit 7 would
+  // take them, so each carries the opposite of its cascade's staged compare bit.
+  logic full_writes = 1'b0;
+
+  task automatic stage_aliases();
+    for (int cascade = 0; cascade < 4; cascade++)
+      ring_pair(8'h9D + 8'(32 * cascade), {7'h00, ~staged[32 * cascade + 29][0]});
+  endtask
+
   task automatic configure(int config_index, logic every);
     while (ring_busy)
       @(posedge ring_clk);
     ring_busy = 1'b1;
-    stage(config_index, every);
+    stage(config_index, every || full_writes);
+    if (full_writes)
+      stage_aliases();
     commit(config_index);
     ring_busy = 1'b0;
   endtask
@@ -668,6 +733,8 @@
   always @(negedge rst_n)
     if (bench_started) begin
       core_generation++;
+      for (int lane = 0; lane < MAX_LANES; lane++)
+        old_open[lane] = 1'b0;
       drop_in_flight();
       epoch_lo = new_epoch(0);
       epoch_hi = epoch_lo;
@@ -766,13 +833,13 @@
 
   // The master waits for the node to leave reset and see idle cycles, then writes
   // every register and commits
-  task automatic recover_ring(int config_index);
+  task automatic recover_ring(int config_index, logic every = 1'b1, int skip = -1);
     while (ring_busy)
       @(posedge ring_clk);
     ring_busy = 1'b1;
     wait (ring_rst_n);
     ring_idle(6);
-    stage(config_index, 1'b1);
+    stage(config_index, every, 0, IMAGE_BYTES - 1, skip);
     commit(config_index);
     ring_busy = 1'b0;
   endtask
@@ -985,10 +1052,14 @@
     commit(4);
     configure(1, 1'b0);
     run_cycles(300);
-    // A commit while a full result queue holds the pipeline
+    // A commit while a full result queue holds the pipeline. Once its gap is over the
+    // master stages the next configuration, which the waiting copy must not take.
     res_hold_low[0] = 1'b1;
     run_cycles(50);
     configure(3, 1'b0);
+    ring_busy = 1'b1;
+    stage(2, 1'b0);
+    ring_busy = 1'b0;
     run_cycles(200);
     res_hold_low[0] = 1'b0;
     run_cycles(300);
@@ -1194,6 +1265,40 @@
     stop_streams(20000);
   endtask
 
+  // Directions through the resets. After the ring reset the master writes every
+  // register but offset 29, which must then read 0 on every cascade. The recommit
+  // after the core reset writes the new biases and leaves offset 29 alone, so the
+  // directions of 1 that staging kept must come back.
+  task automatic test_compare_reset();
+    configure(1, 1'b1);
+    res_stall_percent = 10;
+    gap_percent = 10;
+    start_streams(1'b1);
+    run_cycles(200);
+    configure(2, 1'b0);
+    run_cycles(200);
+
+    // The core keeps configuration 2 from the ring reset to the recommit
+    ring_reset(0.3);
+    run_cycles(200);
+    recover_ring(3, 1'b1, 29);
+    run_cycles(600);
+
+    // lit = 255 from the core reset until the recommit
+    configure(2, 1'b0);
+    run_cycles(200);
+    core_reset(0.4);
+    run_cycles(200);
+    recover_core(4);
+    run_cycles(600);
+
+    both_resets(0.6);
+    run_cycles(200);
+    recover_ring(5, 1'b0);
+    run_cycles(600);
+    stop_streams(20000);
+  endtask
+
   task automatic test_workload();
     start_streams(1'b0);
     finish_streams(400000);
@@ -1260,20 +1365,8 @@
       $finish;
     end
 
-  // Sequence of a run
-  initial begin
-    $timeformat(-9, 3, " ns", 0);
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    if (test_name == "random")
-      ring_period_ns = 5.0 + 0.001 * real'(seed % 40);
-    if (test_name == "workload")
-      watchdog_ns = 800000.0;
-    epoch_config.push_back(0);
-    load_vectors();
-
-    // Both resets asserted shortly after time zero, so that their synchronizers see a falling edge
-    #(0.2 * period_ns);
+  // Both resets from the start of a test, released on their own clocks
+  task automatic start_block();
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
     core_checks_on = 1'b1;
@@ -1294,21 +1387,84 @@
     join
     last_progress = cycle;
     ring_idle(8);
+  endtask
 
+  task automatic run_test();
     case (test_name)
-      "directed", "peak", "conflict": test_barriers();
+      "directed", "peak", "conflict", "mixed", "equality", "clamp": test_barriers();
+      "direction": begin
+        full_writes = 1'b1;
+        test_barriers();
+      end
       "stall": test_stall();
       "miss": test_miss();
       "backpressure": test_backpressure();
       "commit": test_commit();
+      "flip": test_commit();
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
       "both_resets": test_both_resets();
+      "compare_reset": test_compare_reset();
       "workload": test_workload();
       "random": test_random();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     stop_streams(20000);
+  endtask
+
+  // A second test in the same run starts from the settings and vectors of its own
+  string next_test = "";
+  logic follow_on = 1'b0;
+
+  task automatic restart();
+    for (int lane = 0; lane < MAX_LANES; lane++) begin
+      next_index[lane] = 0;
+      lane_done[lane] = 1'b0;
+      at_barrier[lane] = 1'b0;
+      barrier_pass[lane] = 1'b0;
+      res_hold_low[lane] = 1'b0;
+    end
+    gap_percent = 0;
+    res_stall_percent = 0;
+    full_writes = 1'b0;
+    u_l1.gap_percent = 0;
+    u_l1.stall_percent = 0;
+    u_l1.latency_spread = 0;
+    miss_expected = -1;
+    misses_seen = 0;
+    load_vectors();
+  endtask
+
+  // Sequence of a run
+  initial begin
+    $timeformat(-9, 3, " ns", 0);
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    if (test_name == "random")
+      ring_period_ns = 5.0 + 0.001 * real'(seed % 40);
+    if (test_name == "workload")
+      watchdog_ns = 800000.0;
+    void'($value$plusargs("cases=%s", case_folder));
+    follow_on = $value$plusargs("then=%s", next_test);
+    if (follow_on)
+      watchdog_ns = 2.0 * watchdog_ns;
+    epoch_config.push_back(0);
+    load_vectors();
+
+    // Both resets asserted shortly after time zero, so that their synchronizers see a falling edge
+    #(0.2 * period_ns);
+    start_block();
+    run_test();
+
+    if (follow_on) begin
+      $display("test %s, then test %s", test_name, next_test);
+      test_name = next_test;
+      restart();
+      @(posedge clk);
+      #(0.2 * period_ns);
+      start_block();
+      run_test();
+    end
     check_epoch_order();
 
     for (int lane = 0; lane < LANES; lane++)
