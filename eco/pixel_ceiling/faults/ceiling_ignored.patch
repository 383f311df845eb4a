deliberate test bug: the ceiling bit (bit 3 of the control word) is never stored, so r reads 0 and the ceiling stays at 65,535

--- a/build/eco/pixel_ceiling/src/rtl/rdc_config.sv	2026-12-24 22:16:41.269449097 +0000
+++ b/build/eco/pixel_ceiling/src/rtl/rdc_config.sv	2026-12-24 22:17:14.338509685 +0000
@@ -152,7 +152,7 @@
     // pixel ceiling, bit 3 of the control word
     always_ff @(posedge gated_clk) begin
       if (target && write_control)
-        ceilings[set] <= config_data[3];
+        ceilings[set] <= 1'b0;
       else if (target && config_open)
         ceilings[set] <= ceilings[1-set];
     end
