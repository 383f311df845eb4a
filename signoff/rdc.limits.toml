# Leverkusen-RDC, flat block rdc: the specification's limits
kind = "block"
kit = "asap7"

# about 50,000 cells planned; the ceiling is twice that
cells = 100000

# 3% per rail at 1.25 times the power-virus power is 2.4% at the power-virus power
[limits]
ir_drop_pct = 2.4

# signals on M1 to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"

# drop at the slow corner, 0.63 V; every macro accessed every cycle
[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.025]

# scan shift: the 100 MHz test clock on the functional clock ports
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_test"
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["pix_*", "stat_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# functional ports during scan shift
[[timing.port]]
name = ["s_axis_*", "pix_*", "stat_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# clocks and resets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_stripe_cycles"
max = 1150

# outline at RTL freeze: 3:2 at 53% starting utilization of the frozen netlist, 208.98 x 139.32 um
[[goal]]
figure = "die_area_um2"
max = 29116

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
