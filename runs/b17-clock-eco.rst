================================================================
B-17: clock tree corrections and a second repair round on B-16
================================================================

Why
===

Run B-16 laid out the RTL with the output banks anew and its flow's database read ``SIGNOFF FAIL rdc: 26 passed; failed: slack, clocks``: setup missed by 2.1 ps at one endpoint after the ECO stage's two hold buffers were routed and extracted, and seven register clock pins were over the 60 ps clock slew limit at TT. The project's clock check missed the skew (96.7 ps at SS against 80 ps) and the trunk budget of four unit gates (157.1 to 170.7 ps against 150 ps). Run B-17 mends these on B-16's routed database, in the ECO stage, and signs the result off.

What was traced on B-16's final database
========================================

An OpenROAD session read ``final.odb`` with its SPEF at SS and FF and walked the clock tree (the scripts of this trace were not kept; the rules below print the same figures when they run):

- The seven pins over the slew limit: ``u_parser.loading_lane[0]`` (101.4 ps at SS), on the net ``clknet_1_1__leaf_u_parser.gated_clk``, whose driver stands at (24.7, 48.5) um and which spans 121 um of the west edge to reach this one register 83 um away; and six TAP registers (``u_tap.state[1]``, ``state[2]``, ``ir_shift[2]``, ``dr_shift[2]``, ``u_status_sync.first_stage[0]``, ``q[0]``, 67.5 to 78.0 ps at SS) on ``clknet_2_2_0_test_tck``, which reaches 96 um. The record of B-16 had guessed at the tree builder's clone of the parser's far gate; that was wrong.
- The late end of the skew: ``u_lift_l3.fetch_low_s[10]`` and ``[11]`` at 324.5 ps, 37 um from their leaf buffer, whose other registers lie near x = 105 um.
- The early end: lifting level 3's line macro at 227.7 and 229.9 ps, and level 2's at 236.5 and 237.6 ps, against 239.8 ps for the earliest register.
- The trunks: lanes 1 and 2 and lifting levels 2 and 3 hung below delay buffers that the tree builder had added (``delaybuf_17``, ``delaybuf_8``) or at the end of an 80 um wire on a shared net (``clkbuf_leaf_5_clk_core``). Lifting level 1 (149.1 ps) and the VST (148.3 ps) sat just under the budget on the same taps.

What changed
============

``flow/clock_eco.tcl`` (commits 1a57cab and c5b8de3) holds four rules that the ECO stage runs on the extracted routing before its repair, and ``flow/eco.tcl`` repairs once more when the stage's own extraction still shows a miss:

1. A register more than 30 um from its clock driver moves to the nearest leaf of its own gate (a far copy and its clone count as the gate). Six registers moved, among them the two level-3 registers and ``u_parser.loading_lane[0]``.
2. A gate whose clock pin is later than 145 ps at SS is fed from higher up: the buffer that drives it moves beside a driver further up the chain and takes its input there, the tap chosen so that the predicted arrival, with the change of wire length at 0.4 ps per um, is at most 135 ps. Pad buffers after each gate below it give back the gain as far as its leaf stays within 150 ps. Lanes 1 and 2, lifting levels 1, 2 and 3 and the VST moved; ``delaybuf_8_clk_core`` lost its last load and was removed.
3. A macro clock pin earlier than every register gets one pad buffer ahead of its leaf buffer: the four line-macro pins of lifting levels 2 and 3. This rule runs before rule 2, on extracted arrivals alone.
4. Register clock pins over 50 ps at SS go, net by net, onto a buffer of their own: the six TAP registers.

A first trial of the rules (commit 1a57cab) ran in a scratch folder on B-16's ``6_route.odb``. It left each moved buffer in place, so the long new wire hung on a net that other branches share: the extraction after its route read lifting levels 2 and 3 at 151.4 ps against 132.6 ps predicted, lane 0, a sibling, at 151.2 ps (from 144.8 ps), and the skew at 79.1 ps. Its second round was killed for want of memory when the clean clone's ECO stage started beside it: a ``make`` of the stage hashes in the clone, at commit 1a57cab, also started that stage at 19:16, and it was stopped at 19:53 in its first route, once the trial had shown the trunk misses. Commit c5b8de3 moves the buffer beside its new tap, predicts with the wire, and judges the macros before any gate moves.

What ran
========

In the clean clone of run B-16 (``/var/cache/rdc-release/src`` on this machine, build folder as B-16 left it), brought to commit c5b8de3 by a fast-forward pull: ``make FLOW_THREADS=12 finish``. Only the ECO stage and the finishing stage ran again, since only their inputs had changed; then ``make FLOW_THREADS=12 gds``, then ``signoff run signoff/rdc.toml -j 8 --record --out build/signoff/rdc`` beside the project's own checks (``make slvt-check``, ``scan-shift``, ``xprop``, ``gatesim-final`` and ``activity`` on ``build/rdc/final.odb`` and ``final.v``), and ``make IR_RUN=B-17 ir-notes`` after the sign-off.

ECO stage
=========

The ECO stage took 5,831 s on 12 threads (``eco.time``), the finishing stage 311 s. The rules' own report (``7_eco_clock.txt``) gives the tree before and after them; the figures after them leave out the wires of the changed nets, which have no parasitics until the stage extracts again:

.. code-block:: text

   clock eco before slow: insertion 324.5 ps, skew 96.7 ps, latest gate clock pin 170.7 ps (lane 1)
   clock eco after slow:  insertion 288.9 ps, skew 62.8 ps, latest gate clock pin 145.0 ps (lane 0)

The moves, as predicted with the wire: lane 1's ``clkbuf_gate_1`` beside ``delaybuf_18_clk_core`` (113.2 ps), lane 2's ``clkbuf_leaf_5_clk_core`` beside the same (122.4 ps), ``clkbuf_leaf_2_clk_core`` of lifting level 1 beside ``clkbuf_1_1__f_clk_core`` (113.5 ps), ``clkbuf_leaf_3_clk_core`` of lifting levels 2 and 3 beside the same (111.7 ps), and the VST's ``delaybuf_3_clk_core`` too (132.9 ps); 11 pad buffers after the gates, 4 ahead of the line macros, and one buffer for the six TAP registers.

Timing through the two rounds (``timing.txt``):

.. code-block:: text

   route slow: setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 1.3 ps      (B-16's routed database)
   route fast: setup WNS 285.5 ps, TNS 0.0 ps, hold WNS -1.1 ps
   clock_eco fast: hold WNS -15.5 ps                            (new clocks, changed nets unextracted)
   eco_repair slow: setup WNS 8.0 ps, hold WNS 18.4 ps          (one flavour swap, 118 hold buffers)
   eco slow: setup WNS 5.5 ps, TNS 0.0 ps, hold WNS 10.2 ps      (round 1 routed and extracted)
   eco fast: setup WNS 285.4 ps, TNS 0.0 ps, hold WNS -20.9 ps
   eco2 slow: setup WNS 5.5 ps, TNS 0.0 ps, hold WNS 19.8 ps     (round 2: 106 hold buffers)
   eco2 fast: setup WNS 285.4 ps, TNS 0.0 ps, hold WNS 5.1 ps
   final slow: setup WNS 5.5 ps, TNS 0.0 ps, hold WNS 24.3 ps
   final fast: setup WNS 285.8 ps, TNS 0.0 ps, hold WNS 5.1 ps

The first round changed 277 nets (32 clock nets) and its detailed route went 571, 40, 35, 10, 10, 0 violations; the second changed 211 nets and went 247, 43, 10, 2, 2, 0. Round 1's extraction missed hold at FF by 20.9 ps at 91 endpoints; the eight worst, read in a session of their own on round 1's database and SPEF, are all captured in lifting level 1, whose registers the pads had made later. The finishing stage reads 58% utilization (``Design area 16113 um^2``).

The project's clock check on the final database (``final_clock.txt``) passes every item:

.. code-block:: text

   PASS  insertion/slow   313.4 ps  limit 350.0  u_lift_l1.band_hh[42]$_DFFE_PP_/CLK
   PASS  skew/slow         72.3 ps  limit  80.0  u_mbist.mbist_fail[3]$_SDFFE_PP0P_/CLK to u_lift_l1.band_hh[42]$_DFFE_PP_/CLK
   PASS  insertion/fast   208.1 ps  limit 350.0
   PASS  skew/fast         57.9 ps  limit  80.0  u_lift_l3.u_lines.u_macro/wclk to u_lift_l1.band_hh[42]$_DFFE_PP_/CLK
   worst trunk 142.2 ps (lane 0), gate 32.5 ps, leaf 149.2 ps at SS, against 150, 40 and 160 ps
   clock check PASS

Lifting level 1 is now the late end of the skew, 290.7 to 313.4 ps against 264.9 to 287.7 ps in B-16: its gate's clock pin came to 135.4 ps where 113.5 ps was predicted, so its two pad buffers gave back more than the move took. Against the extraction, the predictions of lanes 1 and 2 and the VST were within 3 ps (110.3, 119.8 and 133.3 ps extracted), those of lifting levels 2 and 3 9.2 ps low (120.9 ps), and that of level 1 21.9 ps low.

Sign-off
========

``signoff run signoff/rdc.toml -j 8 --record --out build/signoff/rdc`` (41 minutes, with a CI trial on a clean clone beside it):

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  clocks       33 of 33 items passed
   PASS  electrical   19 of 19 items passed
   PASS  faults       13 of 13 items passed
   SIGNOFF PASS rdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``lock`` was not applicable in the clean clone, which has no locked folder beside it; the release run, ``signoff run signoff/rdc.toml --release -j 12 --out build/signoff/release`` in a clean worktree of commit a209bb5 next to the project's checkout, where the locked folder is found, with the clone's build folder, read ``SIGNOFF PASS rdc: 30 passed; not applicable: frozen, antenna, rebuilt, levels`` (22:27 to 22:55), ``lock`` among the passed checks. ``--record`` wrote the run's figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B-16
     - Run B-17
   * - Setup slack, worst mode at SS
     - -2.1 ps (``func``, ``mbist``)
     - +5.5 ps (``func``; ``mbist`` +9.8 ps)
   * - Hold slack, FF
     - +5.4 ps
     - +5.1 ps
   * - Clock slew at TT, worst register clock pin
     - 95.2 ps, 7 pins over 60 ps
     - 44.0 ps (``u_tap.u_status_sync.q[1]``), none over
   * - Port-register skew
     - 28.7 ps
     - 22.8 ps
   * - Cells in the final database, cell area
     - 83,467, 12,017 um2
     - 83,703, 12,037 um2 (58.3% of the core with the macros)
   * - Wire length
     - 664,912 um
     - 665,219 um
   * - Power, power-virus workload at SS
     - 57.2 mW
     - 57.3 mW (clock 10.8, sequential 14.0, combinational 7.3, macros 25.2, leakage 1.2 mW)
   * - Static IR drop, sign-off analysis at the power-virus power
     - VDD 1.16%
     - VDD 1.16% (7.29 mV), VSS 0.96% (6.02 mV)

The project's own checks on the final database and netlist, run beside the sign-off in the same clone:

- Clock check (finishing stage, ``final_clock.txt``): PASS, figures in section ECO stage.
- ``make slvt-check``: ``PASS SLVT share: 1.28% of 83703 cells (at most 35%)``.
- ``make scan-shift``: ``scan PASS: 8 chains, 12394 flops``, no mismatch.
- ``make xprop``: ``xprop PASS after 3382 core cycles``.
- ``make gatesim-final``: ``gatesim-final PASS: 12 runs``, the ``tap`` and ``mbist`` runs among them.
- ``make activity``: every one of the 12 macros and 10 unit clock gates active in 36,045 of 36,045 cycles of the power-virus window.
- ``make IR_RUN=B-17 ir-notes``: VDD 7.29 mV at 57.3 mW and 9.11 mV at 1.25 times (1.45% of 630 mV), VSS 6.02 mV and 7.52 mV (1.19%), against 18.9 mV.

Open
====

- The predicted arrival of a moved gate came up to 21.9 ps under the extraction (lifting level 1: 113.5 ps predicted, 135.4 ps extracted), so pads meant to keep a branch's registers in place moved lifting level 1's 991 registers about 26 ps later. The skew stayed within its limit, 72.3 ps at SS; a better prediction would need the moved nets estimated before the decision.
- The first round's repair saw the new clock arrivals without the wires of the changed nets and missed hold by 20.9 ps on its own extraction; the second round mended it. A miss after the second round would go to sign-off unrepaired, since the stage makes two rounds at most.
- Release 1.3 carries no spare field, and its views (``make views``) have not been written.
- A probe with a planted fault (every stripe on output bank 0) also failed the bench run ``core_reset`` with ``s_axis_tready high before the core side's flush request can have fallen`` (run record B-16). Whether that rule of the bench can fire on the correct design with another cut point of the core reset has not been analysed.
