deliberate test bug: the ceiling is taken from the set of the beat arriving at the VST (pixel_tag), not of the beat on pix_data

--- a/build/eco/pixel_ceiling/src/rtl/rdc_vst.sv	2026-12-24 22:16:41.269539767 +0000
+++ b/build/eco/pixel_ceiling/src/rtl/rdc_vst.sv	2026-12-24 22:17:14.381460180 +0000
@@ -330,7 +330,7 @@
   // because the register's data pins have no slack left for a 16-bit compare.
   logic out_ceiling;
 
-  assign out_ceiling = out_tag ? ceiling_set1 : ceiling_set0;
+  assign out_ceiling = pixel_tag ? ceiling_set1 : ceiling_set0;
   assign pix_out[15:0] = (out_ceiling && pix_data[15:0] == 16'hffff) ? 16'hfffe : pix_data[15:0];
   assign pix_out[31:16] = (out_ceiling && pix_data[31:16] == 16'hffff) ? 16'hfffe : pix_data[31:16];
 
