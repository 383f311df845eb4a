deliberate test bug: the phase at the input stage is read from the other set than the beat's own

--- a/build/eco/bayer_phase/src/rtl/rdc_vst.sv	2026-12-24 03:12:02.830567325 +0000
+++ b/build/eco/bayer_phase/src/rtl/rdc_vst.sv	2026-12-24 03:12:02.831852981 +0000
@@ -134,7 +134,7 @@
   logic [1:0] in_phase;
   logic       gain_column_phase;
 
-  assign in_phase = pixel_tag ? phase_set1 : phase_set0;
+  assign in_phase = pixel_tag ? phase_set0 : phase_set1;
 
   // beat flags through input, tree, linear and gain stages
   logic in_valid;
