--- a/tb/shadow_sampler_tb.sv
+++ b/tb/shadow_sampler_tb.sv
@@ -123,6 +123,8 @@
   logic [7:0] images [0:MAX_CONFIGS*IMAGE_BYTES-1];
   logic [31:0] miss_list [0:MAX_MISSES+1];
   int miss_expected = -1;
+  logic [8:0] controls [0:MAX_CONFIGS];
+  int control_count = 0;
 
   function automatic entry_t entry_of(int lane, int index);
     return vectors[lane * MAX_ENTRIES + 1 + index];
@@ -136,6 +138,7 @@
 
   task automatic load_vectors();
     string base;
+    int control_file;
     base = {case_folder, "/", test_name};
     for (int lane = 0; lane < MAX_LANES; lane++) begin
       vectors[lane * MAX_ENTRIES] = 'x;
@@ -157,6 +160,25 @@
       fail($sformatf("miss file %s.misses.hex missing or unreadable", base));
     else if (miss_list[0] != 32'hFFFFFFFF && LANES >= int'(miss_list[1]))
       miss_expected = int'(miss_list[0]);
+
+    // Release 3.1 tests have a control byte per configuration, which the master writes
+    // to 0x81. Without the file the master never writes there, as in 1.1. Bit 8 marks
+    // an entry that the file did not fill, in two-state simulators too.
+    control_count = 0;
+    control_file = $fopen({base, ".control.hex"}, "r");
+    if (control_file != 0) begin
+      $fclose(control_file);
+      for (int index = 0; index <= MAX_CONFIGS; index++)
+        controls[index] = 9'h100;
+      $readmemh({base, ".control.hex"}, controls);
+      if ($isunknown(controls[0]) || controls[0][8] || controls[0] == 0 || controls[0] > MAX_CONFIGS)
+        fail($sformatf("control file %s.control.hex unreadable", base));
+      else
+        control_count = int'(controls[0]);
+      for (int index = 1; index <= control_count; index++)
+        if ($isunknown(controls[index]) || controls[index][8])
+          fail($sformatf("control file %s.control.hex has no byte for configuration %0d", base, index));
+    end
   endtask
 
   // Configurations in force: an epoch per commit or core reset, and the range that a
@@ -578,7 +600,9 @@
   end
 
   // Ring master
+  localparam logic [7:0] CONTROL_ADDRESS = 8'h81;
   logic [7:0] staged [0:IMAGE_BYTES-1];
+  logic [7:0] staged_control = 8'h00;
   logic ring_busy = 1'b0;
   logic [31:0] ring_random = 32'hA3C59AC3;
   longint ring_cycles = 0;
@@ -615,10 +639,36 @@
     return config_index == 0 ? 8'h00 : images[(config_index - 1) * IMAGE_BYTES + address];
   endfunction
 
+  function automatic logic [7:0] control_byte(int config_index);
+    if (config_index > control_count)
+      fail($sformatf("no control byte for configuration %0d", config_index));
+    return config_index == 0 ? 8'h00 : controls[config_index][7:0];
+  endfunction
+
+  // Pairs to 0x82, to 0xFF and to every address one bit away from 0x81 but 0x80 and 0x01,
+  // each with the opposite of the staged outside bit. The node must ignore them. 0x01
+  // is covered by writing 0x81 ahead of the cascades.
+  task automatic stage_control_aliases();
+    logic [7:0] data;
+    data = {7'h00, ~staged_control[0]};
+    ring_pair(8'h82, data);
+    for (int bit_index = 1; bit_index < 7; bit_index++)
+      ring_pair(CONTROL_ADDRESS ^ 8'(1 << bit_index), data);
+    ring_pair(8'hFF, data);
+  endtask
+
   // Writes the bytes that differ from staging, or every byte; a reserved byte with
   // data 0x80 goes between the cascades to catch a node that takes data for an address
   task automatic stage(int config_index, logic every, int first = 0, int last = IMAGE_BYTES - 1,
                        int skip = -1);
+    logic with_control;
+
+    // Control first, so that a full write puts the pair to 0x01 after it
+    with_control = control_count > 0 && first == 0 && skip != int'(CONTROL_ADDRESS);
+    if (with_control && (every || staged_control !== control_byte(config_index))) begin
+      ring_pair(CONTROL_ADDRESS, control_byte(config_index));
+      staged_control = control_byte(config_index);
+    end
     for (int address = first; address <= last; address++) begin
       logic [7:0] value;
       value = image_byte(config_index, address);
@@ -629,6 +679,8 @@
       if (every && address % 32 == 31)
         ring_pair(8'(address), COMMIT_ADDRESS);
     end
+    if (every && control_count > 0 && first == 0)
+      stage_control_aliases();
   endtask
 
   // The configuration changes where the port shows it. A fragment that a lane takes
@@ -754,6 +806,7 @@
       commit_clean = 1'b0;
       for (int address = 0; address < IMAGE_BYTES; address++)
         staged[address] = 8'h00;
+      staged_control = 8'h00;
     end
 
   // A reset that changes in the time step of a rising edge of its own clock races with
@@ -1299,6 +1352,65 @@
     stop_streams(20000);
   endtask
 
+  // The outside value through each reset alone. Lane 0 carries only fragments in no
+  // cascade, so one is in the pipeline at every reset and one is offered at the first
+  // edge after a core reset.
+  task automatic test_outside_reset();
+    int which;
+    configure(1, 1'b1);
+    res_stall_percent = 10;
+    gap_percent = 10;
+    start_streams(1'b1);
+    run_cycles(200);
+
+    // The core keeps outside at 1 through the ring reset. The master then writes every
+    // register but control, which must read 0 in configuration 2.
+    ring_reset(0.3);
+    run_cycles(200);
+    recover_ring(2, 1'b1, int'(CONTROL_ADDRESS));
+    run_cycles(400);
+
+    // Control as the first pair after a ring reset
+    ring_reset(0.7);
+    run_cycles(100);
+    recover_ring(3);
+    run_cycles(400);
+
+    // lit = 255 from the core reset until the recommit. Configuration 4 has the same
+    // control byte as 3, so 0x81 is not written again and staging must still hold 1.
+    core_reset(0.4);
+    run_cycles(200);
+    recover_core(4);
+    run_cycles(400);
+    core_reset(0.9);
+    run_cycles(100);
+    recover_core(3);
+    run_cycles(300);
+
+    // Ring resets in each ring cycle around a commit of outside 1. A cut commit is taken
+    // whole or dropped, and both configurations have outside 1.
+    which = 3;
+    for (int step = 0; step < 2 + COMMIT_GAP + 3; step++) begin
+      which = 7 - which;
+      fork
+        configure(which, 1'b0);
+        begin
+          wait (commit_active);
+          repeat (step)
+            @(posedge ring_clk);
+          #((step % 2 ? 0.3 : 0.7) * ring_period_ns);
+          ring_rst_n = 1'b0;
+          #(RING_RESET_CYCLES * ring_period_ns);
+          ring_rst_n = 1'b1;
+        end
+      join
+      run_cycles(40);
+      recover_ring(which);
+      run_cycles(60);
+    end
+    stop_streams(20000);
+  endtask
+
   task automatic test_workload();
     start_streams(1'b0);
     finish_streams(400000);
@@ -1405,6 +1517,13 @@
       "ring_reset": test_ring_reset();
       "both_resets": test_both_resets();
       "compare_reset": test_compare_reset();
+      "outside": begin
+        full_writes = 1'b1;
+        test_barriers();
+      end
+      "outside_flip": test_commit();
+      "outside_reset": test_outside_reset();
+      "outside_random": test_random();
       "workload": test_workload();
       "random": test_random();
       default: fail($sformatf("unknown test %s", test_name));
@@ -1412,10 +1531,21 @@
     stop_streams(20000);
   endtask
 
-  // A second test in the same run starts from the settings and vectors of its own
+  // A second test in the same run starts from the settings and vectors of its own,
+  // from the folder that +then_cases names, if any
   string next_test = "";
+  string then_folder = "";
   logic follow_on = 1'b0;
 
+  // A vector folder named without a slash is one of tests/, because the name of a run,
+  // which holds its plusargs, becomes the name of its log file
+  function automatic string vector_folder(string name);
+    for (int index = 0; index < name.len(); index++)
+      if (name[index] == "/")
+        return name;
+    return {"tests/", name};
+  endfunction
+
   task automatic restart();
     for (int lane = 0; lane < MAX_LANES; lane++) begin
       next_index[lane] = 0;
@@ -1444,7 +1574,8 @@
       ring_period_ns = 5.0 + 0.001 * real'(seed % 40);
     if (test_name == "workload")
       watchdog_ns = 800000.0;
-    void'($value$plusargs("cases=%s", case_folder));
+    if ($value$plusargs("cases=%s", case_folder))
+      case_folder = vector_folder(case_folder);
     follow_on = $value$plusargs("then=%s", next_test);
     if (follow_on)
       watchdog_ns = 2.0 * watchdog_ns;
@@ -1459,6 +1590,8 @@
     if (follow_on) begin
       $display("test %s, then test %s", test_name, next_test);
       test_name = next_test;
+      if ($value$plusargs("then_cases=%s", then_folder))
+        case_folder = vector_folder(then_folder);
       restart();
       @(posedge clk);
       #(0.2 * period_ns);
