deliberate test bug: the column phase (bit 1 of the control word) is never stored, so px reads 0

--- a/build/eco/bayer_phase/src/rtl/rdc_config.sv	2026-12-24 03:10:08.862015049 +0000
+++ b/build/eco/bayer_phase/src/rtl/rdc_config.sv	2026-12-24 03:10:08.863817053 +0000
@@ -141,7 +141,7 @@
     // Bayer phase, bit 1 of the control word the column and bit 2 the row
     always_ff @(posedge gated_clk) begin
       if (target && write_control)
-        phases[set] <= config_data[2:1];
+        phases[set] <= {config_data[2], 1'b0};
       else if (target && config_open)
         phases[set] <= phases[1-set];
     end
