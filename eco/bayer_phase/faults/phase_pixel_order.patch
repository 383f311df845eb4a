deliberate test bug: with an odd column phase the pixels of a beat are not swapped back after the gain stage, so each pixel leaves in the other half of pix_data

--- a/build/eco/bayer_phase/src/rtl/rdc_vst.sv	2026-12-24 03:10:08.912273595 +0000
+++ b/build/eco/bayer_phase/src/rtl/rdc_vst.sv	2026-12-24 03:10:08.914381794 +0000
@@ -264,7 +264,7 @@
   end
 
   assign gain_column_phase = gain_tag ? phase_set1[0] : phase_set0[0];
-  assign result = gain_column_phase ? {pixels[0], pixels[1]} : {pixels[1], pixels[0]};
+  assign result = {pixels[1], pixels[0]};
 
   // output register and skid register
   logic        out_valid;
