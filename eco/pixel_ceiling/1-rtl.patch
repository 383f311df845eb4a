diff -ruN a/rtl/rdc.sv b/rtl/rdc.sv
--- a/rtl/rdc.sv	2026-12-24 21:58:22.969366649 +0000
+++ b/rtl/rdc.sv	2026-12-24 21:58:23.153412715 +0000
@@ -89,6 +89,8 @@
   logic [255:0] channel_set1;
   logic [1:0]   phase_set0;
   logic [1:0]   phase_set1;
+  logic         ceiling_set0;
+  logic         ceiling_set1;
   logic         stripe_open;
   logic         stripe_open_tag;
   logic         stripe_close;
@@ -289,6 +291,8 @@
     .channel_set1(channel_set1),
     .phase_set0(phase_set0),
     .phase_set1(phase_set1),
+    .ceiling_set0(ceiling_set0),
+    .ceiling_set1(ceiling_set1),
     .virus(virus)
   );
 
@@ -515,7 +519,9 @@
     .channel_set1(channel_set1),
     .phase_set0(phase_set0),
     .phase_set1(phase_set1),
-    .pix_data(pix_data),
+    .ceiling_set0(ceiling_set0),
+    .ceiling_set1(ceiling_set1),
+    .pix_out(pix_data),
     .pix_valid(pix_valid),
     .pix_ready(pix_ready),
     .pix_frame_start(pix_frame_start),
diff -ruN a/rtl/rdc_config.sv b/rtl/rdc_config.sv
--- a/rtl/rdc_config.sv	2026-12-24 21:58:22.966807825 +0000
+++ b/rtl/rdc_config.sv	2026-12-24 21:58:23.153037401 +0000
@@ -30,6 +30,8 @@
   output logic [255:0] channel_set1,
   output logic [1:0]   phase_set0,
   output logic [1:0]   phase_set1,
+  output logic         ceiling_set0,
+  output logic         ceiling_set1,
   output logic         virus
 );
 
@@ -41,6 +43,7 @@
   logic [255:0] channels [2];
   logic [1:0] virus_set;
   logic [1:0] phases [2];
+  logic       ceilings [2];
   logic [3:0] received;
   logic [2:0] in_flight [2];
 
@@ -146,6 +149,14 @@
         phases[set] <= phases[1-set];
     end
 
+    // pixel ceiling, bit 3 of the control word
+    always_ff @(posedge gated_clk) begin
+      if (target && write_control)
+        ceilings[set] <= config_data[3];
+      else if (target && config_open)
+        ceilings[set] <= ceilings[1-set];
+    end
+
     // stripes of this set between page grant and last pixel beat
     always_ff @(posedge gated_clk) begin
       if (!rst_n)
@@ -200,5 +211,7 @@
   assign channel_set1 = channels[1];
   assign phase_set0 = phases[0];
   assign phase_set1 = phases[1];
+  assign ceiling_set0 = ceilings[0];
+  assign ceiling_set1 = ceilings[1];
 
 endmodule
diff -ruN a/rtl/rdc_vst.sv b/rtl/rdc_vst.sv
--- a/rtl/rdc_vst.sv	2026-12-24 21:58:22.967338221 +0000
+++ b/rtl/rdc_vst.sv	2026-12-24 21:58:23.153636345 +0000
@@ -16,8 +16,10 @@
   input  logic [255:0] channel_set1,
   input  logic [1:0]   phase_set0,
   input  logic [1:0]   phase_set1,
+  input  logic         ceiling_set0,
+  input  logic         ceiling_set1,
 
-  output logic [31:0]  pix_data,
+  output logic [31:0]  pix_out,
   output logic         pix_valid,
   input  logic         pix_ready,
   output logic         pix_frame_start,
@@ -266,6 +268,7 @@
   assign result = gain_column_phase ? {pixels[0], pixels[1]} : {pixels[1], pixels[0]};
 
   // output register and skid register
+  logic [31:0] pix_data;
   logic        out_valid;
   logic        out_first;
   logic        out_last;
@@ -322,6 +325,15 @@
     end
   end
 
+  // pixel ceiling
+  // The ceiling is applied behind the output register, with the set of the beat that it holds,
+  // because the register's data pins have no slack left for a 16-bit compare.
+  logic out_ceiling;
+
+  assign out_ceiling = out_tag ? ceiling_set1 : ceiling_set0;
+  assign pix_out[15:0] = (out_ceiling && pix_data[15:0] == 16'hffff) ? 16'hfffe : pix_data[15:0];
+  assign pix_out[31:16] = (out_ceiling && pix_data[31:16] == 16'hffff) ? 16'hfffe : pix_data[31:16];
+
   assign pix_valid = rst_n & out_valid;
   assign pix_frame_start = pix_valid & out_first;
   assign pix_stripe_end = pix_valid & out_last;
