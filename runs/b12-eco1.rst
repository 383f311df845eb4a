==========================================================
B-12: ECO 1 (Bayer phase) on release 1.1, and release 1.2
==========================================================

A clean clone of commit 492fc02 (release 1.1's flow) with an empty build folder built the frozen
database on 12 threads (``make build/rdc/final.gds FLOW_THREADS=12 JOBS=12``, 03:10 to about 05:05).
The later commits change no input of those stages, so after ``git pull`` the content hashes kept
them, and the ECO stages and the ECO's sign-off run followed in the same build folder:

.. code-block:: text

   make eco-gds FLOW_THREADS=12 JOBS=12            (four times, after each fix below)
   make signoff-eco FLOW_THREADS=12 JOBS=10 ECO_IR_RUN=B-12

The frozen stages gave release 1.1's database byte for byte: ``build/rdc/final.odb``, ``final.def``
and ``final.v`` equal run B-11's (``cmp``), the detailed router again ended pass 10 with one marker,
and the frozen ECO stage again inserted ``hold3800``.

First ECO layout
================

The first layout of ECO 1 (commit 5accbda) placed and routed clean, and its finishing stage read:

.. code-block:: text

   eco_placed slow: setup WNS 14.2 ps, TNS 0.0 ps, hold WNS 8.1 ps
   final slow: setup WNS -346.7 ps, TNS -12454.5 ps, hold WNS 8.3 ps

The worst path ran from ``u_vst.g_pixel[0].gain_product[12]`` through the routed final adder,
a substitution mux (``eco_bayer_240``) and then 14 copied gates (``eco_bayer_116`` to
``eco_bayer_156``) to ``u_vst.pix_data[3]``. The netlist patch had let the cone copies of the
eight registers that no substitution served stop at nets behind the substitutions' muxes, so a
copied half of the final adder stood in series with the routed one. The placement stage had not
seen it, because it timed the changed nets with the frozen extraction, which leaves out their new
branches.

Two changes followed (commits 36ad0cc and 6d92c7a): cone copies stop only at nets that no
substitution changes, so each copy runs beside the routed logic, and the placement stage times
every net that touches a new cell from placement and the rest from the frozen extraction. The
same patch size resulted (283 copied gates, 4 flops, 21 dead gates), and the placement stage read
+24.7 ps at SS. Timing every net from placement had read -368.4 ps at SS and -30.3 ps of hold at
FF on the unchanged block, so it was not used.

The second layout (commit 1c03e03's predecessor, 6d92c7a) read -392.3 ps at SS. The cone copies
for ``pix_data[2]`` to ``[7]`` and ``[13]`` still started from ``_037424_``, a net behind a
substitution's mux that kept its value: of two nets with one value the layout script takes the
one whose driver lies nearest, and that was the deep one. Commit 1c03e03 drops every net whose
value a substitution changes from the copies' stops, and offers only the shallowest of equal nets
and their buffered copies. The patch stayed at 283 gates.

The third layout then routed clean and read -322.7 ps at SS after extraction, on a path that no
longer ran through a copy:

.. code-block:: text

   134.8  416.9 v u_vst.g_pixel[0].gain_product[44]$_DFFE_PN_/QN (SDFHx1_ASAP7_75t_L)  17.9 fF
   127.9  544.8 v _091712_/Y (AO22x1_ASAP7_75t_L)                                     17.9 fF
   135.4 1302.2 ^ _091848_/Y (NAND2x1_ASAP7_75t_L)                           fanout 19, 15.0 fF
    50.7 1497.2 ^ eco_bayer_262/Y (AO22x1_ASAP7_75t_L)
         1542.3 v u_vst.pix_data[30]$_DFFE_PP_/D                       slack -322.7 ps

Release 1.1's final adder of datapath 0 drove the copied cones' inputs as well, placed beside
``pix_data[13]``, and slowed under their load and wire. The placement stage's timing showed none
of the three misses (+14.2, +24.7 and +24.7 ps at SS), so the extracted route is the first place
where the ECO's timing can be judged. A repair stage on the extracted route was added (commits
1e2f461 and the next): every start cell is held and only new cells are sized, while nets stay free
so that repair can buffer the new branches off the routed drivers.

Fourth layout
=============

Commit 39818aa placed each copied gate at the mean of its routed inputs' drivers, so that the
routed drivers keep short branches, and let the repair stage change only sizes and flavours of new
cells (its first version also buffered, and stopped with ODB-0373 on a held net and then ODB-0370
on a held load). The route ended with 1,263, 91, 61, 1, 1 and 0 violations after its six passes
(16.8 minutes on 12 threads). The extracted route read -231.3 ps at SS, and the repair stage
resized 86 new cells, which left:

.. code-block:: text

   eco_routed slow: setup WNS -231.3 ps, TNS -6569.8 ps, hold WNS 8.5 ps
   eco_repair slow: setup WNS -84.5 ps, TNS -898.2 ps, hold WNS 8.5 ps
   final slow: setup WNS -84.1 ps, TNS -890.9 ps, hold WNS 8.5 ps
   1203.5 ^ _091856_/Y (AND3x1_ASAP7_75t_L)
   1259.0 ^ eco_bayer_251/Y (AO22x1_ASAP7_75t_SL)
   1304.2 v u_vst.pix_data[20]$_DFFE_PP_/D                            slack -84.1 ps

The substitution mux of ``pix_data[20]`` takes datapath 0's clipped bit from ``_091856_``, whose
clip select ``_091848_`` (NAND2x1) already drives 19 pins, across the VST. In release 1.1 the
worst setup slack at any ``pix_data`` data pin was +103 ps (its sign-off parasitics).

``make signoff-eco`` then read ``SIGNOFF FAIL rdc_bayer (not signed off): 25 passed; failed:
gatesim, equiv, rtl, slack, electrical, record``:

- ``frozen`` passed every item (ports, pins, pin order, outline, placement, clock tree, and every
  exception used), and ``goals`` passed: 287 cells added, 21 removed, none moved or resized, 590
  nets rerouted.
- bench (17 of 17), coverage (99.4% lines, 96.7% branches), mutants (29 of 30, 20 of 20) and the
  six faults of the phase bits and the channel select (6 of 6) passed on the patched RTL.
- placement, grid, routing, DRC, LVS, crossings, clocks, constraints, power (55.3 mW) and IR drop
  (1.09%) passed.
- ``equiv`` and ``rtl`` failed: the ECO netlist's next state differs on 37 ``pix_data`` and
  ``skid_data`` bits. ``netlist_patch.py`` run on the ECO netlist against the resynthesized one
  finds the same 37 registers. Its own check of the substitutions before the layout had agreed,
  so the substitutions are applied otherwise than they were simulated; the cause is not found.
- ``gatesim`` failed: the ECO netlist fails run ``frames`` at its first beat with an odd column
  phase (``beat 2048: pix_data 1000148d``, expected ``043d018d``) from every start. The
  resynthesized netlist fails every run from random start seed 3, with ``s_axis_tready`` high at
  2.2 ns before the flush request can have fallen; release 1.1's synthesized netlist passed the
  same start, and this was not analysed.
- ``electrical`` failed on the unbuffered select nets of the substitution muxes: 417 ps of slew
  (limit 320 ps) and 24.1 fF on ``eco_bayer_170`` (limit 23.0 fF). Commit e85955d runs
  repair_design in the repair stage first; it was not run.
- ``record`` failed, as ``runs/signoff.csv`` holds no ``rdc_bayer`` figures yet.

Setup and hold of every mode and corner, release 1.1's sign-off (run B-11, the same database as
B-12's frozen one) against ECO 1's fourth layout (generated by
``eco/bayer_phase/timing_table.py``):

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
     - -84.1
     - +28.0
     - +28.0
   * - func
     - TT
     - +261.8
     - +232.5
     - +14.9
     - +16.2
   * - func
     - FF
     - +365.7
     - +363.9
     - +6.6
     - +7.3
   * - shift
     - SS
     - +560.2
     - +560.2
     - +8.5
     - +9.6
   * - shift
     - TT
     - +695.2
     - +695.2
     - +9.4
     - +9.7
   * - shift
     - FF
     - +769.9
     - +769.9
     - +6.6
     - +7.3
   * - mbist
     - SS
     - +29.6
     - -84.1
     - +28.0
     - +28.0
   * - mbist
     - TT
     - +261.8
     - +232.5
     - +14.9
     - +16.2
   * - mbist
     - FF
     - +365.7
     - +363.9
     - +6.6
     - +7.3

The own checks that ``make signoff-eco`` runs after the sign-off run were not reached within the
session, and the frozen design's sign-off run of B-12 was stopped to free memory for the ECO
route (two runs of about 30 GB each exceeded the 47 GB machine twice: the OOM killer ended an
ECO route at 05:13 and, earlier, a trial on release 1.1's database). No release run was made, and release 1.2 does
not exist yet.

.. image:: b12-eco-units.png

The fourth layout, cells coloured by unit and the 287 ECO cells in black (drawn larger than they
are): the input swap muxes beside level 1's output registers north of the VST, the copies and
substitution muxes in the VST, and the phase registers in the configuration sets.

Open
====

- The 37 wrong register bits. Run on the placed database of the fourth layout, the patch tool
  already finds the same 37 registers, so the error lies in the patch, not the route. The tool
  now applies its own edits to a copy of the routed netlist and simulates it on fresh patterns
  (commit bb3348d): it reports 40 disagreeing registers, while its check of the
  substitutions on the patterns they were chosen on agrees. A substitution's mux input and
  condition are matched only where the changed value matters, and on those few patterns unrelated
  nets pass. ``make eco-patch`` now stops there, before any layout.
- Setup: put each substitution mux beside its far input's driver, or let the mux take the clip
  select from a buffer, then judge on the extracted route; the placement stage's timing did not
  show any of the four misses.
- The seed-3 start of the resynthesized netlist in gate simulation.
- Detailed placement of the frozen flow does not repeat exactly (six databases from nine runs of
  ``flow/place.tcl`` on one input); B-12 repeated B-11's nonetheless.
