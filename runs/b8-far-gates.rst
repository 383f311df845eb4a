===============================================
B-8: gate copies for far registers, slew margin
===============================================

Commit d331521 (``ECO=off``) in the main checkout for the stages up to detailed routing. The
ECO stage was then run as commit 891615d does it with ``ECO=off``, which copies the routed
database (see below). Synthesis to placement were not rerun: their
inputs are unchanged since run B-7, and the content digests of those stages matched, so make kept
B-7's placed database. ``make cts FLOW_THREADS=8``, then ``make signoff FLOW_THREADS=12 JOBS=12
SIGNOFF_ARGS=--record IR_RUN=B-8`` from global routing on.

Causes read on run B-7
======================

Late leaf of ``u_config``
-------------------------

B-7's own clock check on the extracted final database failed skew at SS with 87.4 ps, from
``u_config.offsets[0][44]`` at 318.6 ps, and the same gate's tap-to-leaf delay with 175.4 ps
against the specification's 160 ps. The late end is ``clknet_leaf_44_u_config.gated_clk`` (10
registers at x 2.5 to 11.0 um). 898 of ``u_config``'s 926 registers lie east of the spine (x 135
to 170 um), but 28 sit at the west edge, so the gate stood at their centroid (88.2, 33.1 um) and
the tree reached the west leaves from its east branches, over ``clknet_2_3__leaf_u_config.gated_clk``
(x 4.6 to 163.7 um) and ``clknet_2_1__leaf_u_config.gated_clk`` (x 6.9 to 161.9 um). On the
global-route database that leaf read 188.7 ps below the gate's output, in the middle of the
gate's leaves (183.7 to 196.4 ps); it was late only on the extracted routing.

Fix (``flow/cts.tcl``, "distant registers on a gate of their own" and "copied gates at their
unit's tap"): a gate's registers that lie over 100 um from the median of its registers get a
copy of the gate, with the same enable and test-enable nets, at their centroid. On B-7's
placement five gates qualify: ``u_config`` (28 of 926 registers), ``u_parser`` (27 of 314),
``u_lift_l3`` (28 of 764), ``u_lift_l1`` (12 of 989) and lane 3 (6 of 1,610). A first tree with
the copies (tree estimate) hung them 202 to 221 ps down the trunk, over the 150 ps trunk budget,
with leaves of 40 to 59 ps, so each copy is now fed from the tap that brings its clock pin to its
unit's gate, and its leaf is padded with clock buffers (2 to 4 ``BUFx12f``) to the registers'
mean arrival.

Slew
----

B-7's four slew pins are the outputs of two ``INVx1`` at the west edge (``_081973_``,
``_081982_``) and the ``OA21x2`` inputs they drive, 90 um away at band-buffer page 0 bank 2's
write-data gates. Both nets were already direct in B-7's tree database. Rerouted globally on B-7's
tree with the stage's own settings, the global-route estimate read 229.2 to 231.7 ps on these pins
at SS, inside the 240 ps that the 25% margin of the global-route repair aims at; sign-off's
extraction read 328.9 to 341.1 ps, 1.48 times as much. The margin is now 35% (a target of 208 ps).
In B-8 the repair resized both inverters to ``INVx2``.

Finishing stage report
----------------------

``flow/finish.tcl`` now reads the constraints after the extracted parasitics, as the global-route
and ECO stages do, so that its port budgets use the register that sign-off uses.

Tree and global route
=====================

.. list-table::
   :header-rows: 1

   * - Figure
     - B-7
     - B-8
   * - Tree stage, insertion and skew at SS (own check, placement estimate)
     - 313.8 ps, 73.7 ps
     - 297.2 ps, 72.4 ps
   * - Tree stage, ``u_config`` tap-to-leaf at SS
     - 165.2 ps
     - 110.9 ps
   * - Global route overflow
     - 0
     - 0
   * - Global-route repair: slew violations found, buffers inserted
     - 233, 439 in 217 nets
     - 419, 720 in 342 nets
   * - Global route, setup WNS at SS, hold WNS at FF (flow estimate)
     - +19.9 ps, +11.3 ps
     - +20.4 ps, +12.0 ps
   * - Global route, insertion and skew at SS (own check)
     - 319.4 ps, 72.4 ps
     - 297.7 ps, 67.9 ps
   * - Global route, insertion and skew at FF (own check)
     - 218.0 ps, 62.9 ps
     - 199.0 ps, 49.8 ps
   * - Global route, ``u_config`` tap-to-leaf at SS
     - 165.8 ps
     - 115.8 ps (the copy: 95.0 ps)
   * - Clock nets routed over 1.5 times their box
     - 4
     - 1

The global-route clock check still fails the trunk budget at SS on five gates, by 0.3 to 18.7 ps
(worst the copy of ``u_parser``'s gate, 168.7 ps). B-7's global-route check failed the same
budget on four gates (up to 158.6 ps), and all of them passed on its extracted final database
(115.6 to 147.1 ps), so the estimate reads the trunk high; the figure that counts is the final
one below.

Detailed route
==============

The router (12 threads, 5,495 s, peak about 30 GB) ended pass 10 with one marker:

.. code-block:: text

   passes 0 to 10: 22,687, 3,053, 2,006, 46, 13, 13, 1, 1, 1, 1 violations
   violation type: Metal Spacing
       srcs: net:VDD net:lane_gen\[2\].u_lane.gated_clk
       bbox = (44.9310, 24.5790) - (44.9530, 24.6060) on Layer M2

B-7 had ended with none (22,426, 3,005, 1,947, 43, 1, 1, 0). On the extracted routing the ECO
stage read no pin over the slew or capacitance limits (B-7: 4 pins over slew), setup +13.5 ps at
SS and hold -0.7 ps at FF in the flow's own constraints (B-7: +11.5 ps and +1.4 ps, where
sign-off then read +11.5 ps and +5.1 ps).

Fix (``flow/eco.tcl``, "router leftovers"): the ECO stage reads the router's marker report, and
the signal nets under its markers lose their wires and are routed again, also with ``ECO=off``.
The first run of B-8 was stopped in its finishing stage for this, and ``make signoff`` was started
again from the ECO stage.

The reroute of that one net did not converge in time. The router swept the whole block again:
pass 0 took 20 min 51 s and left 167 violations, pass 1 left 167, and pass 2 stopped with DRT-1231
on ``lane_gen\[3\].u_lane.queue_negative\[0\]\[1\]$_DFFE_PP_/SI``. The stage then removed the
wires of that pin's net (``_002365_``) and started again, and its second pass 0 left 334
violations. It was stopped after 82 minutes. For the sign-off figures of run B-8, the routed
database was copied by hand as the ECO stage's output and the flow went on from the finishing
stage, so the sign-off run below judges the router's database with its one marker. The ECO stage
now does the same with ``ECO=off``, make's default, and routes the leftovers again only with
``ECO=reroute`` or ``ECO=repair``.

Final database
==============

The finishing stage (362 s) read its constraints after extraction and reported setup +13.5 ps at
SS and hold -0.7 ps at FF, the same as the ECO stage's figures on the routed database (B-7's
finishing report, with the constraints read before extraction: hold -11.2 ps at FF).

The own clock check on the extracted final database (``make clock-check
CHECK_DB=build/rdc/final.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - B-7
     - B-8
   * - Insertion at SS, FF
     - 318.6 ps, 219.5 ps
     - 279.5 ps, 189.8 ps
   * - Skew at SS (limit 80 ps)
     - 87.4 ps, fail
     - 66.7 ps, pass
   * - Skew at FF
     - 74.2 ps
     - 52.5 ps
   * - ``u_config`` tap-to-leaf at SS (limit 160 ps)
     - 175.4 ps, fail
     - 113.2 ps (its copy: 93.6 ps)
   * - Trunk at SS, worst (limit 150 ps)
     - 147.1 ps
     - 156.1 ps, fail (the copy of ``u_parser``'s gate)
   * - Leaf at SS, range over the gates
     - 97.3 to 175.4 ps
     - 89.7 to 117.9 ps

The one miss is the trunk of the copy of ``u_parser``'s gate. The tree stage fed it from the tap
that brought its clock pin nearest its unit's gate (150.0 ps on the tree estimate), which read
164.5 ps there, and 156.1 ps once extracted. Every other gate's trunk is 131.6 to 147.1 ps.

Sign-off
========

``make signoff`` ran ``signoff run signoff/rdc.toml -j 12 --record`` on the final database, GDS
and netlist (24 minutes). Every check passed except two rows that had been added to the pending
list for the router's marker before the run, which sign-off does not see as a violation:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1447 s
           fail pending/rules/*/M2: nothing fails under the pending row rdc:routing:rules/*/M2: remove the row
   FAIL  drc          3 of 4 items passed, 1259 s
           fail pending/rule/M2.*: nothing fails under the pending row rdc:drc:rule/M2.*: remove the row
   SIGNOFF FAIL rdc (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both rows are removed. ``runs/signoff.csv`` holds this run's figures. A second run of
``signoff run signoff/rdc.toml -j 10`` on the same database, GDS and netlist, with the rows
removed (own ``--out``, 28 minutes, beside the own checks below), read:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 1689 s
   SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared its figures with ``runs/signoff.csv`` from the first run and passed
17 of 17. This is the first SIGNOFF PASS of the block. It is not yet the release run: B-8 reused run
B-7's placed database, and the stages up to detailed routing ran at commit d331521.

.. list-table::
   :header-rows: 1

   * - Check
     - B-7
     - B-8
   * - Setup slack, worst mode and corner
     - +11.5 ps
     - +13.5 ps (``func`` and ``mbist`` at SS)
   * - Hold slack, worst mode and corner
     - +5.1 ps
     - +5.8 ps (``shift`` at FF)
   * - Slew and capacitance (electrical)
     - 4 pins over slew at SS, open
     - pass, 19 of 19
   * - Clock slew at TT, port-register skew
     - pass (48.9 ps), 22.7 ps
     - pass (52.3 ps), 19.9 ps
   * - Routing markers, sign-off's own check
     - 0
     - 0
   * - Deck markers beyond the stock classes
     - 0
     - 0
   * - IR drop at the power-virus power, VDD and VSS (bar 2.4%)
     - 1.08%, 0.96%
     - 1.09%, 1.02%
   * - Power, power-virus workload at SS
     - 55.0 mW
     - 55.2 mW
   * - Cell area, utilization
     - 11,325.8 um2, 55.7%
     - 11,359.3 um2, 55.9%
   * - Wire length
     - 605,630 um
     - 605,887 um
   * - lvs, equiv, gatesim, crossings, grid, mutants, coverage, goals
     - pass
     - pass

Worst path of each mode and corner (sign-off's ``sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack, endpoint
     - Hold slack, endpoint
   * - ``func``, SS
     - +13.5 ps, ``lane_gen[2].u_lane.u_dequant.data[12]`` from ``lane_gen[3].u_lane.wr_bank[0]``
     - +28.2 ps, ``u_tap.dr_shift[31]`` from ``test_tdi``
   * - ``func``, TT
     - +251.7 ps, ``lane_gen[0].u_lane.u_dequant.data[30]`` from ``lane_gen[3].u_lane.busy``
     - +16.2 ps, ``u_lift_l1.g_fifo.fifo_entry[6][1]/SI``
   * - ``func``, FF
     - +365.3 ps, ``u_vst.stripe_close_tag`` from ``pix_ready``
     - +7.4 ps, ``u_lift_l1.g_fifo.fifo_entry[6][1]/SI``
   * - ``shift``, SS
     - +554.9 ps, ``u_ingress.u_read.pending_last``
     - +6.8 ps, ``lane_gen[3].u_lane.ring_magnitude[1][78]/SI`` from ``test_si[4]``
   * - ``shift``, TT
     - +691.4 ps, the same
     - +8.0 ps, the same
   * - ``shift``, FF
     - +766.5 ps, the same
     - +5.8 ps, the same
   * - ``mbist``, SS, TT, FF
     - as ``func``
     - as ``func``

.. image:: b8-units.png

The final layout of run B-8, cells coloured by unit (``scripts/unit_map.tcl`` and
``scripts/unit_picture.py``).

Hand-off views
==============

``make views VIEWS_SOURCE=DIR FLOW_THREADS=2``, with DIR holding links to run B-8's final
database, netlist and GDS, wrote every view in 10 minutes. Each corner's report, ``func`` mode,
without port drivers:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
     - ``clk_core`` latency, least to most (ps)
   * - SS
     - 13.56
     - 27.87
     - 191.4 to 272.0
   * - TT
     - 255.00
     - 15.74
     - 149.4 to 218.2
   * - FF
     - 377.92
     - 7.45
     - 126.1 to 188.4

``make integration-tables VIEWS_RUN_NAME=B-8`` renewed the pin and scan chain tables of the
integration notes from the same database.

Own checks on the final netlist
===============================

After sign-off, ``make signoff`` ran the project's own checks on the final database and netlist:
``make scan-shift`` passed (8 chains, 11,578 flops, 3,361 bits compared on each chain, no
mismatch), ``make xprop`` passed (no unknown control output after 3,382 core cycles), ``make
gatesim-final`` passed its 12 runs (``tap``, ``mbist`` and ``mbist`` with a macro fault), ``make
activity`` passed (every macro accessed and every clock gate open in 36,045 of 36,045 cycles,
lanes busy 34,335 to 34,413 cycles) and ``make ir-notes`` wrote :doc:`b8-ir-notes` with the maps
``b8-ir-VDD.png`` and ``b8-ir-VSS.png`` (VDD 1.09% and VSS 1.02% at the power-virus power, 1.36%
and 1.28% at 1.25 times it, against 3%). ``make signoff`` ended with exit status 1, from the
sign-off verdict above and the clock check's trunk miss.

.. image:: b8-ir-VDD.png

.. image:: b8-ir-VSS.png
