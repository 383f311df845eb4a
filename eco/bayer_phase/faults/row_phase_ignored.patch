deliberate test bug: the row phase (bit 2 of the control word) is never stored, so py reads 0

--- a/build/eco/bayer_phase/src/rtl/rdc_config.sv	2026-12-24 03:10:08.878284928 +0000
+++ b/build/eco/bayer_phase/src/rtl/rdc_config.sv	2026-12-24 03:10:08.879863392 +0000
@@ -141,7 +141,7 @@
     // Bayer phase, bit 1 of the control word the column and bit 2 the row
     always_ff @(posedge gated_clk) begin
       if (target && write_control)
-        phases[set] <= config_data[2:1];
+        phases[set] <= {1'b0, config_data[1]};
       else if (target && config_open)
         phases[set] <= phases[1-set];
     end
