====
Runs
====

Each run that decided something has a record in this folder. Figures come from the tools' own reports, and every figure elsewhere in the project names the run that made it.

Implementation runs
===================

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk_core (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - P-1
     - detailed placement, ideal clocks
     - +2.0
     - 0
     - not repaired
     - not routed
     - not routed
     - 14,799 (54%)
   * - B-1
     - global route, then detailed routing stopped
     - +3.4 (global route, SS)
     - 0
     - -24.4 SS, -54.0 FF, not repaired
     - 0
     - not reached
     - not measured
   * - B-2
     - detailed routing, stopped in pass 3
     - not measured
     - not measured
     - not measured
     - 0
     - 3,060 after pass 2
     - not measured
   * - B-3
     - GDS and full sign-off
     - -21.7 (SS, sign-off)
     - -0.181
     - -30.5 FF, -202.7 SS in ``mbist``
     - 0
     - 7 (router), 33,531 (sign-off routing check)
     - 15,412 (56%)
   * - B-4
     - GDS and full sign-off
     - -1.2 (SS, sign-off)
     - -0.002
     - -4.5 FF, every mode
     - 0
     - 1 (router), 0 (sign-off routing check)
     - 15,402 (56%)
   * - B-5
     - GDS and full sign-off
     - -1.6 (SS, sign-off)
     - not recorded
     - -8.5 FF, every mode
     - 0
     - 1 (router), 1 (sign-off routing check)
     - not recorded
   * - B-6
     - global route; detailed routing stopped in pass 2
     - +15.7 (SS, global-route estimate)
     - 0.0
     - +11.9 FF (global-route estimate)
     - 0
     - not routed
     - not recorded
   * - B-7
     - GDS and full sign-off
     - +11.5 (SS, sign-off)
     - 0.0
     - +5.1 (sign-off)
     - 0
     - 0 (router), 0 (sign-off routing check)
     - 15,401 (56%)
   * - B-8
     - GDS and full sign-off
     - +13.5 (SS, sign-off)
     - 0.0
     - +5.8 (sign-off)
     - 0
     - 1 (router), 0 (sign-off routing check)
     - 15,435 (56%)
   * - B-9
     - GDS and full sign-off from a clean checkout, release run
     - +29.6 (SS, sign-off)
     - 0.0
     - +6.6 (sign-off)
     - 0
     - 1 (router), 0 (sign-off routing check)
     - 15,435 (56%)
   * - B-10
     - GDS and full sign-off from a clean checkout, ECO stage in the default path
     - +29.6 (SS, sign-off)
     - 0.0
     - +6.6 (sign-off)
     - 0
     - 0 (ECO router), 0 (sign-off routing check)
     - 15,435 (56%)
   * - B-11
     - GDS and full sign-off from a clean checkout on a new machine, release run, views (release 1.1)
     - +29.6 (SS, sign-off)
     - 0.0
     - +6.6 (sign-off)
     - 0
     - 0 (ECO router), 0 (sign-off routing check)
     - 15,435 (56%)
   * - B-12
     - release 1.1's database again from a clean checkout, byte for byte; ECO 1 laid on it four times, sign-off of the fourth fails (not released)
     - -84.1 (SS, sign-off, ECO 1)
     - -0.89 (finishing stage)
     - +7.2 (sign-off, ECO 1)
     - 0
     - 0 (ECO router), 0 (sign-off routing check)
     - 11,389 (sign-off cell area, release 1.1: 11,359)
   * - B-13
     - release 1.1's database from a clean checkout a third time, byte for byte, signed off with the own checks; ECO 1's netlist patch corrected and laid a fifth time
     - +29.6 (SS, sign-off, frozen design)
     - 0.0
     - +6.6 (sign-off, frozen design)
     - 0
     - 0 (ECO router), 0 (sign-off routing check)
     - 11,359 (sign-off cell area, frozen design)
   * - B-14
     - ``make signoff`` from a clean checkout: release 1.1's database a fourth time, byte for byte, and ECO 1 on it, byte for byte run B-13's fifth layout; both signed off with the own checks, both release runs pass; release 1.2
     - +29.4 (SS, sign-off, ECO database)
     - 0.0
     - +6.6 (sign-off, ECO database)
     - 0
     - 0 (sign-off routing check)
     - 11,378 (sign-off cell area, ECO database)
   * - B-15
     - spare field on ECO 1's database (54 clusters, 2,268 cells), routed clean at the second attempt and signed off; ECO 2 (pixel ceiling) in metal only on it, routed clean after one marker repair, sign-off missed slew on two select inputs and the removed-cell goal (fixes committed, layout not rebuilt)
     - +30.0 (SS, sign-off, spare database); +30.1 (ECO 2)
     - 0.0
     - +6.6 (sign-off, both)
     - 0
     - 0 (sign-off routing check, both)
     - 11,552 (sign-off cell area, both)
   * - B-16
     - the RTL with the output banks laid out anew on the frozen outline, to GDS and full sign-off of the flow's database (the tree stage stopped twice and was fixed); SIGNOFF FAIL on one setup endpoint and clock slew at seven parser pins; spare field not placed
     - -2.1 (SS, sign-off)
     - -0.002
     - +5.4 (FF, sign-off)
     - 0
     - 0 (router and sign-off routing check)
     - 12,017 (sign-off cell area)
   * - B-17
     - ECO stage again on B-16's routed database with clock tree corrections (six registers moved, six gates fed higher up with pad buffers, four macro pads, one buffer for six TAP registers) and a second repair round (118 and 106 hold buffers); finishing stage; SIGNOFF PASS, release 1.3
     - +5.5 (SS, sign-off)
     - 0
     - +5.1 (FF, sign-off)
     - 0
     - 0 (router and sign-off routing check)
     - 12,037 (sign-off cell area)

Records: :doc:`p1-first-placement`, :doc:`b1-first-clock-tree-and-route`, :doc:`b2-first-detailed-route`, :doc:`b3-first-full-pass`, :doc:`b4-closure-pass`, :doc:`b5-macro-leaf-balance`, :doc:`b6-spine-crossing`, :doc:`b7-register-trim`, :doc:`b8-far-gates`, :doc:`b9-release`, :doc:`b10-eco`, :doc:`b11-release`, :doc:`b12-eco1`, :doc:`b13-eco1-patch`, :doc:`b14-eco1-release`, :doc:`b15-spares-eco2`, :doc:`b16-release`, :doc:`b17-clock-eco`.

``signoff.csv`` holds the main figures of run B-17's sign-off run of ``rdc`` (release 1.3), written by ``signoff run signoff/rdc.toml --record``, those of ``rdc_bayer`` from run B-14, written by ``signoff run signoff/rdc_bayer.toml --record``, and those of ``rdc_spares`` from run B-15.

Verification runs
=================

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
     - Record
   * - F-1
     - ``signoff run signoff/rdc.toml --only lock,design,bench``
     - 12 of 12 bench runs pass, ``bench_stripe_cycles`` 1,024
     - :doc:`f1-first-bench`
   * - F-2
     - ``signoff run signoff/rdc.toml --only design,bench,coverage,mutants``
     - coverage passes, mutants 29 of 30 and 19 of 20 caught
     - :doc:`f2-mutants`
   * - F-3
     - bench run ``test=workload`` with ``LANES`` 4 and 6 (own Verilator build)
     - ``stripe_cycles`` 1,137 at 4 lanes, 1,024 at 6
     - :doc:`f3-lane-count`
   * - F-4
     - ``signoff run signoff/rdc.toml --early build/rdc/synth.v``
     - sdc failed on the ``test_tck`` driver, fixed
     - :doc:`f4-first-early`
   * - F-5
     - ``python3 scripts/unit_cells.py``, then ``signoff run signoff/rdc.toml --only lock,design,bench`` with ``LANES`` 4
     - 60,939 cells at 4 lanes, 12 of 12 bench runs pass, ``bench_stripe_cycles`` 1,137
     - :doc:`f5-four-lanes`
   * - F-6
     - ``make activity``, ``make activity-idle`` and their self-tests; ``signoff run signoff/rdc.toml --only mutants``
     - every macro accessed and every gate open in 36,045 of 36,045 cycles, lanes busy 34,335 to 34,413 cycles; mutants 29 of 30 and 19 of 20 caught
     - :doc:`b4-closure-pass`
   * - F-7
     - ``make gatesim-final``, ``make scan-shift`` and ``make xprop`` on run B-3's final netlist
     - 12 of 12 gate-level runs pass, 8 chains (1,629 to 1,630 flops, and 172 on ``clk_fabric``) shift clean, no unknown control output after 3,382 core cycles
     - :doc:`b4-closure-pass`
   * - F-8
     - ``signoff run signoff/rdc.toml --only design,bench,mutants``, and a probe of the parser's configuration-word index
     - mutants 29 of 30 and 19 of 20 caught; survivor 97 changes a value that nothing reads
     - :doc:`f8-parser-mutant`
   * - F-9
     - bench runs ``frames``, ``config_early`` and ``config_between`` before and after the output banks; ``signoff run signoff/rdc.toml --only lock,design,bench,coverage,mutants``
     - stripe period with configuration at frame boundaries 2,256 and 1,151 cycles before, 1,135 after; 17 of 17 bench items, mutants 29 of 30 and 20 of 20
     - :doc:`f9-config-period`
