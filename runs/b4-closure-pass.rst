======================================
B-4: closure pass on the frozen netlist
======================================

``make groute FLOW_THREADS=8``, ``make route`` at 8 threads, then ``make signoff`` with ``ECO=off``, at commit e138b84. Synthesis is unchanged from run B-3 (the same frozen RTL and settings, the synthesis rerun when the flow SDC changed). The floorplan leaves two M4 tracks between stacked banks, global placement uses the lane regions, the stitch keeps each clock gate's flops together, the flow times the memory BIST paths after the tree, the tree balances the macro roots, the FIFO write clock and the port registers, and repair margins follow the correlation below.

Causes found on run B-3
=======================

Run B-3's databases and sign-off reports were read again before this run. Five causes were found, and each fix went into this run.

Patches dropped by extraction
-----------------------------

The ECO stage extracted the routed database in its own session and then wrote it on as ``7_eco.odb``, also with ``ECO=off``. ``extract_parasitics`` rewrites every wire of the database it runs on and drops the router's patches: ``6_route.odb`` held 140,386 of them on 56,831 nets (M2 100,926, M3 29,988, M4 7,752), and ``7_eco.odb`` and ``final.odb`` held none. Nearly every routing and deck marker of B-3 lies within 30 nm of a dropped patch, against 1 to 4% of the same markers moved by 0.5 um. For example, the V1.M2.EN.2 marker at (67.68, 109.19) um is the via stack of net ``_029029_``, whose routed DEF has ``NEW M2 ( 67689 109197 ) RECT ( -23 -9 0 9 )`` there, and B-3's final DEF only the vias.

.. list-table::
   :header-rows: 1

   * - Class
     - Run B-3
     - Within 30 nm of a dropped patch
     - Final rebuilt from ``6_route.odb`` with the same fill
   * - Min Area, M2 to M6 (sign-off router check)
     - 26,918
     - 26,845
     - 0
   * - Corner Spacing, M2 to M6 (sign-off router check)
     - 6,589
     - 6,589
     - 0
   * - End-of-line and Metal Spacing (sign-off router check)
     - 24
     - 18
     - 7, the router's own
   * - V1.M2.EN.2, M3.S.6, M2.S.6, V1.S.3, M4.S.2 (deck)
     - 16,974, 1,125, 158, 8, 2
     - 16,940, 1,125, 158, 8, 2
     - 0 in the 27 windows run

The rebuilt final was checked with ``signoff run`` on a copy of the configuration pointing at it, ``--only routing,drc``. The drc run was stopped after 27 of 59 windows to free the machine. Min Area was undercounted in B-3, since the router check stops at 10,000 markers of a rule in one strip. The picture shows B-3's markers:

.. image:: b3-markers.png

The two leads that the reports suggested were checked and are not the cause. Decap and filler cells have M1 shapes only, no judged class is on M1, and no marker names a fill cell; the router check finds no marker on a sample box of the routed database with the same fill added after routing. The doubled M5 and M6 straps do not gather markers: 29.4% of the V1.M2.EN.2 markers lie within 0.3 um of an M5 strap, against 31.8% of the same markers shifted. Decaps therefore stay in the finishing stage.

The ECO stage now extracts in a child run on the written database and reads the SPEF into both corners, and ``ECO=off`` writes the routed database unchanged. The same cause made the ECO router of B-3 start from 960,738 violations. With the new stage, on B-3's routed database, the repair took setup from -21.7 ps to +5.4 ps and slew misses from 188 to 14 (estimate), 1,106 hold buffers went in, wires were removed from 1,058 nets, and the router's first pass ended with 3,660 violations (Short 1,672, eolKeepOut 819, Metal Spacing 452) after 59 minutes on 4 threads at 27.6 GB. It was stopped in its second pass at 2,813. A pass takes as long as a pass of the full route, because the router visits every tile in incremental mode too, so an ECO round costs about two hours and does not fit beside a full route. ``make signoff`` therefore still runs with ``ECO=off``.

Short end segments in the GDS
-----------------------------

Six M2 wires of B-3's database were missing from its GDS. Each of the six nets ends in a 3 nm M2 segment with no extension (net ``_005480_``: ``VIA23 ( 80940 * ) ( 80937 * 0 )``). KLayout's DEF reader joins a wire whose end segment is shorter than half its width into one path, which keeps only the outer extensions, so each wire lost a 6 x 18 nm piece. No reader option changes this. ``scripts/stream_gds.py`` writes every routed segment as a DEF statement of its own before ORFS's merge, and a joining warning in the stream log fails the rule. On B-3's DEF, sign-off's ``gds/wires`` then passed in lvs and drc.

Clock check without wires
-------------------------

``scripts/clock_check.tcl`` extracted a routed database but never read the parasitics into the corners, so it timed the tree without wire delay. On B-3's final database it gave 256.5 ps of insertion at SS, against 340.9 ps once the extraction is read back, which equals sign-off's figure at ``u_core_reset_sync``. The check now reads its extraction into both corners. B-3's tree therefore had 85.4 ps of skew at SS and 80.6 ps at FF, both over 80 ps. The "100 ps between the global-route estimate and extraction" was this fault, not the estimate.

Estimates against extraction
----------------------------

On B-3's global-route database against its own extraction (1,160 clock pins and 463 data pins), the global-route estimate read clock arrivals 15.7 ps late at SS (10.6 ps at FF), setup within 2 ps (median of 47 near-critical endpoints, 50 ps at the 95th percentile) and hold within 3 ps (6 ps at worst). The placement estimate read setup 31 ps better than extraction (median, 75 ps at the 95th percentile) and hold within 5.5 ps. The repair margins follow: setup 30 ps and hold 10 ps at the tree, setup 15 ps and hold 5 ps at global route.

Lanes split in two
------------------

.. image:: b3-units.png

Each of B-3's lanes was placed in two pieces (above, cells coloured by unit), lane 1's registers over 150 x 124 um. ``flow/regions.tcl`` now gives each lane a guide region for global placement only, sized at the block's cell density (46.8%), three lanes stacked west of page 0 and lane 3 under the channel's south end. The global placer counts every blockage in the core against each region, so the macro halos are lifted during global placement and put back after it. On B-3's netlist the lanes' registers shrank to about 58 x 45 um (mean distance to their centroid from 31.8 to 69.9 um down to 19.2 to 19.9 um), and the ``decode_step`` to ``window`` paths of the four lanes gained between 100 and 345 ps at placement. Wire length rose 16%. The worst path before repair was then lane 3's stall loop through the shared bank arbitration (-468.7 ps), which repair at placement closed.

Scan hops and the BIST paths
----------------------------

1,519 of 11,570 scan links crossed from one clock-gate subtree to another in B-3; the lane hold misses at FF were such hops. The stitch now keeps each gate's flops together, which leaves 10 such links. ``constraints/flow.sdc`` held ``test_mbist`` at 0, so no stage of the flow timed the memory BIST paths or the FIFO's write clock through the clock mux, and the clock mux was never found by name in ``flow/cts.tcl`` (``*u_clock_mux*`` matched nothing), so the tree builder had put 17 delay buffers on it. The flow SDC now releases ``test_mbist`` once the tree stands, and the mux's core input is fed at the tap that brings the write clock to the BIST registers' mean arrival. The same constant had hidden the BIST address decoder from repair: the slew misses of B-3 (worst 763.5 ps) and both capacitance misses sit on nets driven by ``_078360_`` and ``_076096_``, NAND2x1 gates of the BIST address decode, which the flow saw as constant.

.. image:: b4-units.png

The final layout of run B-4, cells coloured by unit (``scripts/unit_map.tcl`` and ``scripts/unit_picture.py``): the three lanes stacked west of page 0 and lane 3 under the channel, the lifting engines east of the spine and the VST at the south-east corner.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS SS
     - Hold WNS SS / FF
     - Other
   * - placement
     - 10 min (global placement, stitch, placement)
     - +13.2 ps (ideal clocks)
     - not repaired
     - 14,919 um2, 54%, 76,449 cells, 276 SLVT
   * - clock tree and repair
     - 960 s
     - -72.0 ps before repair (TNS -25.3 ns), -2.0 ps after (TNS -2.8 ps)
     - +28.9 / +10.0 ps
     - one trunk buffer swapped back from SLVT to LVT
   * - global route and repair
     - 705 s
     - -55.7 ps before repair, +13.2 ps after
     - +25.8 / +4.5 ps (973 hold buffers)
     - no overflow, M2 55.0%, M3 46.8% of capacity
   * - detailed route
     - 6,774 s
     - -1.2 ps (TNS -2.4 ps)
     - +13.8 / -4.5 ps
     - 1 violation left, 30.5 GB peak
   * - ECO (``ECO=off``), fill, final views, GDS
     - 214 s, 402 s, 1 min
     - -1.2 ps
     - +13.8 / -4.5 ps
     - 15,402 um2, 56%

Slack after detailed routing is the flow's own, on the kit's extraction rules read into both corners.

Detailed routing
================

.. code-block:: text

   pass         0       1      2      3    4    5    6
   violations   23,020  3,244  2,208  81   6    6    1

The one violation left is ``Metal Spacing net:VDD net:lane_gen[2].u_lane.gated_clk`` on M2 at (44.93, 24.58) um. The six bank ``rd_out[0]`` violations of run B-3 are gone with the gap between stacked banks.

Clock tree
==========

``scripts/clock_check.tcl`` on each database:

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - Insertion SS / FF
     - Skew SS / FF
   * - B-3 final, extracted and read back
     - 340.9 / 250.0 ps
     - 85.4 / 80.6 ps
   * - B-4 tree, placement estimate
     - 318.6 / 215.1 ps
     - 62.1 / 54.9 ps
   * - B-4 global route, route estimate
     - 364.6 / 254.6 ps
     - 98.8 / 87.1 ps
   * - B-4 final, extracted and read back
     - 353.5 / 248.8 ps
     - 105.5 / 93.7 ps

Balancing the macro roots at the tree brought the macros from 218 to 257 ps up to 257 to 302 ps at SS (placement estimate), and the skew at the tree from 97.8 ps to 62.1 ps. On the routed tree the extremes are the FIFO's read clock (248.0 ps, its root's best tap was 24 ps short of the registers' mean) and the lifting engines' gated branches (u_lift_l3 up to 353.5 ps, u_lift_l2 up to 330.8 ps, u_lift_l1 up to 339.9 ps), and the line macros at the end of the 270 um spine-root net. The placement estimate, on which the tree is balanced, reads the long nets east of page 1 47 to 51 ps early (line macros) and the lifting gates' inputs 24 to 37 ps early, so the balance made at the tree does not hold once the tree is routed.

A study on copies of this run's databases tried per-group macro roots, a global route inside the tree stage and rebalancing of every gate to the mean. Its first trial reached 87.9 / 72.4 ps of skew at global route, but the estimate of the rewired nets inside the stage did not predict the global-route stage (40 to 100 ps optimistic on the long east nets), and later trials came out worse (up to 183.4 ps). The change was not taken. Per-group macro roots, feeding the lifting gates from a tap beside them, and a full global route before each measurement are the next steps.

Power-virus workload and mutants
================================

``make activity`` wraps the bench's workload run and counts at the macro pins, the ten clock-gate outputs and the lane busy flags over the output window, from the first to the last pixel beat (36,045 cycles). On the RTL and on run B-3's final netlist the counts are the same:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Definition
   * - Each of the 12 macros, cycles with an access
     - 36,045 of 36,045
     - every cycle
   * - Each of the 10 clock gates, cycles open
     - 36,045 of 36,045
     - every cycle
   * - Lanes 0 to 3, busy cycles
     - 34,370, 34,355, 34,335, 34,413
     - at least 85% (30,638)

With the power-virus setting cleared in the stream the run fails, as it should (``22 counts under the definition, first macro u_bandbuf.page0_bank0 accessed in 3933 of 36031 cycles``). With the setting cleared every gate must close after the last beat (``make activity-idle``), and that run fails on a copy of the RTL with the lane gates held open (``4 gates open after the last beat``).

``signoff run signoff/rdc.toml --only mutants --out build/bench2/mutants`` then caught 29 of 30 general and 19 of 20 control mutants. The ingress settle-count mutant (108) is now caught by the bench's core reset run, which checks that ``s_axis_tready`` stays low through the flush handshake. Two survive sign-off's bench:

- Lane 2's clock-gate enable (16) changes no port value, only power. ``make activity-idle`` on the mutants check's own netlist with ``+signoff_mutant=16`` fails (``gate lane_gen[2].u_lane open in 1000 of 1000 cycles after the last beat``) and passes without it, so the project's own test catches it outside sign-off.
- A parser configuration-word bit (97) is not seen at the ports: the index is cleared by every configuration header and read only with ``config_write``. No test catches it, and no proof was attempted.

Final netlist
=============

On run B-3's final netlist, ``make gatesim-final`` ran the bench's ``tap``, ``mbist`` and ``mbist`` with ``page1_bank2`` faulted, each from three random starts and from all ones: 12 of 12 pass, BIST done after 8 polls with fail bits ``000``, and ``040`` with the fault. ``make scan-shift`` passed through all 8 chains (1,629 or 1,630 flops on each of chains 0 to 6, 172 on chain 7 on ``clk_fabric``), and ``make xprop`` found no unknown control output after 3,382 core cycles.

Sign-off
========

``signoff run signoff/rdc.toml -j 14 --record`` on the final database, GDS and netlist took 24 minutes. The pending list of the run still held the rows of run B-3, so the rows for routing, drc, capacitance and port skew had nothing under them, and the verdict line reads:

.. code-block:: text

   SIGNOFF FAIL rdc (not signed off): 21 passed; failed: grid, routing, ir, drc, clocks, electrical; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run B-3
     - Run B-4
   * - routing (sign-off router check)
     - 33,531 markers
     - 0 violations, 0 opens, 0 shorts (the row of run B-3 had nothing under it)
   * - drc (deck, 258 rules)
     - 18,267 markers in 5 classes, 6 wires missing from the GDS
     - no marker beyond a stock block's classes, 0 wires missing
   * - lvs
     - 6 wires missing
     - pass, 7 of 7
   * - setup, SS, ``func`` and ``mbist``
     - -21.7 ps, 31 endpoints
     - -1.2 ps, 2 endpoints
   * - hold, FF, every mode
     - -30.5 ps (``func``, ``shift``), -202.7 ps at SS in ``mbist``
     - -4.5 ps, 6 endpoints, every mode
   * - slew, SS
     - 188 pins, worst 763.5 ps
     - 141 pins, worst 405.2 ps
   * - capacitance
     - 2 pins in ``mbist``
     - none
   * - port-register skew
     - 50.2 ps against 50 ps
     - pass
   * - clock slew, TT
     - pass
     - 81.7 ps against 60 ps on 5 pins of ``u_lift_l1``
   * - grid
     - pass
     - 6 supply pins on no net
   * - ir
     - VDD 1.13%, VSS 0.94%
     - not measured, same cause
   * - power, power-virus workload
     - 55.1 mW
     - 55.0 mW

The grid and IR misses come from the three balancing buffers that the tree stage places by hand (``clkbuf_fifo_write``, ``clkbuf_macro_spine_feed``, ``clkbuf_macro_fifo_feed``). They were marked dont_touch with the rest of the tree, and ``global_connect`` skips dont_touch instances (``[WARNING ODB-0383] ... is marked do not touch and will be skipped in global connections``), so their VDD and VSS pins stayed on no net. The tree stage now ties supply pins before marking its cells, and the finishing stage releases dont_touch around ``global_connect`` and stops on any supply pin on no net; on this run's final database that stop fires with the six pins. Neither fix has been run through the flow and sign-off yet, so grid and IR stay open.

Worst path of each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Worst paths
   * - func, SS
     - -1.2
     - +21.3
     - setup ``lane_gen[0].u_lane.out_valid`` to ``lane_gen[2].u_lane.u_dequant.data[22]``, hold ``u_config.offsets[0][46]`` to ``u_config.offsets[0][43]/SI``
   * - func, TT
     - +250.8
     - +6.6
     - setup ``lane_gen[3].u_lane.busy`` to ``u_dequant.stage_high[2][5]``
   * - func, FF
     - +357.8
     - -4.5
     - hold ``u_bandbuf.level3_words[1][1]`` to ``u_lift_l3.read_valid``
   * - shift, SS
     - +555.5
     - +12.7
     - hold ``test_si[4]`` to ``lane_gen[3].u_lane.ring_magnitude[1][78]/SI``
   * - shift, TT
     - +688.7
     - +6.6
     -
   * - shift, FF
     - +762.6
     - -4.5
     - hold as in ``func``
   * - mbist, SS
     - -1.2
     - +21.3
     - as in ``func``
   * - mbist, TT
     - +250.8
     - +6.6
     - as in ``func``
   * - mbist, FF
     - +357.8
     - -4.5
     - as in ``func``

Own checks on the final netlist: ``make scan-shift`` passed through all 8 chains (11,578 flops) and ``make xprop`` passed. The gate-level ``tap`` and ``mbist`` runs and the activity count were not run on this netlist: their make targets take the netlist as a flow target, and with the tree stage's script changed after the run they began to rebuild the tree and were stopped. The IR maps and notes were not made, since IR was not measured.

The ECO stage ran with ``ECO=off``. The remaining setup (-1.2 ps), hold (-4.5 ps at FF) and slew misses are what its repair round would clean up, once a pass of its route fits the flow.
