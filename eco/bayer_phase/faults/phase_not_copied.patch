deliberate test bug: the phase is not copied from the current set when the next set opens

--- a/build/eco/bayer_phase/src/rtl/rdc_config.sv	2026-12-24 03:10:08.928115410 +0000
+++ b/build/eco/bayer_phase/src/rtl/rdc_config.sv	2026-12-24 03:10:08.929834538 +0000
@@ -143,7 +143,7 @@
       if (target && write_control)
         phases[set] <= config_data[2:1];
       else if (target && config_open)
-        phases[set] <= phases[1-set];
+        phases[set] <= phases[set];
     end
 
     // stripes of this set between page grant and last pixel beat
