=======================================
B-9: release run from a clean checkout
=======================================

Commit 7ac6403, cloned into an empty checkout whose build folder was empty, so that every stage
from synthesis to GDS ran. ``make signoff FLOW_THREADS=12 JOBS=12 SIGNOFF_ARGS=--record
IR_RUN=B-9``, then ``signoff run signoff/rdc.toml --release -j 12`` with its own ``--out``.

Cause read on run B-8
=====================

B-8's own clock check on the extracted final database failed one stage budget: the copy of
``u_parser``'s clock gate, which clocks the unit's 27 registers at the west end, sat 156.1 ps down
the trunk at SS against the specification's 150 ps. The tree stage feeds each copy from the tap
that brings its clock pin nearest its unit's gate. The taps above that copy are 20 to 40 ps
apart, and the nearest to ``u_parser``'s gate (150.0 ps on the tree estimate) brought the copy to
164.5 ps on the tree estimate. The estimate read 7 to 15 ps above the extraction on all five
copies (149.9 against 142.8 ps on ``u_config``'s copy, 164.5 against 156.1 ps on ``u_parser``'s).

Fix (``flow/cts.tcl``, "copied gates at their unit's tap"): the tap is now chosen among those that
bring the copy's clock pin to the trunk budget of 150 ps or below on the tree estimate, and the
leaf's padding buffers take the rest of the delay. The other four copies already hung at 143.5 to
149.9 ps and are unchanged.

Tree and global route
=====================

.. list-table::
   :header-rows: 1

   * - Figure
     - B-8
     - B-9
   * - ``u_parser``'s copy: clock pin on the tree estimate at SS, leaf buffers
     - 164.5 ps, 2
     - 128.0 ps, 4
   * - ``u_parser``'s copy: registers' mean arrival against all registers' mean (tree estimate)
     - 273.0 against 270.4 ps
     - 268.6 against 270.4 ps
   * - Tree stage, insertion and skew at SS (own check, placement estimate)
     - 297.2 ps, 72.4 ps
     - 297.2 ps, 72.4 ps
   * - Tree stage, insertion and skew at FF
     - 196.1 ps, 50.7 ps
     - 196.1 ps, 50.7 ps
   * - Global route overflow
     - 0
     - 0
   * - Global-route repair: slew violations found, buffers inserted
     - 419, 720 in 342 nets
     - 412, 714 in 340 nets
   * - Global route, setup WNS at SS, hold WNS at FF (flow estimate)
     - +20.4 ps, +12.0 ps
     - +19.1 ps, +11.9 ps
   * - Global route, insertion and skew at SS (own check)
     - 297.7 ps, 67.9 ps
     - 297.8 ps, 68.1 ps
   * - Global route, insertion and skew at FF (own check)
     - 199.0 ps, 49.8 ps
     - 199.4 ps, 50.2 ps
   * - Global route, trunk of ``u_parser``'s copy at SS
     - 168.7 ps
     - 128.8 ps
   * - Clock nets routed over 1.5 times their box
     - 1
     - 1

The stages up to placement gave the same figures as B-7's placed database, which B-8 reused. The
tree stage took 2,143 s and global routing 835 s on 12 threads.

As in B-8, the global-route estimate fails the trunk budget on four gates (153.7 to 158.8 ps, the
unit gates of lanes 1 and 2 and of ``u_parser``, and ``u_config``'s copy); the extracted final
figures below are the ones that count.

Detailed route
==============

The router (12 threads, 5,151 s) ended pass 10 with one marker, the same as in B-8:

.. code-block:: text

   passes 0 to 10: 22,671, 3,191, 2,205, 87, 20, 14, 14, 1, 1, 1, 1 violations
   violation type: Metal Spacing
       srcs: net:VDD net:lane_gen\[2\].u_lane.gated_clk
       bbox = (44.9310, 24.5790) - (44.9530, 24.6060) on Layer M2

Sign-off's router and deck checks do not count it (``router_violations`` 0, ``drc_violations``
0, as in B-8). The ECO stage ran as ``ECO=off`` (make's default) and copied the routed database.
The finishing stage (366 s) reported setup +29.6 ps at SS and hold -1.2 ps at FF in the flow's
own constraints (B-8: +13.5 ps and -0.7 ps); sign-off's hold at FF is +6.6 ps below.

Final database
==============

The own clock check on the extracted final database (``make signoff`` runs ``scripts/clock_check.tcl``
on ``build/rdc/final.odb``) passed every item:

.. list-table::
   :header-rows: 1

   * - Figure
     - B-8
     - B-9
   * - Insertion at SS, FF (limit 350 ps)
     - 279.5 ps, 189.8 ps
     - 280.5 ps, 190.0 ps
   * - Skew at SS, FF (limit 80 ps)
     - 66.7 ps, 52.5 ps
     - 67.3 ps, 52.0 ps
   * - Trunk at SS, range over the gates (limit 150 ps)
     - 131.6 to 156.1 ps, fail (the copy of ``u_parser``'s gate)
     - 119.3 to 148.0 ps (the copy of ``u_parser``'s gate: 119.3 ps)
   * - Gate at SS, range (limit 40 ps)
     - 20.3 to 30.4 ps
     - 20.3 to 31.3 ps
   * - Leaf at SS, range (limit 160 ps)
     - 89.7 to 117.9 ps
     - 91.2 to 121.2 ps (the copy of ``u_parser``'s gate: 121.2 ps)

Sign-off
========

``make signoff`` ran ``signoff run signoff/rdc.toml -j 12 --record`` on the final database, GDS and
netlist (about 35 minutes), then the own checks, and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS rdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock check PASS
   scan PASS: 8 chains, 11578 flops
   xprop PASS after 3382 core cycles
   gatesim-final PASS: 12 runs on build/rdc/final.v
   make signoff exit 0

The whole command took 3 hours 30 minutes from the empty build folder (07:26 to 10:56).
``runs/signoff.csv`` holds this run's figures as written by ``--record``.

.. list-table::
   :header-rows: 1

   * - Check
     - B-8
     - B-9
   * - Setup slack, worst mode and corner
     - +13.5 ps
     - +29.6 ps (``func`` and ``mbist`` at SS)
   * - Hold slack, worst mode and corner
     - +5.8 ps (``shift`` at FF)
     - +6.6 ps (every mode at FF)
   * - Slew and capacitance (electrical)
     - pass, 19 of 19
     - pass, 19 of 19
   * - Clock slew at TT, port-register skew
     - 52.3 ps, 19.9 ps
     - 51.1 ps, 20.3 ps
   * - Routing markers (sign-off's check), deck markers beyond the stock classes
     - 0, 0
     - 0, 0
   * - IR drop at the power-virus power, VDD and VSS (bar 2.4%)
     - 1.09%, 1.02%
     - 1.09%, 1.02%
   * - Power, power-virus workload at SS
     - 55.2 mW
     - 55.3 mW
   * - Cell area, utilization
     - 11,359.3 um2, 55.9%
     - 11,359.4 um2, 55.9%
   * - Wire length, vias
     - 605,887 um
     - 606,151 um, 865,033
   * - lvs, equiv, gatesim, crossings, grid, mutants, coverage, goals
     - pass
     - pass

Worst path of each mode and corner (sign-off's ``sta.tsv``; ``mbist`` gives the same figures and
endpoints as ``func``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack, endpoint
     - Hold slack, endpoint
   * - ``func``, SS
     - +29.6 ps, ``lane_gen[0].u_lane.u_dequant.data[44]`` from ``lane_gen[3].u_lane.wr_bank[0]``
     - +28.0 ps, ``u_tap.dr_shift[31]`` from ``test_tdi``
   * - ``func``, TT
     - +261.8 ps, ``lane_gen[0].u_lane.u_dequant.data[44]`` from ``lane_gen[3].u_lane.busy``
     - +14.9 ps, ``u_lift_l1.g_fifo.fifo_entry[6][1]/SI``
   * - ``func``, FF
     - +365.7 ps, ``u_vst.stripe_close_tag`` from ``pix_ready``
     - +6.6 ps, ``u_lift_l1.g_fifo.fifo_entry[6][1]/SI``
   * - ``shift``, SS
     - +560.2 ps, ``u_ingress.u_read.pending_last``
     - +8.2 ps, ``lane_gen[3].u_lane.ring_magnitude[1][78]/SI`` from ``test_si[4]``
   * - ``shift``, TT
     - +695.2 ps, the same
     - +9.0 ps, the same
   * - ``shift``, FF
     - +769.9 ps, the same
     - +6.6 ps, ``u_lift_l1.g_fifo.fifo_entry[6][1]/SI``
   * - ``mbist``, SS, TT, FF
     - as ``func``
     - as ``func``

.. image:: b9-units.png

The final layout of run B-9, cells coloured by unit, macros outlined and named
(``scripts/unit_map.tcl`` and ``scripts/unit_picture.py``).

Own checks on the final netlist
===============================

``make scan-shift`` passed (8 chains, 1,629 to 1,630 flops on ``clk_core`` and 172 on
``clk_fabric``, 11,578 flops, 3,361 bits compared on each chain, no mismatch), ``make xprop``
passed (no unknown control output after 3,382 core cycles), ``make gatesim-final`` passed its 12
runs (``tap``, ``mbist`` and ``mbist`` with a macro fault), ``make activity`` passed (every macro
accessed and every clock gate open in 36,045 of 36,045 cycles, 1,088 eight-plane code-blocks)
and ``make ir-notes`` wrote :doc:`b9-ir-notes` with the maps ``b9-ir-VDD.png`` and
``b9-ir-VSS.png`` (VDD 1.09% and VSS 1.02% at the power-virus power, 1.36% and 1.27% at 1.25 times
it, against 3%).

.. image:: b9-ir-VDD.png

.. image:: b9-ir-VSS.png

Release run
===========

After ``make signoff``, ``signoff run signoff/rdc.toml --release -j 12 --out build/signoff/release``
judged the same build with the release bars (24 minutes, exit status 0):

.. code-block:: text

   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views
==============

``make views FLOW_THREADS=2`` in the same checkout, beside the release run, wrote every view from
run B-9's final database in about 15 minutes. Each corner's report, ``func`` mode, without port
drivers:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
     - ``clk_core`` latency, least to most (ps)
   * - SS
     - 29.60
     - 27.31
     - 191.8 to 273.2
   * - TT
     - 265.11
     - 14.88
     - 150.0 to 218.8
   * - FF
     - 378.83
     - 6.56
     - 126.7 to 188.7

``make integration-tables VIEWS_RUN_NAME=B-9`` renewed the pin and scan chain tables of the
integration notes from the same database.

Open
====

The ECO stage still routes with ``ECO=off`` (row ``eco-routing`` in ``signoff/pending``): its
incremental route was not tried again in this run.
