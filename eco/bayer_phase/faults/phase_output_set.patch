deliberate test bug: the pixels of a beat are put back in order with the column phase of the set of the beat at the input stage, not of the beat that leaves the gain stage

--- a/build/eco/bayer_phase/src/rtl/rdc_vst.sv	2026-12-24 03:10:08.894652510 +0000
+++ b/build/eco/bayer_phase/src/rtl/rdc_vst.sv	2026-12-24 03:10:08.895858415 +0000
@@ -263,7 +263,7 @@
     assign pixels[p] = pixel;
   end
 
-  assign gain_column_phase = gain_tag ? phase_set1[0] : phase_set0[0];
+  assign gain_column_phase = in_tag ? phase_set1[0] : phase_set0[0];
   assign result = gain_column_phase ? {pixels[0], pixels[1]} : {pixels[1], pixels[0]};
 
   // output register and skid register
