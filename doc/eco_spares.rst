===========
Spare cells
===========

A field of spare cells in the base layers lets a later fix be made by changing metal and vias only. The spare stage adds the spares to the flow's final database (``build/rdc/final.odb``) in free sites, with every existing cell locked, and the result is the spare database (``build/spares/final.odb``). Its function is that of the RTL. The stage scripts are in ``eco/spares/``. The field was built on release 1.2's database (run B-15); it has not been built on the layout of the RTL with the output banks, and release 1.3, which is the flow's final database, carries none.

Clusters
========

The spares stand in clusters of identical contents. Every cluster holds each kind that a small fix needs, so a fix can be built from the cells of the one or two clusters nearest its logic.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx1``
     - 2
     - polarity of a new term, the inverted output of a scan flop (21 inverters in ECO 1's patch)
   * - ``BUFx4f``
     - 1
     - a long new wire or a high fan-out, and hold fixes
   * - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - enables, qualifiers and reductions
   * - ``NAND3xp33``, ``NOR3xp33``
     - 2 each
     - decodes and the wide AND and OR of a compare, three inputs a level
   * - ``AND2x2``
     - 1
     - a gated term with drive, at a register input (13 in ECO 1)
   * - ``AOI21xp5``, ``OAI21xp5``
     - 1 each
     - an added term on an existing next state (AO21 and OA21 in ECO 1)
   * - ``AOI22xp5``
     - 1
     - hold and load of an enabled register, as ECO 1's register inputs
   * - ``AO22x1``
     - 2
     - a two-way select with decoded selects (100 of ECO 1's 166 cells)
   * - ``XOR2xp5``, ``XNOR2xp5``
     - 1 each
     - parity, phase and compare terms (ECO 1's row phase)
   * - ``SDFHx1``
     - 2
     - a new register, of the kind that the scan replacement uses everywhere
   * - ``TIELOx1``
     - one per spare
     - holds every input of its spare low

All are LVT (``_L``), as ECO 1's cells, so the SLVT share does not change. A cluster holds 21 spares and 21 tie cells, 11.93 um of cell width or 3.22 um2. The 54 clusters of the grid below take 174.0 um2, 1.53% of ECO 1's 11,378.3 um2 of cells.

Each spare's inputs are tied to its own tie cell and its outputs are left open. A spare used with fewer inputs than it has joins each free input to a used input of the same gate, or takes a constant high from a spare inverter on the tie net of its cluster. With every input low no spare switches, so a spare draws leakage only. Every spare and tie cell is ``dont_touch``, so no repair of a later stage sizes, buffers or removes one.

Spare flops
-----------

The clock pin of a spare flop is tied low like its other inputs, and the flop is on no clock tree and no scan chain. A flop on the tree would load one leaf of one unit's branch from the start, add its clock pin's power to the power-virus figure in every cycle, and still have to be rewired when the fix needs another unit's gated clock. The registers of a fix belong to a unit, and their clock must be that unit's gated clock, so the branch is chosen when the flop is used.

A used spare flop is disconnected from its tie and wired as follows, in metal only:

- ``CLK`` to a leaf net of its unit's clock gate, the leaf whose buffer is nearest the flop. The clock check then measures insertion and skew with the new sink, within 350 ps and 80 ps at every corner.
- ``SE`` to the nearest buffered copy of ``test_scan_en`` that drives flops of the same chain.
- Into a scan chain as one string after a register of its own unit: the string's first ``SI`` takes that register's output net, and the register's old successor takes the string's last output. The flops have an inverted output (``QN``), so a string of an even number of flops keeps the chain's polarity, and an odd string takes a spare inverter at its end.

The chain lengths, the scan shift simulation and the integration notes' chain table are renewed for each fix that uses a spare flop.

Placement
=========

The cluster centres lie on a grid of 9 columns and 6 rows over the core (204.66 x 135.0 um), a pitch of 22.74 um by 22.50 um. The farthest point of a grid cell is then 11.37 + 11.25 = 22.6 um from its nearest centre, inside the 25 um target. Inside the core a site is also near the neighbouring clusters, so the 2.4 um margin binds only at the core's edges and corners, where a cluster packed away from its grid point opens a hole first. The grid spreads the clusters by area, so each region of the floorplan gets clusters in proportion to its rows:

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters near
   * - West strip (FIFO, ingress, parser)
     - first column, three clusters beside the FIFO's halo
   * - Centre-west (lanes)
     - columns two to four
   * - Spine (banks, line macros, the channel between the pages)
     - columns five to seven, in the channel and under the banks
   * - Configuration sets
     - the centre-south clusters under page 1
   * - East (lifting engines, VST at the east edge)
     - columns eight and nine

A centre that falls inside a macro or its 2.16 um halo moves to the nearest row area outside it. Each cluster's cells are packed into the free sites nearest its centre, at most six rows above or below, so a cluster spans a few um.

Spare cells keep clear of the via stacks of the M5 straps. Every M5 strap drops vias to the M1 and M2 rails, and over the lanes, the spine channel and the VST the IR plan doubles the straps to a 2.7 um pitch, so those rail vias take M1 and M2 tracks at both row edges. A spare placed across a strap's via column would have the least pin access of any cell in its row, and its pins must stay reachable for a later metal-only connection. No spare cell overlaps the x range of an M5 strap widened by 0.054 um (one site) on each side. Sites inside the macro halos are cut from the rows, so no cluster enters a halo.

Stage
=====

``make spares`` runs the stage on the flow's final database:

1. ``eco/spares/spare_plan.py`` reads the final DEF and the cell LEF and writes the placement of every spare and tie and the fill cells that they cover.
2. ``eco/spares/spares_place.tcl`` locks every existing cell, removes only the covered fill, places the spares and ties, connects each spare's inputs to its tie's output and sets ``dont_touch``.
3. ``eco/spares/route.tcl`` routes the tie nets incrementally, with the signal nets whose M2 wires or via landings cross a spare, since the incremental router moves an old wire off a new pin only slowly (545 violations left after six iterations when those wires were kept). Clock wires and their via landings are kept out of like cells, so no clock net is routed again. Every other net keeps its wires unless the detailed router rips it up to clear a violation beside a cluster.
4. ``eco/spares/finish.tcl`` fills the gaps that the spares left, writes the final database, DEF, netlist and parasitics, and ``make spares-gds`` streams the GDS.

Targets
=======

``eco/spares/spare_coverage.py`` measures the field on the final DEF. It fails if a site of the standard-cell rows lies more than 25 um (Manhattan, from the site's centre to the cluster's centre) from every complete cluster, or if the spares and their ties exceed 2% of the cell area of the database they are added to. A cluster is complete when it holds every kind of the table above. Its self-test (``make spare-coverage-selftest``) runs it on a generated field that passes, and on copies with one kind missing from one cluster, with a cluster taken out, and with the spares over 2%, each of which must fail.

The sign-off of the spare database is ``signoff/rdc_spares.toml``, with the locked limits, the three modes, the sources and their synthesis, and a ``[frozen]`` table whose start is the flow's final database. It keeps ports, pins, pin order, outline, placement, clock tree and logic. The 108 spare flops are excepted by their names (``spare_*_SDFHx1_*``), because the logic and clock-tree items count every added register, even one whose clock pin is tied. The power and leakage that the spares add are taken from the sign-off's power report of each instance. In run B-15 the 2,268 spares and ties drew 8.63 uW at the power-virus workload at SS, all of it leakage, against 1.084 mW of leakage and 55.30 mW in all.

.. list-table:: Goals of the frozen check
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - cells added
     - at most 2,310
     - 54 clusters of 42 cells are 2,268, and one more cluster where coverage needs it (fill is not counted)
   * - cells removed, moved, resized
     - 0
     - every existing cell is locked, and fill is not counted
   * - nets rerouted
     - at most 3,300
     - 1,134 new tie nets, one per spare, 1,933 signal nets whose M2 wires or via landings cross a spare, and about 200 neighbouring nets that the router may rip up beside the clusters
