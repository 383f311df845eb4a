=======================================================
B-15: spare field and ECO 2 (pixel ceiling) in metal only
=======================================================

What ran
========

All in the working build folder, whose ECO 1 database is run B-13's fifth layout, byte for byte run B-14's (ECO 1, release 1.2).

1. ``make spares`` (commits 251510f to f5a6db5): the spare plan, placement, route and finishing stages of ``eco/spares`` on ECO 1's final database, then ``make spares-gds`` and ``make spare-coverage``. The first route was stopped as not converging (section Spare route).
2. ``make ceiling-synth``: ECO 1's and ECO 2's patched RTL synthesized with the frozen settings.
3. ``signoff run signoff/rdc_ceiling.toml --only lock,design,bench,coverage,mutants,faults`` on the patched sources.
4. ``make ceiling-layout ceiling-gds``: the edit, wiring, route, marker repair and finishing stages of ECO 2 on the spare database.
5. Partial and whole sign-off runs of both databases (section Sign-off).
6. ``scripts/gds_xor.py`` on two pairs of GDS files that differ in bytes (section GDS comparison).

Spare field
===========

The plan (``doc/eco_spares.rst``) puts 54 clusters of 21 spares, each with its own ``TIELOx1``, on a grid of 9 by 6 over the core. Eight clusters whose grid point lay in a macro or its halo moved to the nearest row area outside it: four to the west of page 0's banks, three into the channel between the pages and one south of line macro 3. The coverage check on the final DEF:

.. code-block:: text

   spare coverage: 54 of 54 clusters complete, 1550778 sites, farthest 24.87 um from a complete cluster at 206.79 2.29
   spare area: 174.0 um2 of 11378.3 um2 of cells, 1.53%
   spare coverage: pass

.. list-table:: Spares by kind (54 clusters)
   :header-rows: 1

   * - Kind
     - Per cluster
     - In all
   * - ``SDFHx1``
     - 2
     - 108
   * - ``AO22x1``, ``NAND2xp5``, ``NOR2xp33``, ``NAND3xp33``, ``NOR3xp33``, ``INVx1``
     - 2 each
     - 108 each
   * - ``BUFx4f``, ``AND2x2``, ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5``, ``XOR2xp5``, ``XNOR2xp5``
     - 1 each
     - 54 each
   * - ``TIELOx1``
     - 21
     - 1,134

The corner site at 206.79, 2.29 um is the farthest, 0.13 um inside the target, because the south-east cluster packed its cells west of its grid point, as the review's row S-3 expected. 1,736 fill cells made room and 1,271 new fill cells closed the gaps.

Spare route
===========

The first route kept every old wire and routed only the 1,134 tie nets. The detailed router went from 751 markers to 563, stopped once with DRT-1231 on a lane flop's scan enable (whose net the script then freed), and after six passes of its second start still held 545 markers, nearly all M2 shorts between an old signal wire and a spare's pin or tie net:

.. code-block:: text

   violation type: Short
   	srcs: net:_002462_ net:spare_38_SDFHx1_0_low
   	bbox = (57.6310, 105.4080) - (57.7840, 105.4260) on Layer M2

The cause is that about 40% of the spares sit under a routed M2 wire or a via landing, which the incremental router moves off a new pin only slowly. The plan now lists the 1,933 signal nets whose M2 wires or via landings cross a spare, and the place stage removes their wires so that they are routed with the ties. Clock wires and their landings are kept out of like cells, so no clock net is among them. The second route went from 5,239 markers after its first pass to 401, 185, 4, 1 and 0, in 1,372 s on 12 threads.

.. list-table:: Spare database against ECO 1
   :header-rows: 1

   * - Figure
     - ECO 1 (B-14)
     - Spare database
   * - Cells added, removed, moved, resized (``frozen``)
     - -
     - 2,268, 0, 0, 0
   * - Nets rerouted
     - -
     - 2,998 (goal at most 3,300)
   * - Setup WNS, SS and FF (stage report)
     - +29.4 ps, +323.3 ps
     - +30.0 ps, +323.4 ps
   * - Hold WNS, SS and FF (stage report)
     - +8.4 ps, +6.6 ps
     - +8.4 ps, +6.6 ps

GDS comparison
==============

Run B-14 left the byte differences of its GDS files unanalysed. ``scripts/gds_xor.py`` (``make gds-xor``) reads two GDS files with KLayout's Python module, takes the XOR of every layer over the whole hierarchy and, where no layer differs, lists the records whose bytes differ.

.. list-table::
   :header-rows: 1

   * - Files
     - Layers with a difference
     - Records with other bytes
   * - ``rdc/final.gds`` of run B-14's clean checkout and of the working build (release 1.1's database)
     - 0 of 43
     - BGNLIB 1, BGNSTR 139
   * - ``eco/bayer_phase/final.gds`` of run B-14's clean checkout and of the working build (B-13's fifth layout)
     - 0 of 43
     - BGNLIB 1, BGNSTR 139

BGNLIB and BGNSTR carry the library's and each structure's dates of modification and access, so the two pairs differ only in the date they were written. Both files of a pair hold 142 cells of the same names. The script was seen to fail on the frozen GDS against ECO 1's, whose metal and via layers differ (775 shapes on layer 10/0, 11,512 on 20/0 and more).

ECO 2
=====

The patched sources (``make ceiling-sources``) passed the function checks of ``signoff/rdc_ceiling.toml`` before any layout: ``PASS bench 17 of 17``, ``PASS coverage 3 of 3``, ``PASS mutants 2 of 2`` (the survivor is ECO 1's, a lane's clock gate held open, which no output shows) and ``PASS faults 4 of 4`` (ceiling ignored, not copied, taken from the arriving beat's set, 65,533 instead of 65,534). The power-virus workload keeps its counts: ``make activity`` on the patched RTL gave the same log as on ECO 1's (1,137 cycles a stripe, 38,836 core cycles). Synthesis of the patched RTL kept ``u_config.ceilings[0]`` and ``[1]`` as registers.

``eco/pixel_ceiling/ceiling_edit.py`` found the phase registers' next-state gates, the inverter and buffer on each of the 32 ``pix_data`` ports, ``out_tag``'s inverter and the chain successor of the last phase register, and wrote the edit. The first edit took each gate from the cluster nearest the half's registers, in the order of the logic, so the last three levels of ``pix_data[16]`` came from three clusters 23 um apart. Its route left 20 markers after 20 passes (a short of the last phase register's output on M4 against a VSS stripe among them); one round of ``eco/spares/repair.tcl`` on the 17 nets under them reached 0. That layout missed setup by 63.0 ps at SS:

.. code-block:: text

   spare_15_SDFHx1_1/QN (SDFHx1_ASAP7_75t_L)       17.84 fF  227.29 ps slew  441.37
   spare_26_AO22x1_0/Y (AO22x1_ASAP7_75t_L)                                 535.02
   spare_35_NOR2xp33_1/Y (NOR2xp33_ASAP7_75t_L)     9.23 fF  252.16 ps slew  673.24
   spare_25_NAND3xp33_1/Y (NAND3xp33_ASAP7_75t_L)   7.56 fF  199.29 ps slew  819.71
   pix_data[16] (out)                                                        919.08
                                                              -63.04   slack (VIOLATED)

The second edit (commit 35faecf) takes the AND2, NAND3, NOR3 and NOR2 of each half's last levels from the one cluster nearest the half's port buffer, the ceiling select from the cluster between the two, and puts a spare ``BUFx4f`` beside each ceiling register on its way to the select. Its route went 327, 13, then DRT-1231 on a lane flop's scan input and a second start at 340, 26, 16 and 13 to the end of 20 passes. The repair round on the 12 nets under those markers went 94, 4 and 0. The ports' worst paths at SS are now:

.. code-block:: text

   Startpoint: spare_15_SDFHx1_1   Endpoint: pix_data[0]    179.15   slack (MET)
   Startpoint: u_vst.pix_data[20]  Endpoint: pix_data[16]   117.75   slack (MET)

.. list-table:: ECO 2 (second edit) on the spare database
   :header-rows: 1

   * - Figure
     - Spare database
     - ECO 2
   * - Spares used
     - -
     - 29: 2 ``SDFHx1``, 2 ``BUFx4f``, 2 ``AOI22xp5``, 3 ``AO22x1``, 6 ``NOR3xp33``, 6 ``NAND3xp33``, 4 ``NOR2xp33``, 2 ``NAND2xp5``, 2 ``AND2x2``, from clusters 14, 15, 17, 25, 26 and 35
   * - Nets changed by the edit (wiring stage), new nets
     - -
     - 73, 29, and the 29 tie nets of the used spares removed
   * - Chain 4
     - 1,634 flops
     - 1,636 flops, the two ceiling registers after ``u_config.phases[1][1]``
   * - Setup WNS, SS and FF (stage report)
     - +30.0 ps, +323.4 ps
     - +30.1 ps, +323.4 ps
   * - Hold WNS, SS and FF (stage report)
     - +8.4 ps, +6.6 ps
     - +8.5 ps, +6.6 ps
   * - Stage times on 12 threads
     - place 29 s, route 1,372 s, finish 104 s
     - wiring 28 s, route 1,222 s, repair 2,306 s, finish 116 s

With the used spares counted as logic, ``spare_coverage.py --used`` on ECO 2's DEF finds 48 of 54 clusters complete, and 70,537 of 1,550,778 sites (4.5%) more than 25 um from a complete cluster, the farthest 55.73 um at the east edge (206.79, 58.18). The VST's east edge is the region that a further fix would find short of spares, as the review's row S-4 expected.

Sign-off
========

Both databases were signed off side by side, ``make signoff-spares`` and ``make signoff-ceiling`` with ``FLOW_THREADS=4 JOBS=6 SIGNOFF_ARGS=--record``, on commit 35faecf's layouts. A first ``make signoff-spares`` beside ECO 2's route was stopped by a memory guard when the machine had 2 GB left.

.. code-block:: text

   SIGNOFF PASS rdc_spares: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF FAIL rdc_ceiling (not signed off): 28 passed; failed: electrical, goals; not applicable: antenna, rebuilt, levels, record
           fail slew/func/SS: 6 pins over; worst spare_15_AO22x1_1/A1 0.4527 ns (at most 0.32), spare_15_AO22x1_0/A1 0.4527 ns (at most 0.32)
           fail cells_removed: 29 (at most 0)

The slew miss is on the data pins of the ceiling registers' selects, which the edit tied to ``u_parser.config_data[3]``'s own output at the parser, across the block. The edit of commit d5f7fca takes the copy nearest the ceiling registers from that output's buffer tree, as ECO 1's patch tool did. The removed cells are the 29 tie cells of the used spares: the wiring stage removed their nets, so each was left without a connection, and commit 4ba905c keeps each tie on its net without wires. Neither fix has been laid out yet; both stand in ``signoff/pending``. The ``rdc_ceiling`` rows that ``--record`` wrote were left out of ``runs/signoff.csv``, and the ``rdc_spares`` rows were kept.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ECO 1 (B-14)
     - Spare database
     - ECO 2 (second edit)
   * - ``frozen``
     - 7 of 7
     - 8 of 8: ports, pins, pin order, outline, placement, clock tree and logic kept, the 108 spare flops excepted
     - 10 of 10: ports, pins, pin order, outline, base layers, clock tree (2 ceiling registers excepted), M8, V8 and M9
   * - Cells added, removed, moved, resized; nets rerouted
     - 166, 7, 0, 0; 381
     - 2,268, 0, 0, 0; 2,998
     - 0, 29, 0, 0; 110
   * - ``equiv``, ``rtl``, ``gatesim``
     - pass
     - 6 of 6, 6 of 6, 24 of 24
     - 6 of 6, 6 of 6, 24 of 24
   * - Mutants, faults
     - 29 of 30, 20 of 20; 6 of 6
     - 29 of 30, 20 of 20; 6 of 6 (ECO 1's)
     - 29 of 30, 20 of 20; 4 of 4
   * - Setup, hold WNS (sign-off)
     - +29.4 ps, +6.6 ps
     - +30.0 ps, +6.6 ps
     - +30.1 ps, +6.6 ps
   * - Clock skew, port skew, clock slew (sign-off)
     - port skew 20.2 ps, clock slew 51.1 ps
     - 67.4 ps, 20.2 ps, 51.1 ps
     - 67.4 ps, 20.3 ps, 51.1 ps
   * - Power at the power-virus workload, SS
     - 55.29 mW (cells 30.29 mW, leakage 1.075 mW)
     - 55.30 mW (cells 30.30 mW, leakage 1.084 mW); the 2,268 spares and ties 8.63 uW, all leakage
     - 55.32 mW; the spares 12.35 uW, of which the 29 used draw 3.76 uW of internal and switching power
   * - Static IR drop at the power-virus power (sign-off bar 2.4%)
     - VDD 1.09%, VSS 1.02%
     - VDD 1.09%, VSS 1.02%
     - VDD 1.09%, VSS 1.02%
   * - Cells placed, cell area (sign-off)
     - 79,896 cells, 11,378 um2
     - 82,164 cells, 11,552 um2
     - 82,164 cells, 11,552 um2
   * - Own clock check: insertion and skew at SS, FF
     - 280.5 ps, 67.3 ps; 190.0 ps, 52.0 ps
     - 280.6 ps, 67.4 ps; 190.0 ps, 52.0 ps
     - 280.6 ps, 67.4 ps; 190.0 ps, 52.0 ps
   * - SLVT share
     - 0.67% of 79,896 cells
     - 0.65% of 82,164 cells
     - 0.65% of 82,164 cells

Own checks
==========

``make signoff-spares`` ran the project's own checks on the spare database after its sign-off run, and all passed (exit status 0):

- spare coverage as above, clock check (280.6 ps insertion and 67.4 ps skew at SS, 190.0 ps and 52.0 ps at FF), SLVT share 0.65% of 82,164 cells,
- scan shift through 8 chains of 11,582 flops with no mismatch (the spare flops are on no chain), the four-state check after 3,382 core cycles,
- 12 gate-level runs of ``tap`` and ``mbist``, and the activity count (lanes busy 34,335 to 34,413 of 36,045 cycles, every macro in every cycle),
- IR notes: VDD 1.36% and VSS 1.27% at 1.25 times the power-virus power (69.1 mW), the worst pins those of ECO 1.

``make signoff-ceiling`` passed its clock check (the same figures), SLVT share (0.65%), scan shift through 8 chains of 11,584 flops (chain 4: 1,636) with no mismatch and the four-state check, and was then stopped by a memory guard. A rebuild of ECO 2's layout with commits d5f7fca and 4ba905c had been started beside it and both gate-level builds, and the kernel killed that rebuild's route (exit status 137). The rest of the own checks were then run by hand on a copy of the signed-off layout's netlist (``GATESIM_NETLIST`` and ``ACTIVITY_NETLIST`` outside the build folder, so that make would not rebuild the layout) and all passed:

- 12 gate-level runs of ``tap`` and ``mbist`` (``gatesim-final PASS: 12 runs``), and the activity count (lanes busy 34,335 to 34,413 of 36,045 cycles),
- IR notes: VDD 1.36% and VSS 1.27% at 1.25 times the power-virus power.

Open
====

- ECO 2's layout with commits d5f7fca and 4ba905c is not built, so ``rdc_ceiling`` is not signed off, and both misses stand in ``signoff/pending``. The rebuild's wiring stage reported 102 changed nets (73, and the 29 tie nets that now keep their tie cell).
- Release 1.3 has not been made: no clean-checkout ``make signoff`` of the four databases, no ``--release`` run and no views of ECO 2.
- Once ECO 2 has used its spares, the east edge of the VST is short of complete clusters (section ECO 2).
