diff -ruN a/tb/rdc_tb.sv b/tb/rdc_tb.sv
--- a/tb/rdc_tb.sv	2026-12-24 15:40:52.104653896 +0000
+++ b/tb/rdc_tb.sv	2026-12-24 15:40:52.325282920 +0000
@@ -117,9 +117,11 @@
   int after_header = 0;
 
   task automatic fail(input string message);
+    string run;
+    run = (case_name == "" || case_name == test_name) ? test_name : {test_name, ", case ", case_name};
     if (!failed) begin
       failed = 1'b1;
-      $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, message, $realtime);
+      $display("BENCH FAIL %s: %s (at %0.3f ns)", run, message, $realtime);
     end
     $finish;
   endtask
@@ -140,7 +142,7 @@
 
   task automatic load_case(input string name, input logic checked, output int base, output int beats);
     string path;
-    path = {"tests/cases/", name};
+    path = {"build/eco/bayer_phase/src/tests/cases/", name};
     case_counts = '{default: '0};
     $readmemh({path, ".count.hex"}, case_counts);
     base = stream_beats;
@@ -332,7 +334,10 @@
       fail("s_axis_tready high during a core reset");
     if (s_axis_tready && core_reset_length > 10 && core_release_fabric_cycles >= 1 && core_release_fabric_cycles <= 2)
       fail("s_axis_tready high right after a core reset, before the flush handshake");
-    if (core_hold && ready_low_seen && s_axis_tready)
+    // While a fabric reset is younger than its two synchronizer stages, the fabric side has not
+    // seen it, and its flops may still hold their power-up values: the fabric reset's own rule
+    // above judges s_axis_tready then.
+    if (core_hold && ready_low_seen && s_axis_tready && !(fabric_reset_cycles >= 1 && fabric_reset_cycles <= 4))
       fail("s_axis_tready high before the core side's flush request can have fallen");
     if (core_hold && fabric_hold_edges > 0) begin
       fabric_hold_edges--;
@@ -614,6 +619,21 @@
     check_errors(0);
   endtask
 
+  // another case in the same run, once the output of the one before has left in full
+  task automatic run_next_case(input string name, input logic stalls);
+    int base;
+    int beats;
+    base = 0;
+    beats = 0;
+    case_name = name;
+    load_case(name, 1'b1, base, beats);
+    gap_percent = stalls ? 25 : 0;
+    random_ready = stalls;
+    begin_phase(1'b1);
+    start_stream(base, base + beats);
+    run_case();
+  endtask
+
   task automatic core_reset_phase(input int cycles, input logic inside_packet, input int percent);
     int cut;
     cut = 0;
@@ -928,6 +948,8 @@
     end
     if (test_name == "workload")
       watchdog_ns = 150000.0 * core_period;
+    else if (test_name == "frames")
+      watchdog_ns = 200000.0 * core_period;
     else
       watchdog_ns = 80000.0 * core_period;
     options_read = 1'b1;
@@ -950,6 +972,14 @@
         run_tap();
       "mbist":
         run_mbist();
+
+      // frame case, then the Bayer phase cases
+      "frames": begin
+        run_case();
+        run_next_case("phase", 1'b0);
+        run_next_case("phase", 1'b1);
+        run_next_case("phase_errors", 1'b1);
+      end
       default:
         run_case();
     endcase
