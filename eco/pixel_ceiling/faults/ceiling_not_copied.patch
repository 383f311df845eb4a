deliberate test bug: r is not copied from the current set when the next set opens

--- a/build/eco/pixel_ceiling/src/rtl/rdc_config.sv	2026-12-24 22:16:41.269449097 +0000
+++ b/build/eco/pixel_ceiling/src/rtl/rdc_config.sv	2026-12-24 22:17:14.360138095 +0000
@@ -154,7 +154,7 @@
       if (target && write_control)
         ceilings[set] <= config_data[3];
       else if (target && config_open)
-        ceilings[set] <= ceilings[1-set];
+        ceilings[set] <= ceilings[set];
     end
 
     // stripes of this set between page grant and last pixel beat
