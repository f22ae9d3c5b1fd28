--- a/tb/tx_gso_tb.sv
+++ b/tb/tx_gso_tb.sv
@@ -31,7 +31,7 @@
   localparam logic [9:0] ADDR_SCRATCH = 10'h005;
   localparam logic [9:0] ADDR_COUNTERS = 10'h010;
 
-  localparam logic [31:0] ID_VALUE = {16'h6750, 8'(HDR_BYTES / 16), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h6750, 8'(HDR_BYTES / 16), 8'h02};
   localparam logic [31:0] TCP_FLAGS_RESET = 32'h007F_76F6;
   localparam logic [31:0] TCP_FLAGS_TEST = 32'h00A5_C3F0;
 
@@ -760,6 +760,7 @@
     end
     cases_sent++;
     core_reset(6);
+    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID of the final revision");
     load_case(name);
     configure(ctrl, tcp_flags, inject);
     start_case();
@@ -881,15 +882,23 @@
 
   // every segment meets its bound while out_tready is high
   task automatic check_latency();
-    int segment_max;
-    int segment_pairs;
-    int latency_max;
-    int latency_frames;
     int late;
 
     if (ready_random) begin
       return;
     end
+    count_late(late);
+    if (late > 0) begin
+      fail($sformatf("%0d segments above their header latency bound", late));
+    end
+  endtask
+
+  task automatic count_late(output int late);
+    int segment_max;
+    int segment_pairs;
+    int latency_max;
+    int latency_frames;
+
     measure(segment_max, segment_pairs, latency_max, latency_frames);
     $display("case %s: header latency at most %0d over %0d segments (frame %0d)", case_name,
              latency_max, latency_frames, latency_worst_frame);
@@ -912,36 +921,56 @@
         late++;
       end
     end
-    if (late > 0) begin
-      fail($sformatf("%0d segments above their header latency bound", late));
-    end
   endtask
 
   // runs
 
+  // The figures are the largest over the base workload and the jumbo workload, printed before any
+  // verdict so that a failing run still reports them.
   task automatic run_workload();
+    string names [2] = '{"workload", "jumbo_workload"};
     int segment_max;
-    int segment_pairs;
     int latency_max;
-    int latency_frames;
+    int case_segment;
+    int case_pairs;
+    int case_latency;
+    int case_frames;
+    int pairs [2];
+    int measured [2];
+    int late [2];
 
     use_gaps = 1'b1;
     ready_random = 1'b0;
-    send_case("workload", 32'h0, TCP_FLAGS_RESET, 32'h0);
-    measure(segment_max, segment_pairs, latency_max, latency_frames);
-    $display("segment_cycles over %0d pairs, largest after frame %0d", segment_pairs,
-             segment_worst_frame);
-    $display("header_latency over %0d segments, largest at frame %0d", latency_frames,
-             latency_worst_frame);
+    segment_max = 0;
+    latency_max = 0;
+    foreach (names[i]) begin
+      send_case(names[i], 32'h0, TCP_FLAGS_RESET, 32'h0);
+      measure(case_segment, case_pairs, case_latency, case_frames);
+      $display("case %s: segment_cycles %0d over %0d pairs, largest after frame %0d", names[i], case_segment,
+               case_pairs, segment_worst_frame);
+      $display("case %s: header_latency %0d over %0d segments, largest at frame %0d", names[i],
+               case_latency, case_frames, latency_worst_frame);
+      segment_max = case_segment > segment_max ? case_segment : segment_max;
+      latency_max = case_latency > latency_max ? case_latency : latency_max;
+      pairs[i] = case_pairs;
+      measured[i] = case_frames;
+      count_late(late[i]);
+    end
     $display("FIGURE segment_cycles %0d", segment_max);
     $display("FIGURE header_latency %0d", latency_max);
-    if (segment_pairs == 0 || latency_frames == 0) begin
-      fail("the workload has no 1,500-byte segments to measure");
+    foreach (names[i]) begin
+      if (pairs[i] == 0 || measured[i] == 0) begin
+        fail($sformatf("case %s has no 1,500-byte segments to measure", names[i]));
+      end
     end
     if (segment_max > 25) begin
       fail($sformatf("segment_cycles %0d is above 25", segment_max));
     end
-    check_latency();
+    foreach (names[i]) begin
+      if (late[i] > 0) begin
+        fail($sformatf("%0d segments of %s above their header latency bound", late[i], names[i]));
+      end
+    end
   endtask
 
   task automatic run_short();
@@ -1029,6 +1058,7 @@
     ready_random = 1'b1;
     run_case("random", 32'h0, TCP_FLAGS_RESET, 32'h0);
     run_case("stress_random", 32'h0, TCP_FLAGS_RESET, 32'h0);
+    run_case("jumbo_example", 32'h0, TCP_FLAGS_RESET, 32'h0);
   endtask
 
   task automatic run_parity();
@@ -1036,6 +1066,18 @@
     run_case("inject_bank", 32'h0, TCP_FLAGS_RESET, 32'h1);
     run_case("inject_tmpl", 32'h0, TCP_FLAGS_RESET, 32'h2);
     run_case("inject_rec", 32'h0, TCP_FLAGS_RESET, 32'h4);
+    run_case("jumbo_parity", 32'h0, TCP_FLAGS_RESET, 32'h2);
+  endtask
+
+  task automatic run_jumbo_descerr();
+    run_case("jumbo_errors", 32'h0, TCP_FLAGS_RESET, 32'h0);
+    run_case("jumbo_option_order", 32'h0, TCP_FLAGS_RESET, 32'h0);
+    run_jumbo_longest();
+  endtask
+
+  task automatic run_jumbo_longest();
+    run_case("jumbo_longest", 32'h0, TCP_FLAGS_RESET, 32'h0);
+    run_case("jumbo_longest_9000", 32'h0, TCP_FLAGS_RESET, 32'h0);
   endtask
 
   task automatic check_register_resets();
@@ -1499,9 +1541,14 @@
              case_root);
 
     power_on_reset();
+    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID of the final revision");
     case (test_name)
       "workload":   run_workload();
-      "chains":     run_case("chains", 32'h0, TCP_FLAGS_RESET, 32'h0);
+      "chains": begin
+        run_case("chains", 32'h0, TCP_FLAGS_RESET, 32'h0);
+        run_case("jumbo_chains", 32'h0, TCP_FLAGS_RESET, 32'h0);
+        run_case("jumbo_example", 32'h0, TCP_FLAGS_RESET, 32'h0);
+      end
       "random":     run_random();
       "short":      run_short();
       "backlog_header": begin
@@ -1511,12 +1558,25 @@
       "passwhole": begin
         run_case("passwhole", 32'h0, TCP_FLAGS_RESET, 32'h0);
         run_case("passall", 32'h1, TCP_FLAGS_RESET, 32'h0);
+        run_case("jumbo_passall", 32'h1, TCP_FLAGS_RESET, 32'h0);
       end
       "descerr": begin
         run_case("descerr", 32'h0, TCP_FLAGS_RESET, 32'h0);
         run_case("many_segments", 32'h0, TCP_FLAGS_RESET, 32'h0);
+        run_jumbo_descerr();
       end
       "many_segments": run_case("many_segments", 32'h0, TCP_FLAGS_RESET, 32'h0);
+      "jumbo_example": run_case("jumbo_example", 32'h0, TCP_FLAGS_RESET, 32'h0);
+      "jumbo_workload": begin
+        use_gaps = 1'b1;
+        run_case("jumbo_workload", 32'h0, TCP_FLAGS_RESET, 32'h0);
+      end
+      "jumbo_chains": run_case("jumbo_chains", 32'h0, TCP_FLAGS_RESET, 32'h0);
+      "jumbo_errors": run_case("jumbo_errors", 32'h0, TCP_FLAGS_RESET, 32'h0);
+      "jumbo_option_order": run_case("jumbo_option_order", 32'h0, TCP_FLAGS_RESET, 32'h0);
+      "jumbo_longest": run_jumbo_longest();
+      "jumbo_parity": run_case("jumbo_parity", 32'h0, TCP_FLAGS_RESET, 32'h2);
+      "jumbo_passall": run_case("jumbo_passall", 32'h1, TCP_FLAGS_RESET, 32'h0);
       "parity":     run_parity();
       "flags":      run_flags();
       "core_reset": run_core_reset();
