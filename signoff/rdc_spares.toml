include = ["signoff/rdc.limits.toml", "signoff/power_sources.toml"]

# spare cells on the flow's final database
design = "design.json"

# a flat layout of 76,000 cells and 12 macros outruns the default time-outs
patience = 4

[files]
synth = "build/rdc/synth.v"
odb = "build/spares/final.odb"
gds = "build/spares/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "fakeram7_128x64"
lib = { slow = "build/macros/fakeram7_128x64.lib", typical = "build/macros/fakeram7_128x64.lib", fast = "build/macros/fakeram7_128x64.lib" }
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/macros/fakeregfile_128x64.lib", typical = "build/macros/fakeregfile_128x64.lib", fast = "build/macros/fakeregfile_128x64.lib" }
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/macros/fakeregfile_64x64.lib", typical = "build/macros/fakeregfile_64x64.lib", fast = "build/macros/fakeregfile_64x64.lib" }
model = ["sim/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops, chains and the test_mode gate on test_so are added by the flow after synthesis"

# clock-domain crossings, as the specification's ingress, reset and test sections give them
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_read.read_gray", "u_ingress.u_write.write_gray"]
reason = "ingress FIFO pointers, Gray-coded, each into a two-stage synchroniser of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_read.u_handshake.request", "u_ingress.u_read.u_handshake.acknowledge",
        "u_ingress.u_write.u_handshake.request", "u_ingress.u_write.u_handshake.acknowledge"]
reason = "flush handshake between the two sides' resets: level request and acknowledge, each synchronised"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run", "u_mbist.mbist_done", "u_mbist.mbist_busy"]
reason = "memory BIST start from the TAP into clk_core, and its done and busy levels back into the test clock"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_write.last_flags"]
to = ["u_ingress.u_read.pending_last"]
reason = "tlast flag of each FIFO word, written with the word and read only at a read pointer behind the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.mbist_fail"]
to = ["u_tap.dr_shift"]
reason = "fail bits are held once the run is done and captured by the TAP only with the synchronised done"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
reason = "each reset is sampled by its domain's two-stage synchroniser and acts synchronously"

# ECO 1's final database, to which the spares add cells and tie nets only
[frozen]
start = "build/rdc/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*_SDFHx1_*"]
reason = "the spare field adds cells in free sites and their tie nets, and removes only the fill that they cover; its 108 spare flops are registers that the logic and clock-tree items count as added, with their clock pins tied low and on no tree"

# goals from the spare plan (doc/eco_spares.rst, section Targets)
[[goal]]
figure = "cells_added"
max = 2310

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3300

# Bayer phase, pixel ceiling and output banks, each broken in a copy of the RTL
[[fault]]
patch = "tests/faults/column_phase_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/row_phase_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/phase_not_copied.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/phase_input_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/phase_output_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/phase_pixel_order.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ceiling_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ceiling_not_copied.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ceiling_input_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ceiling_off_by_one.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/config_open_waits.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bank_ring_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bank_other_set.patch"
fails = "bench"
