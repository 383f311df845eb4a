deliberate test bug: with r set the ceiling is 65,533, so pixels of 65,534 and 65,535 both leave as 65,533

--- a/build/eco/pixel_ceiling/src/rtl/rdc_vst.sv	2026-12-24 22:16:41.269539767 +0000
+++ b/build/eco/pixel_ceiling/src/rtl/rdc_vst.sv	2026-12-24 22:17:14.404575816 +0000
@@ -331,8 +331,8 @@
   logic out_ceiling;
 
   assign out_ceiling = out_tag ? ceiling_set1 : ceiling_set0;
-  assign pix_out[15:0] = (out_ceiling && pix_data[15:0] == 16'hffff) ? 16'hfffe : pix_data[15:0];
-  assign pix_out[31:16] = (out_ceiling && pix_data[31:16] == 16'hffff) ? 16'hfffe : pix_data[31:16];
+  assign pix_out[15:0] = (out_ceiling && pix_data[15:1] == 15'h7fff) ? 16'hfffd : pix_data[15:0];
+  assign pix_out[31:16] = (out_ceiling && pix_data[31:17] == 15'h7fff) ? 16'hfffd : pix_data[31:16];
 
   assign pix_valid = rst_n & out_valid;
   assign pix_frame_start = pix_valid & out_first;
