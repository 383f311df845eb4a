=========================================
F-8: the parser configuration-word mutant
=========================================

``signoff run signoff/rdc.toml --only design,bench,mutants -j 2`` in a checkout of commit
4fbb4de (10 min 42 s) caught 29 of 30 general and 19 of 20 control mutants, as in run F-6. The
control survivor is 97:

.. code-block:: text

   survivor 97 (control): rtl/rdc_parser.sv:476: bit 0 of the value after 'if (frame_open) begin' stuck at 0, in the logic of u_parser.config_word_next

Reading
=======

The parser's configuration-word index ``config_word`` feeds only its own next value and
``config_index``, and ``rdc_config`` reads ``config_index`` only with ``config_write`` (the
offset and channel word selects and ``section_done``). ``config_write`` is raised only inside a
configuration payload, which is entered only through a configuration header, and that header sets
the index to 0 on the same edge. The mutated branch runs while the parser waits for a header, so
the changed bit is overwritten before anything reads it. The mutant changes a dead value, and no
port can show it.

Runs
====

A probe copy of the bench (outside the project) logged the index on the original RTL and on a
hand-mutated copy of the parser. The bench's ``errors`` run already reaches the branch with bit 0
set, once: on the mutant the index falls from 1 to 0 at 21,730 ns, and every one of the 12 runs
still ends in BENCH PASS. On the original RTL the index never changes outside a configuration
packet.

A formal check on a copy of the parser with a second index that follows the mutant's next-state
logic (SymbiYosys with yices, clock gate replaced by a wire) proved two properties by k-induction
at depth 1 (1.8 s): inside a configuration payload the two indices are equal, and whenever
``config_write`` is high the two ``config_index`` values are equal. A 40-step bounded check of
the same passed, and the property that the two indices are always equal failed at step 8, which
confirms that the difference exists inside the parser. This check is not part of the project.
Sign-off's own equivalence attempt on this mutant stops at its time limit and counts it as a
survivor.

A white-box check in the bench (the index held outside a configuration packet) catches the
mutant (``BENCH FAIL errors: configuration-word index changed outside a configuration packet``),
but sign-off's design check rejects a bench that reaches inside the design (``bench/inside``),
and the check would pin a value that the design never reads. It is not in the bench. Mutant 97
stays listed as a survivor that no test can catch. Both mutant bars are met (26 of 30 and 14 of
20).
