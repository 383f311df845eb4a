diff -ruN a/tb/rdc_tb.sv b/tb/rdc_tb.sv
--- a/tb/rdc_tb.sv	2026-12-24 22:08:02.827718314 +0000
+++ b/tb/rdc_tb.sv	2026-12-24 22:37:25.582476637 +0000
@@ -142,7 +142,7 @@
 
   task automatic load_case(input string name, input logic checked, output int base, output int beats);
     string path;
-    path = {"build/eco/bayer_phase/src/tests/cases/", name};
+    path = {"build/eco/pixel_ceiling/src/tests/cases/", name};
     case_counts = '{default: '0};
     $readmemh({path, ".count.hex"}, case_counts);
     base = stream_beats;
@@ -371,6 +371,7 @@
   int core_reset_cycles = 0;
   logic random_ready = 1'b0;
   int ready_wait = 0;
+  int edge_wait = 0;
 
   function automatic string describe(input logic [33:0] word);
     return $sformatf("pix_data %08h frame_start %0d stripe_end %0d", word[31:0], word[32], word[33]);
@@ -414,6 +415,8 @@
   endtask
 
   // back-pressure, with extra stalls on the last beat of a stripe and the first beat of the next
+  // With edge_wait set, both beats wait that many cycles, so that the next stripe's beats queue
+  // behind the last one and the parser can write the next set while the first one waits.
   task automatic choose_ready(output logic ready);
     int draw;
     int position;
@@ -425,7 +428,7 @@
         ready_wait--;
         ready = 1'b0;
       end else if (took_beat && (position == STRIPE_BEATS - 1 || position == 0)) begin
-        ready_wait = int'($urandom_range(24));
+        ready_wait = (edge_wait > 0) ? edge_wait : int'($urandom_range(24));
         ready = 1'b0;
       end else begin
         draw = int'($urandom_range(999));
@@ -950,6 +953,8 @@
       watchdog_ns = 150000.0 * core_period;
     else if (test_name == "frames")
       watchdog_ns = 200000.0 * core_period;
+    else if (test_name == "saturation")
+      watchdog_ns = 250000.0 * core_period;
     else
       watchdog_ns = 80000.0 * core_period;
     options_read = 1'b1;
@@ -980,6 +985,16 @@
         run_next_case("phase", 1'b1);
         run_next_case("phase_errors", 1'b1);
       end
+
+      // saturation case, then the pixel ceiling cases
+      "saturation": begin
+        run_case();
+        run_next_case("ceiling", 1'b0);
+        edge_wait = 150;
+        run_next_case("ceiling", 1'b1);
+        edge_wait = 0;
+        run_next_case("ceiling_errors", 1'b1);
+      end
       default:
         run_case();
     endcase
