diff -ruN a/rtl/rdc.sv b/rtl/rdc.sv
--- a/rtl/rdc.sv	2026-12-24 03:03:33.906645803 +0000
+++ b/rtl/rdc.sv	2026-12-24 03:03:34.090475623 +0000
@@ -87,6 +87,8 @@
   logic [159:0] offset_set1;
   logic [255:0] channel_set0;
   logic [255:0] channel_set1;
+  logic [1:0]   phase_set0;
+  logic [1:0]   phase_set1;
   logic         stripe_open;
   logic         stripe_open_tag;
   logic         stripe_close;
@@ -285,6 +287,8 @@
     .offset_set1(offset_set1),
     .channel_set0(channel_set0),
     .channel_set1(channel_set1),
+    .phase_set0(phase_set0),
+    .phase_set1(phase_set1),
     .virus(virus)
   );
 
@@ -509,6 +513,8 @@
     .pixel_tag(pixel_tag),
     .channel_set0(channel_set0),
     .channel_set1(channel_set1),
+    .phase_set0(phase_set0),
+    .phase_set1(phase_set1),
     .pix_data(pix_data),
     .pix_valid(pix_valid),
     .pix_ready(pix_ready),
diff -ruN a/rtl/rdc_config.sv b/rtl/rdc_config.sv
--- a/rtl/rdc_config.sv	2026-12-24 03:03:33.906906453 +0000
+++ b/rtl/rdc_config.sv	2026-12-24 03:03:34.090134813 +0000
@@ -28,6 +28,8 @@
   output logic [159:0] offset_set1,
   output logic [255:0] channel_set0,
   output logic [255:0] channel_set1,
+  output logic [1:0]   phase_set0,
+  output logic [1:0]   phase_set1,
   output logic         virus
 );
 
@@ -38,6 +40,7 @@
   logic [159:0] offsets [2];
   logic [255:0] channels [2];
   logic [1:0] virus_set;
+  logic [1:0] phases [2];
   logic [3:0] received;
   logic [2:0] in_flight [2];
 
@@ -135,6 +138,14 @@
         virus_set[set] <= virus_set[1-set];
     end
 
+    // Bayer phase, bit 1 of the control word the column and bit 2 the row
+    always_ff @(posedge gated_clk) begin
+      if (target && write_control)
+        phases[set] <= config_data[2:1];
+      else if (target && config_open)
+        phases[set] <= phases[1-set];
+    end
+
     // stripes of this set between page grant and last pixel beat
     always_ff @(posedge gated_clk) begin
       if (!rst_n)
@@ -187,5 +198,7 @@
   assign offset_set1 = offsets[1];
   assign channel_set0 = channels[0];
   assign channel_set1 = channels[1];
+  assign phase_set0 = phases[0];
+  assign phase_set1 = phases[1];
 
 endmodule
diff -ruN a/rtl/rdc_vst.sv b/rtl/rdc_vst.sv
--- a/rtl/rdc_vst.sv	2026-12-24 03:03:33.908085226 +0000
+++ b/rtl/rdc_vst.sv	2026-12-24 03:21:13.830250156 +0000
@@ -14,6 +14,8 @@
 
   input  logic [255:0] channel_set0,
   input  logic [255:0] channel_set1,
+  input  logic [1:0]   phase_set0,
+  input  logic [1:0]   phase_set1,
 
   output logic [31:0]  pix_data,
   output logic         pix_valid,
@@ -98,7 +100,7 @@
     return rows;
   endfunction
 
-  // terms of Bayer channel k = 2 (y mod 2) + (z mod 2) in the stripe's set
+  // terms of the channel of a row and column parity in the stripe's set
   function automatic logic [63:0] channel_terms(input logic tag, input logic row_odd, input logic column_odd,
                                                  input logic [255:0] set0, input logic [255:0] set1);
     logic [1:0] channel;
@@ -125,6 +127,15 @@
   assign pixel_ready = rst_n & advance;
   assign take = pixel_valid & pixel_ready;
 
+  // Bayer phase of the arriving beat's set
+  // With an odd column phase the two pixels of a beat enter the datapaths swapped and leave in
+  // their own order, so datapath p always carries column parity p. A set is not written while a
+  // stripe with its tag is in the pipeline, so the phase read at input and at output agrees.
+  logic [1:0] in_phase;
+  logic       gain_column_phase;
+
+  assign in_phase = pixel_tag ? phase_set1 : phase_set0;
+
   // beat flags through input, tree, linear and gain stages
   logic in_valid;
   logic in_row_odd;
@@ -163,7 +174,7 @@
 
   always_ff @(posedge gated_clk) begin
     if (advance) begin
-      in_row_odd <= pixel_row[0];
+      in_row_odd <= pixel_row[0] ^ in_phase[1];
       in_first <= pixel_first;
       in_last <= pixel_last;
       in_tag <= pixel_tag;
@@ -183,6 +194,7 @@
 
   // one datapath per pixel of the beat
   logic [31:0] result;
+  logic [15:0] pixels [2];
 
   for (genvar p = 0; p < 2; p++) begin : g_pixel
     logic [15:0] in_x;
@@ -220,7 +232,7 @@
 
     always_ff @(posedge gated_clk) begin
       if (advance) begin
-        in_x <= pixel_data[16*p +: 16];
+        in_x <= in_phase[0] ? pixel_data[16*(1-p) +: 16] : pixel_data[16*p +: 16];
         tree_square <= reduce(square_rows(in_x));
         tree_product <= reduce(signed_rows(tree_terms[31:16], in_x));
         tree_offset <= {{2{tree_terms[47]}}, tree_terms[47:32]} + {2'b0, tree_terms[63:48]};
@@ -247,9 +259,12 @@
         pixel = total[15:0];
     end
 
-    assign result[16*p +: 16] = pixel;
+    assign pixels[p] = pixel;
   end
 
+  assign gain_column_phase = gain_tag ? phase_set1[0] : phase_set0[0];
+  assign result = gain_column_phase ? {pixels[0], pixels[1]} : {pixels[1], pixels[0]};
+
   // output register and skid register
   logic        out_valid;
   logic        out_first;
