=======================================================================
B-16: the block laid out anew with the output banks, and the spare field
=======================================================================

Why
===

The output banks (run record F-9) change the RTL of the configuration sets, the band buffer, the lifting levels and the VST, so the layout of release 1.2 and the spare database and ECO 2 of run B-15 no longer match the RTL. The block is laid out again from synthesis, from RTL that holds the Bayer phase, the pixel ceiling and the output banks, on the frozen outline, and the spare field is added to the new final database.

What ran
========

All on a clean clone of ``main`` with an empty build folder, on 12 threads, while other work used the machine at times:

1. ``make FLOW_THREADS=12 spares-gds`` (commit 3b9e66b and the flow commits below): synthesis, floorplan, grid, placement, clock tree, global and detailed route, ECO stage, finishing and GDS of the flow, then the spare plan, placement, route and finishing stages and the spare GDS.
2. ``make -j 2 FLOW_THREADS=12 JOBS=6 SIGNOFF_ARGS=--record IR_RUN=B-16 SPARE_IR_RUN=B-16 signoff``: both sign-off runs side by side, each followed by the project's own checks.

Step 1 is in its detailed route as this record is written; step 2 has not started.

Synthesis and floorplan
=======================

Synthesis gave 77,605 cells and 13,964 um2 (``synth_stat.txt``), against 74,994 cells for the same RTL without the output banks (a trial synthesis of the merged sources). Sized anew for 53%, the outline would have grown past the specification's 29,116 um2, so ``flow/floorplan.tcl`` now keeps the frozen 208.98 x 139.32 um die:

.. code-block:: text

   outline: cells and macros 15030 um2, die 208.980 x 139.320 um, 54.8% expected at placement

Placement reached 56% utilization (``Design area 15517 um^2 56% utilization``), against 54% in run B-10. The scan stitching made seven ``clk_core`` chains of 1,746 flops and one ``clk_fabric`` chain of 172, 12,394 flops in all (release 1.2: 11,582, longest chain 1,634). With ideal clocks the worst setup path at placement was -9.5 ps, from ``lane_gen[3].u_lane.wr_bank[1]`` to ``lane_gen[0].u_lane.u_dequant.data[4]``, the lane write arbitration that has been the block's worst path since run B-8.

Clock tree
==========

The tree stage stopped twice in the loop that hangs each far clock-gate copy (``*_far``) on a tap near its unit gate's arrival, both times with ``invalid command name "NULL"``:

- The first attempt (2,806 s, with a leftover trial run of the flow on 8 threads beside it) walked a list of every instance taken before the loop, in which ``unload_chain`` had destroyed a trunk buffer. The copies are now listed first (commit 68545df).
- The second attempt (2,356 s) met a gate that the tree builder had cloned from u_parser's copy (``clonenet_1_u_parser.gated_clk_far``, two sinks) and took the clone's name without ``_far`` as its unit gate's, which does not exist. Each copy now takes the unit gate whose name with ``_far`` ends its own (commit 5e27b22).

The copy step found six gates with registers over 100 um from their median this time, among them u_config's with 220 of its 1,709 registers, where run B-7 had 28 of 926: the output banks sit near the VST, away from the configuration sets.

The third attempt took 3,236 s and balanced the clone as well (``clone_1_u_parser.u_clock_gate.u_icg_far: clock pin 261.3 ps down the trunk, now 131.4 ps``). After its repair the stage's estimate read setup -11.9 ps and hold +21.6 ps at SS (``timing.txt``); the global route stage (1,134 s) repaired it to setup +19.2 ps, hold +25.8 ps at SS and +12.0 ps at FF, with no overflow on any layer (M2 at 56.8%, 823,024 um of wire):

.. code-block:: text

   cts slow: setup WNS -11.9 ps, TNS -44.3 ps, hold WNS 21.6 ps
   groute_design slow: setup WNS -16.2 ps, TNS -179.9 ps, hold WNS 11.9 ps
   groute slow: setup WNS 19.2 ps, TNS 0.0 ps, hold WNS 25.8 ps
   groute fast: setup WNS 275.3 ps, TNS 0.0 ps, hold WNS 12.0 ps

Spare field
===========

Not yet run.

Sign-off
========

Not yet run.

Open
====

- The detailed route, the ECO stage, the spare field and both sign-off runs with the project's own checks have not finished.
- A probe with a planted fault (every stripe on output bank 0) also failed the bench run ``core_reset`` with ``s_axis_tready high before the core side's flush request can have fallen`` at 3,640.9 ns. Whether that rule of the bench can also fire on the correct design with another cut point of the core reset was not analysed.
