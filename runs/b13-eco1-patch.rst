Run B-13: the frozen design from a clean checkout again, and ECO 1's netlist patch corrected
==========================================================================================

What ran
--------

1. ``make signoff-frozen FLOW_THREADS=12 JOBS=6 SIGNOFF_ARGS=--record IR_RUN=B-13`` on a clean
   clone of commit 071d009 with an empty build folder: the frozen flow from synthesis to GDS, its
   sign-off run and the project's own checks on its final database and netlist. 8,331 s.
2. ``eco/bayer_phase/netlist_patch.py`` reworked (commit 6cfdc13) and run on release 1.1's final
   netlist and the resynthesized patched RTL.
3. ECO 1 laid a fifth time with the corrected patch (``make eco-gds FLOW_THREADS=12``, commit
   6cfdc13) on release 1.1's final database (the copy that run B-11 built, byte-identical to this
   run's), then a partial sign-off run of it.

Frozen design
-------------

- ``SIGNOFF PASS rdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
  Figures of that run: setup slack +29.6 ps, hold slack +6.6 ps, power 55.3 mW, cell area
  11,359 um2, 72,500 timed endpoints, wire length 606,155 um (release 1.1, run B-11: the same).
  ``record`` read not applicable; ``runs/signoff.csv`` is unchanged by the run.
- Own checks: clock check PASS, SLVT share 0.67% of 79,737 cells (at most 35%), scan shift PASS
  on 8 chains of 11,578 flops, four-state check PASS after 3,382 core cycles, gate-level runs
  PASS (12 runs of ``tap``, ``mbist`` and ``mbist_fault``), activity: every lane busy in 34,335
  to 34,413 of 36,045 cycles, IR at 55.3 mW: VDD 6.86 mV, VSS 6.41 mV (limit 18.9 mV).
- ``build/rdc/final.odb`` and ``build/rdc/final.v`` are byte-identical to release 1.1's (run B-11,
  SHA-256 beginning 0c97beaf22931a74 and 34686307fd2e7f81). The GDS differs from B-11's in 1,120
  bytes of equal length and the SPEF in its date line and beyond; neither difference was
  analysed.

The netlist patch
-----------------

Run B-12's patch left 37 register bits wrong. Two causes were found in the tool:

- Its check of the substitutions applied each mux's value computed from the unpatched netlist,
  so a substitution whose other input or loads another substitution changed was judged on values
  the edited netlist does not have. The check now simulates the routed netlist with the muxes in
  place, and on a second, held-out set of patterns as well.
- Random register states with uniform bits saturate a pixel's clip in nearly every pattern, so
  the 16 bits of a pixel carried one value and a wrong bit looked right. A third of the pattern
  words now lean to zeros and a third to ones, for every source alike, with 16,384 patterns
  instead of 4,096.

The pixel swap is now made as the RTL change describes it: a changed register takes, under a
select, the routed next state of its partner register, with one AO22 at its D pin; the select
is the new netlist's phase term ANDed with one or two routed enable nets. Result of commit
6cfdc13 (``build/eco/bayer_phase/patch.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B-12 patch
     - Run B-13 patch
   * - registers changed, added, dropped
     - 97, 4, 0
     - 97, 4, 0
   * - registers put right by a mux
     - 89 (63 substitution muxes)
     - 96 (96 D-pin muxes)
   * - registers given a copied cone
     - 8
     - 1 (``in_row_odd``, 12 cells)
   * - cells of the patch
     - 283 and 4 flops
     - 162 and 4 flops
   * - the tool's own check on fresh patterns
     - not made
     - every register agrees on 16,384 patterns

With one edit left out (``--selftest``) the tool's own check fails, as ``make eco-patch``
requires before it writes the patch: ``1 registers disagree once patched``. Simulation only finds
candidates; the proof is the sign-off run's ``equiv`` check, which passed on the fifth layout
(closing section), and ``rtl``, which was not run.

Fifth ECO layout
----------------

- Placement stage: 198.6 s on 4 threads; 166 new cells placed with no displacement; 0 pins over
  slew or capacitance; timing estimate with the new nets from placement: setup +29.6 ps, hold
  +8.1 ps at SS; wires removed from 154 of 320 changed nets.
- Route stage: detailed route of the changed nets on 12 threads, 1,251 s, router violations 879,
  141, 97, 0 after its passes.
- Repair stage (extraction of the routed database, 124 s): setup +29.4 ps at SS, hold +6.6 ps at
  FF (+8.4 ps at SS), 0 pins over slew, 0 over capacitance, so nothing was repaired and the
  database passed on unchanged. Run B-12's fourth layout read -84.1 ps and 417 ps slew here.
- Finishing stage 139 s, then the GDS. The new and removed cells give the ``[frozen]`` exception
  list that ``make eco-except`` wrote again: 7 removed gates (the old cone of ``in_row_odd``) and
  the four phase flops, against 21 and 4 for run B-12's patch.
- Picture: ``b13-eco-units.png``, units coloured, the ECO cells in black and drawn enlarged.

.. image:: b13-eco-units.png

Closing
-------

``signoff run signoff/rdc_bayer.toml -j 6 --only lock,equiv,frozen,goals --out
build/signoff/rdc_bayer_equiv`` on the fifth layout: ``equiv`` passes its six items (the ECO
netlist against the resynthesized patched RTL, with test_scan_en and test_mode at 0), and its one
failed item was the pending row ``rdc_bayer:equiv``, which nothing fails under any more and which
is removed. ``frozen`` passes its 7 items (7 removed cells and 4 added flops excepted). The goals'
figures: cells added 166, removed 7, moved 0, resized 0, nets rerouted 381, against at most 340,
30, 0, 0 and 600; ``goals`` itself read ERROR under ``--only``, since the figures of the checks
left out (stripe cycles, die area and aspect) were not measured. The verdict line of that partial
run was ``SIGNOFF FAIL rdc_bayer (not signed off): 2 passed; failed: equiv, goals``.

The whole sign-off run of ``signoff/rdc_bayer.toml``, the own checks on the ECO database and
netlist, and the release runs were not made in this run. ``signoff/pending`` keeps the rows of
``rdc_bayer`` open with the figures above.
