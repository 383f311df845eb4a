============================================
B-7: register-tree trim and feeds at the tap
============================================

``make groute FLOW_THREADS=8``, ``make gds FLOW_THREADS=8`` and ``make signoff JOBS=14
SIGNOFF_ARGS=--record IR_RUN=B-7`` at commit 0dd5ae1 (``ECO=off``), in a second checkout of that
commit, from run B-6's placed database (synthesis to placement unchanged since run B-4). Against run B-6 the tree
stage takes one delay buffer out of the ungated register tree's root chain and places every
balancing buffer (macro feeds, the FIFO write clock, the port registers) beside its tap's driver,
as ``runs/b6-spine-crossing.rst`` explains. Global routing keeps B-6's settings (M6 whole).

Tree and global route
=====================

The tree stage (1,711 s) took ``delaybuf_5_clk_core`` (21.9 ps) out and stopped at an ungated
mean of 288.2 ps against a gated mean of 280.0 ps (placement estimate, SS). The macro feeds came
out at 261.8 to 295.0 ps against a target of 280.5 ps. Global routing (759 s) ended with no
overflow (29.1% of resources, 755,782 um of wire, M2 53.9%, M3 46.2%, M6 25.2%) and 4 clock nets
over 1.5 times their box. Its repair found 237 slew violations within the margins and inserted
445 buffers on 220 nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS FF
     - Insertion SS, FF
     - Skew SS, FF
   * - tree, after repair (placement estimate)
     - +15.9 ps
     - +10.0 ps
     - 313.8 ps, 213.6 ps
     - 73.7 ps, 63.3 ps
   * - global route, after repair (global-route estimate)
     - +19.9 ps
     - +11.3 ps
     - 319.4 ps, 218.0 ps
     - 72.4 ps, 62.9 ps
   * - run B-6, global route
     - +15.7 ps
     - +11.9 ps
     - 356.2 ps, 234.6 ps
     - 99.7 ps, 71.4 ps

Arrival ranges at SS on the global-route database (own clock check): macros 247.0 to 298.2 ps,
ungated registers 247.8 to 293.9 ps, gated branches 265.1 to 319.4 ps (``u_config``'s subtree is
the late end). The check still fails five stage budgets of the specification: the trunks to
lanes 0 and 1 and to the lifting engines 2 and 3 (151.8 to 158.6 ps against 150 ps) and
``u_config``'s subtree (165.8 ps against 160 ps).

Detailed route and the final database
=====================================

The router (8 threads, 7,189 s) ended its passes with 22,426, 3,005, 1,947, 43, 1, 1 and 0
violations, and stopped at pass 6 with none left. On the extracted routed database the ECO
stage (``ECO=off``) read setup +11.5 ps at SS and hold +1.4 ps at FF, and 4 pins over slew.
The finishing stage's own report reads hold -11.2 ps at FF, because it still reads the
constraints before extraction and so sets the port budgets against another register than
sign-off does; sign-off reads +5.1 ps (below).

``scripts/clock_check.tcl`` on the final database (extracted):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B-5
     - Run B-7
   * - insertion, SS
     - 459.9 ps
     - 318.6 ps, ``u_config.offsets[0][44]``
   * - skew, SS
     - 225.3 ps
     - 87.4 ps, ``lane_gen[1].u_lane.busy`` to ``u_config.offsets[0][44]``
   * - insertion, FF
     - 345.1 ps
     - 219.5 ps
   * - skew, FF
     - 197.2 ps
     - 74.2 ps

Arrival ranges at SS: macros 232.1 to 278.1 ps, ungated registers 231.2 to 277.5 ps, the gated
branches 245.5 to 292.6 ps except ``u_config`` (255.1 to 318.6 ps). The late end is one leaf,
``clknet_leaf_44_u_config.gated_clk`` (10 registers, 318.3 to 319.4 ps in the global-route
estimate against 310.9 ps for the next leaf). Without it the skew would be about 61 ps. The same
leaf breaks the specification's tap-to-leaf budget (175.4 ps against 160 ps). The trunk budgets,
over by up to 8.6 ps at global routing, pass on the extraction.

This is the fourth attempt at the clock skew. B-3 read 87.3 ps with insertion over its cap; B-7
reads 87.4 ps with insertion 31 ps under it, and the skew passes at FF.

Sign-off
========

With run B-5's pending list, the verdict line reads:

.. code-block:: text

   SIGNOFF FAIL rdc (not signed off): 22 passed; failed: routing, drc, slack, clocks; open:
   electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every failed check failed only on a pending row with nothing under it: no setup or hold path
fails in any mode or corner, no clock pin is over the TT slew limit, and routing and DRC have no
marker. ``lock`` was not applicable because the second checkout has no sibling lock folder;
``signoff lock`` in the main checkout passes.

.. list-table::
   :header-rows: 1

   * - Check
     - Run B-5
     - Run B-7
   * - setup, worst of every mode and corner
     - -1.6 ps (SS, 1 endpoint)
     - +11.5 ps
   * - hold, worst of every mode and corner
     - -8.5 ps (FF, 9 endpoints)
     - +5.1 ps
   * - slew, SS
     - 3 pins, worst 326.6 ps
     - 4 pins, worst 341.1 ps at ``_081983_/A2``
   * - clock slew, TT
     - 100.6 ps on 7 pins
     - pass
   * - routing and drc
     - 1 M3 corner spacing
     - 0 markers
   * - IR drop, VDD and VSS
     - pass
     - 1.08% and 0.96% (at most 2.4%)
   * - power, power-virus workload at SS
     - 55.3 mW
     - 55.0 mW
   * - lvs, equiv, gatesim, crossings, grid, sdc, goals
     - pass
     - pass

The four slew pins are two ``OA21x2`` inputs and the two ``INVx1`` outputs that drive them, at
SS only; at TT no pin is over (worst 235.4 ps). The global-route repair passed them within its 25% margin, and no
stage repairs after detailed routing while the ECO stage is off. ``signoff/pending`` now holds the
slew row, the own clock check's skew and the ECO row; the other rows are removed, since nothing
fails under them. ``runs/signoff.csv`` holds this run's figures.

A second run of ``signoff run signoff/rdc.toml --only slack,clocks,electrical`` with the new
pending list read slack PASS (72 of 72 items), clocks PASS (33 of 33) and electrical OPEN on
the slew row alone. Routing and DRC were not run again with the new list.

The own checks that ``make signoff`` runs after sign-off, on the final netlist: ``make
scan-shift`` passed (8 chains, 11,578 flops, 3,361 bits compared on each chain, no mismatch),
``make xprop`` passed (no unknown control output after 3,382 core cycles), and ``make
gatesim-final`` passed its 12 runs (``tap``, ``mbist`` and ``mbist`` with a macro fault among
them). ``make activity`` on the final netlist passed: every macro accessed and every clock gate
open in 36,045 of 36,045 cycles, the lanes busy 34,335 to 34,413 cycles. ``make ir-notes`` wrote
the drop maps and the hot-spot notes of this sign-off run, committed as ``b7-ir-VDD.png``,
``b7-ir-VSS.png`` and :doc:`b7-ir-notes` (generated by ``scripts/ir_notes.py``, whose command
line heads the file): VDD 1.08% and VSS 0.96% at the power-virus power, 1.35% and 1.20% at 1.25
times it, against 3%.

.. image:: b7-ir-VDD.png

.. image:: b7-ir-VSS.png

.. image:: b7-units.png

The final layout of run B-7, cells coloured by unit (``scripts/unit_map.tcl`` and
``scripts/unit_picture.py``).

Hand-off views
==============

``make views VIEWS_SOURCE=DIR VIEWS_OUT=DIR FLOW_THREADS=4`` on run B-7's final database,
netlist and GDS wrote every view of the integration notes (section Views) in 9 minutes: the LEF
abstract, Liberty and SPEF at SS, TT and FF (one OpenROAD run a corner), the netlist, the GDS and
the SDC of each mode. Each corner's report (``rdc_CORNER.txt``), ``func`` mode, without port
drivers:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
     - ``clk_core`` latency, least to most (ps)
   * - SS
     - 11.53
     - 26.65
     - 209.5 to 309.8
   * - TT
     - 272.57
     - 14.86
     - 162.1 to 250.2
   * - FF
     - 372.74
     - 8.18
     - 134.5 to 217.2

``make integration-tables VIEWS_RUN_NAME=B-7`` renewed the pin and scan chain tables of the
integration notes from the same database (132 pins, 8 chains, 11,578 flops).
