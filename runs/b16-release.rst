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

Step 1 built the flow's final database and stopped in the spare plan (section Spare field), before the flow's GDS, which ``make`` builds only for the flow's own targets. Step 2 was not run as planned. In its place, ``make FLOW_THREADS=12 JOBS=12 SIGNOFF_ARGS=--record IR_RUN=B-16 signoff-frozen`` (commit 8b26953) wrote the flow's GDS, signed off the flow's final database with ``signoff/rdc.toml`` and ran the project's own checks on it. Step 1 took 12,717 s from the tree stage's third attempt (13:05 to 16:37).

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

Detailed route and ECO stage
============================

The detailed route took 6,204 s on 12 threads and ended with no violation, in ten passes:

.. code-block:: text

   violations  25,829  3,540  2,295  93  10  6  6  ...  0

Pass 0 alone took 32 minutes (run B-3 on the earlier machine: 22,777 after pass 0). On the extracted routing the stage read setup +0.4 ps and hold +1.3 ps at SS, setup +285.5 ps and hold -1.1 ps at FF, with no pin over its slew or capacitance limit. The ECO stage found two hold endpoints and inserted two hold buffers.

The ECO stage (1,476 s) then routed the two buffers with no violation (``eco: wires removed from 0 nets``, ``Number of violations = 0``), but on the new extraction one setup path lost 2.5 ps, and the finishing stage (280 s, 58% utilization) read:

.. code-block:: text

   final slow: setup WNS -2.1 ps, TNS -2.1 ps, hold WNS 19.9 ps
   final fast: setup WNS 285.5 ps, TNS 0.0 ps, hold WNS 5.4 ps

The one failing endpoint is ``lane_gen[3].u_lane.u_dequant.stage_zero[0]``, from ``lane_gen[1].u_lane.wr_bank[0]`` through the write arbitration of the band buffer, a path of 25 cells of which 23 are already SLVT, with 30 ps of clock uncertainty as the constraints give it. The stage repairs setup before the hold buffers are routed and does not look at setup again after their extraction.

Spare field
===========

``eco/spares/spare_plan.py`` stopped on the final DEF with ``cluster 50: no free span for SDFHx1_ASAP7_75t_L``: at 58% utilization no row within 20 rows and 15 um of that cluster's grid point had room for a spare flop and its tie. The plan now widens its search twice, to 40 rows and 30 um and then 80 rows and 60 um (commit d196ea9), and on this DEF it places 54 clusters of 2,268 cells, covering 1,789 fill cells, with 2,035 nets crossing a spare. The spare placement, route and finishing stages, the coverage check and the spare sign-off were not run.

.. figure:: b16-units.png

   The flow's final layout of run B-16, cells coloured by unit (``scripts/unit_map.tcl`` and ``scripts/unit_picture.py``). The configuration sets sit beside the parser at the west edge and the output banks south of the lifting engines, next to the VST, which is why u_config's gate got a far copy for 220 registers.

Sign-off
========

``signoff run signoff/rdc.toml -j 12 --record`` on the flow's final database, inside ``make signoff-frozen`` (24 minutes):

.. code-block:: text

   FAIL  slack        70 of 72 items passed, 589 s
           fail setup/func/SS: -0.002089 ns (at least 0), lane_gen[1].u_lane.wr_bank[0]$_DFFE_PP_/QN to lane_gen[3].u_lane.u_dequant.stage_zero[0]$_DFFE_PP_/D; 1 of 25746 endpoints miss, by 0.002089 ns in all
           fail setup/mbist/SS: -0.002089 ns (at least 0), ... 1 of 25749 endpoints miss
   FAIL  clocks       30 of 33 items passed, 1081 s
           fail slew/func/TT: 95.194 ps (at most 60), u_parser.loading_lane[0]$_SDFFE_PN0P_/CLK; 7 of 12445 pins over
           (the same in shift and mbist)
   SIGNOFF FAIL rdc (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, record

Sign-off's setup figure is the finishing stage's to the picosecond. Every other check passed, among them bench 17 of 17, gatesim 24 of 24, equiv and rtl 6 of 6 each, coverage, mutants (29 of 30, 20 of 20), faults 13 of 13, crossings, electrical 19 of 19, LVS, DRC, routing (0 router violations), grid, IR and the four goals. ``lock`` was not applicable in the clean clone, which has no locked folder beside it; the limits file is the locked one (CI compares it). ``--record`` wrote the run's figures into ``runs/signoff.csv``, which now holds run B-16's ``rdc`` rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run B-10)
     - Run B-16
   * - Setup slack, SS
     - +29.6 ps
     - -2.1 ps (one endpoint)
   * - Hold slack, FF
     - +6.6 ps
     - +5.4 ps
   * - Clock slew at TT, port skew
     - 51.1 ps, 20.3 ps
     - 95.2 ps (7 pins over 60 ps), 28.7 ps
   * - Cells in the final database, cell area
     - 79,737, 11,359 um2
     - 83,467, 12,017 um2 (58.2% of the core with the macros)
   * - Wire length
     - 606,155 um
     - 664,912 um
   * - Power, power-virus workload at SS
     - 55.3 mW
     - 57.2 mW (clock 10.7, sequential 14.0, combinational 7.3, macros 25.2, leakage 1.2 mW)
   * - Static IR drop, sign-off analysis at the power-virus power
     - 1.09% (VDD)
     - 1.16%
   * - Synthesized cells (sign-off's count), registers
     - 75,086
     - 77,593, 12,445

The seven clock pins over the slew limit are ``u_parser`` registers; the driver was not traced before this record was written. The likeliest source is the tree builder's clone of u_parser's far gate (section Clock tree), whose output the stage padded with five leaf buffers.

Open
====

- The flow's database is not signed off: setup misses by 2.1 ps at one endpoint in the ``func`` and ``mbist`` modes at SS, and seven ``u_parser`` clock pins have a slew of up to 95.2 ps at TT against 60 ps. The setup miss needs a setup repair after the ECO stage's hold buffers are routed and extracted (a second pass of the ECO stage, or a flavour swap on the path that keeps every footprint); the clock slew needs the driver of those pins found and fixed in the tree stage.
- The spare field has not been placed on this database, so the spare database, its coverage and its sign-off do not exist yet, and neither do release 1.3, its release runs, views and integration tables.
- The project's own checks, from ``make signoff-frozen``: the SLVT share passes (1.29% of 83,467 cells) and the scan shift passes (8 chains, 12,394 flops, no mismatch), but the clock check fails 5 items at SS: skew 96.7 ps (limit 80 ps, from ``u_lift_l3.u_lines.u_macro/wclk`` to ``u_lift_l3.fetch_low_s[11]``, insertion 324.5 ps against 350 ps), and the trunks of the gates of lanes 1 and 2 and of lifting levels 2 and 3 at 157.1 to 170.7 ps (limit 150 ps). The four-state check, the gate-level ``tap`` and ``mbist`` runs, the activity count and the IR notes were still running when this record was written.
- A probe with a planted fault (every stripe on output bank 0) also failed the bench run ``core_reset`` with ``s_axis_tready high before the core side's flush request can have fallen`` at 3,640.9 ns. Whether that rule of the bench can also fire on the correct design with another cut point of the core reset was not analysed.
