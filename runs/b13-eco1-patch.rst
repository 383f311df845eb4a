Run B-13: the frozen design from a clean checkout again, and ECO 1's netlist patch corrected
==========================================================================================

What ran
--------

1. ``make signoff-frozen FLOW_THREADS=12 JOBS=6 SIGNOFF_ARGS=--record IR_RUN=B-13`` on a clean
   clone of commit 071d009 with an empty build folder: the frozen flow from synthesis to GDS, its
   sign-off run and the project's own checks on its final database and netlist. 8,331 s.
2. ``eco/bayer_phase/netlist_patch.py`` reworked (commit 6cfdc13) and run on release 1.1's final
   netlist and the resynthesized patched RTL.
3. ECO 1 laid a fifth time with the corrected patch (``make eco-gds FLOW_THREADS=12``) on the
   same start database. Its stages and what they gave are below; where a stage had not ended
   when this record was written, it says so.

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
candidates; the proof is the sign-off run's ``equiv`` and ``rtl`` checks, which had not run on
this patch when this record was written.

Fifth ECO layout
----------------

- Placement stage: 198.6 s on 4 threads; 166 new cells placed with no displacement; 0 pins over
  slew or capacitance; timing estimate with the new nets from placement: setup +29.6 ps, hold
  +8.1 ps at SS; wires removed from 154 of 320 changed nets.
- Detailed route, repair, finish, GDS and sign-off: see the closing section.

Closing
-------

The detailed route of the fifth layout was running when this record was written; its figures,
the ECO sign-off run and the release runs are not part of this record. ``signoff/pending`` keeps
the rows of ``rdc_bayer`` with run B-12's figures and the causes found here.
