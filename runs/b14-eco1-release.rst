===========================================
B-14: ECO 1 signed off, release 1.2
===========================================

What ran
========

1. A partial sign-off run of run B-13's fifth ECO layout, ``signoff run signoff/rdc_bayer.toml
   --only gatesim,rtl`` (commit 0e9b8c7), to see the checks that B-13 had left out before the
   whole run.
2. The ECO's bench patch corrected (commit ed01b38, section Bench fault), then
   ``make eco-bench`` and ``signoff run signoff/rdc_bayer.toml --only gatesim`` again.
3. ``make signoff-eco FLOW_THREADS=4 JOBS=4 SIGNOFF_ARGS=--record ECO_IR_RUN=B-14`` on that fifth
   layout in the working build folder, with the files of commit ed01b38. The bench patch is
   among the inputs of the ECO's synthesis stage, so synthesis ran again; it gave the same
   netlist, byte for byte, and so no later ECO stage ran. 64 minutes 40 seconds.
4. ``make signoff FLOW_THREADS=12 JOBS=6 SIGNOFF_ARGS=--record IR_RUN=B-14 ECO_IR_RUN=B-14`` on a
   clean clone of commit ed01b38 with an empty build folder: the frozen flow from synthesis to
   GDS, its sign-off and own checks, then the ECO from the patched sources to GDS, its sign-off
   and own checks. Exit status 0 after 4 hours 30 minutes 18 seconds (15:43 to 20:14).
5. The release runs of both configurations, ``signoff run signoff/rdc.toml --release`` and
   ``signoff run signoff/rdc_bayer.toml --release`` (section Release runs).
6. ``make views`` and ``make integration-tables VIEWS_SOURCE=build/eco/bayer_phase
   VIEWS_RUN_NAME=B-14``.

Bench fault
===========

The partial run of step 1 read ``PASS rtl 6 of 6`` and ``FAIL gatesim 12 of 24``: the ECO netlist
passed all twelve bench runs from every start (three random power-up states and all ones), and
the resynthesized netlist failed all twelve from random start seed 3 only, each with
``s_axis_tready high before the core side's flush request can have fallen (at 2.175 ns)``. Run
B-12 had seen the same and not analysed it.

The fabric reset reaches the fabric side through a two-stage synchronizer without an
asynchronous reset (``rdc_sync``), so from a random power-up state the fabric side holds its
power-up values until the reset has passed both stages, and ``s_axis_tready = ready & rst_n &
~flushing`` can be high in the first two fabric cycles. The bench's rule for a fabric reset
already allows its first four cycles; the rule for a core reset, which the power-up reset is as
well, did not, and seed 3's start gave the resynthesized netlist's synchronizer a first stage at
1 and ``ready`` at 1. Release 1.1's netlists pass that start because their flops draw other
power-up values.

The ECO's bench patch now leaves the first four cycles of a fabric reset to that reset's own rule
(commit ed01b38). With it, the ECO bench passes (17 of 17) and gatesim passes 24 of 24 items, the
resynthesized netlist from every start included. The frozen bench has the same rule and is not
changed, since the frozen design's bench stays as it is; this is a known weakness of it, and no
start beyond the three random ones and all ones that sign-off uses was tried on release 1.1.

Clean checkout
==============

Step 4 started at 15:43 on a clean clone of commit ed01b38 with an empty build folder (a first
attempt on commit 0e9b8c7 was stopped during its frozen sign-off run once the bench fault below
was found). Its frozen stages took: clock tree 1,519 s, global route 724 s, detailed route
3,091 s, on 12 threads and a machine shared with other runs. The frozen database is release
1.1's byte for byte for the fourth time: ``build/rdc/final.odb``, ``final.def`` and ``final.v``
equal run B-11's (``cmp``; SHA-256 of ``final.odb`` beginning 0c97beaf22931a74); the GDS differs
from byte 16 on, as in run B-13, and was not analysed.

Frozen sign-off: ``SIGNOFF PASS rdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``; setup +29.6 ps, hold +6.6 ps, 55.3 mW, cell area 11,359 um2, wire length
606,155 um, as release 1.1. Own checks on the frozen database and netlist: clock check PASS (the
clock tree stage's and the global route stage's own clock checks read FAIL with 4 items over
their limits before routing and extraction (four clock gate trunks at 150.0 to 156.1 ps at SS,
limit 150 ps), as in the logs of runs B-11 to B-13; the check of the final database passes), SLVT 0.67% of 79,737 cells, scan shift 8 chains of 11,578 flops,
four-state check after 3,382 core cycles, 12 gate-level runs, activity with every macro and gate
active in 36,045 of 36,045 cycles and lanes busy 34,335 to 34,413, IR VDD 6.86 mV.

To save time, the ECO's source, synthesis, patch and placement stages were built in the same clean
folder by ``make build/eco/bayer_phase/2_groute.odb FLOW_THREADS=12`` while the frozen sign-off
ran (18:04 to 18:14); ``make signoff`` found them up to date by their content digests and went on
from the ECO's detailed route. The patch tool's own check failed with one edit left out
(``1 registers disagree once patched: ['u_vst.g_pixel\\[0\\].in_x\\[0\\]']``) and passed on
16,384 fresh patterns with all edits, and ``patch.tcl`` and ``2_groute.odb`` equal the working
build's (``cmp``).

ECO sign-off in step 4 (19:27 to 19:55): ``SIGNOFF PASS rdc_bayer: 30 passed; not applicable:
antenna, rebuilt, levels, record``. All 119 figures of its report equal those of step 3, and the
15 figures that ``--record`` wrote into the clone's ``runs/signoff.csv`` equal those of commit
05ccef6. Its own checks are in section Sign-off of the ECO database.

Sign-off of the ECO database
============================

Step 3 read ``SIGNOFF PASS rdc_bayer: 30 passed; not applicable: antenna, rebuilt, levels,
record``, with ``record`` writing the 15 main figures of ``rdc_bayer`` into ``runs/signoff.csv``
for the first time.

Size of the ECO, from the ``frozen`` check's figures and the patch tool's summary
(``patch.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - registers changed
     - 97 (``in_x`` 32, ``in_row_odd``, ``pix_data`` 32, ``skid_data`` 32)
     - reported
   * - registers added
     - 4 phase flops, on chain 4 and the configuration sets' clock gate
     - reported
   * - cells added
     - 166 (162 patch cells and the 4 flops)
     - at most 340
   * - cells removed
     - 7 (the old cone of ``in_row_odd``)
     - at most 30
   * - cells moved, cells resized
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 381
     - at most 600

Setup and hold slack of every mode and corner, before (the frozen database's sign-off run in
step 4) and after (the ECO database's sign-off run in step 3; step 4's gave the same figures, all 119 of them), in ps,
written by ``python3 eco/bayer_phase/timing_table.py BEFORE/report.json AFTER/report.json``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - func
     - SS
     - +29.6
     - +29.4
     - +28.0
     - +28.0
   * - func
     - TT
     - +261.8
     - +247.0
     - +14.9
     - +15.0
   * - func
     - FF
     - +365.7
     - +323.5
     - +6.6
     - +6.6
   * - shift
     - SS
     - +560.2
     - +560.2
     - +8.5
     - +8.7
   * - shift
     - TT
     - +695.2
     - +695.2
     - +9.4
     - +9.6
   * - shift
     - FF
     - +769.9
     - +769.9
     - +6.6
     - +6.6
   * - mbist
     - SS
     - +29.6
     - +29.4
     - +28.0
     - +28.0
   * - mbist
     - TT
     - +261.8
     - +247.0
     - +14.9
     - +15.0
   * - mbist
     - FF
     - +365.7
     - +323.5
     - +6.6
     - +6.6

The ECO moves the worst setup slack at SS by 0.2 ps and at FF by 42.2 ps (``pix_ready`` now
reaches the output stage's new selects), and leaves hold within 0.2 ps everywhere.

Other figures of step 3: cells 79,896 (release 1.1: 79,737), cell area 11,378 um2 (11,359),
wire length 609,203 um (606,155), timed endpoints 72,524 (72,500), power 55.3 mW at SS, IR drop
VDD 6.86 mV and VSS 6.41 mV at that power (1.36% and 1.27% at 1.25 times it, limit 3%), clock
slew 51.1 ps at TT, port skew 20.2 ps, routing and DRC 0 violations, LVS 7 of 7, coverage 99.4%
of lines and 96.7% of branches, mutants 29 of 30 and 20 of 20 (the survivor holds a lane's clock
gate enable at 1, which no output shows), faults 6 of 6 caught by the bench.

Own checks in step 3, on ``build/eco/bayer_phase/final.odb`` and ``final.v``; step 4's own checks on
its byte-identical ECO database and netlist gave the same lines:

- clock check PASS: insertion 280.5 ps SS and 190.0 ps FF, skew 67.3 ps SS and 52.0 ps FF, as
  release 1.1;
- SLVT share 0.67% of 79,896 cells (at most 35%);
- scan shift PASS: 8 chains, 11,582 flops, chain 4 of 1,634 flops and not inverting, as before
  the ECO; every chain compared 3,369 bits with no mismatch;
- four-state check PASS after 3,382 core cycles;
- gate-level ``tap``, ``mbist`` and ``mbist`` with a memory fault: 12 runs PASS;
- activity: 1,088 eight-plane code-blocks, lanes busy 34,370, 34,355, 34,335 and 34,413 of
  36,045 cycles, as release 1.1;
- IR maps and notes written (``build/eco/bayer_phase/reports/ir_notes.rst``): the same worst pins
  as release 1.1.

Layout of the ECO
=================

The ECO layout is run B-13's fifth: placement 198.6 s, detailed route of the changed nets
1,250.7 s on 12 threads (router violations 879, 141, 97, 0 after its passes), repair stage 124.4 s
with nothing to repair, finishing stage 139.3 s. In step 4 the same stages gave the same databases, byte for
byte (``3_route.odb``, ``4_repair.odb``, ``final.odb``, ``final.def``, ``final.v`` and
``scan_chains.csv``; the GDS differs, as the frozen one does, and was not analysed): placement
250.2 s (made by ``make build/eco/bayer_phase/2_groute.odb`` in the same clean folder beside the
frozen sign-off run, section Clean checkout), detailed route 1,415.9 s on 12 threads, repair stage
147.1 s (``eco_routed slow: setup WNS 29.4 ps, hold WNS 8.4 ps``; fast: hold 6.6 ps; nothing to
repair), finishing stage 161.4 s, on a machine shared with the release runs. The picture, with the ECO cells
in black and drawn enlarged, is ``b13-eco-units.png``.

.. image:: b13-eco-units.png

Release runs
============

Both release runs were made in a clean worktree of commit 05ccef6 whose build folder was the
working one: the frozen database there is run B-11's and the ECO database run B-13's fifth
layout, both byte for byte those of step 4.

- ``signoff run signoff/rdc_bayer.toml --release -j 6 --out build/signoff/release_bayer``, 18:22 to
  18:57: ``SIGNOFF PASS rdc_bayer: 31 passed; not applicable: antenna, rebuilt, levels``.
- ``signoff run signoff/rdc.toml --release -j 6 --out build/signoff/release``. The first attempt
  (18:02) ran beside step 4's frozen sign-off run and the release run above, and the kernel
  stopped the routing check's tile router for want of memory (9.4 GB resident), so it read
  ``SIGNOFF FAIL rdc (not signed off): 28 passed; failed: routing``. The second was stopped at
  19:02 by a memory guard when step 4's ECO detailed route began. The third, 19:24 to 19:49,
  beside step 4's ECO sign-off run: ``SIGNOFF PASS rdc: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults``.

Views
=====

``make views`` on the ECO database (``build/views/eco``): per corner, one OpenROAD run. Against
release 1.1's views, 28 of 334 arcs change by more than 2 ps at SS, 14 at TT and 5 at FF; the
setup constraint of ``pix_ready`` grows from 62.8 to 137.5 ps (rise) and from 45.6 to 117.8 ps
(fall) at SS, and clock-to-output of ``pix_valid`` and ``pix_data`` by up to 5.2 ps at SS. The
clock latencies are release 1.1's to 0.01 ps, and the abstract is the same file. Worst slack in
the views' own reports, setup and hold: SS +29.42 and +27.31 ps, TT +265.11 and +14.97 ps, FF
+337.91 and +6.63 ps.

Not done
========

- No gate-level start beyond sign-off's three random ones and all ones was tried on either bench.
- The GDS and SPEF of the frozen rebuild were compared with release 1.1's only by size and
  checksum, as in run B-13.
