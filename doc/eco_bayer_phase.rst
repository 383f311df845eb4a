===========================
ECO 1: Bayer phase
===========================

ECO 1 lets the channel of a pixel follow the Bayer phase of the sensor. Two bits of the control word select the colour that the colour filter array starts on, and the channel terms and black level of every pixel are chosen by the phased channel. The change is made on the routed database of release 1.1, whose RTL, testbench, model, cases and flow scripts stay as they are, so that ``make signoff`` rebuilds that database unchanged. Release 1.1's design ignores bits 2:1 of the control word.

Function
========

.. list-table::
   :header-rows: 1

   * - Field
     - Place
     - Meaning
   * - px
     - section 3, word 0, bit 1
     - column phase
   * - py
     - section 3, word 0, bit 2
     - row phase

The channel of a pixel at stripe row y and stripe column z is k = 2 ((y + py) mod 2) + ((z + px) mod 2), with px and py of the stripe's set. Each configuration set holds both bits like every other field. They are written into the other set as the control word arrives, copied with the set when the next set opens, and switched with the set, so that a new phase takes effect on the first beat of the new frame (``pix_frame_start``). Phase 0 gives release 1.1's output bit for bit. No port, pin, macro, clock or reset changes, and throughput and latency stay as they are. A malformed control packet marks the control section missing as before, even when its word 0 has already been written.

RTL change
==========

The patches in ``eco/bayer_phase/`` are applied by ``make eco-sources`` to a copy of the sources in ``build/eco/bayer_phase/src``, in the order of their names.

.. list-table::
   :header-rows: 1

   * - Patch
     - Contents
   * - ``1-rtl.patch``
     - phase registers in ``rdc_config``, their wires in ``rdc``, the phase in ``rdc_vst``
   * - ``2-model.patch``
     - phase in the reference model and its tests
   * - ``3-bench.patch``
     - testbench reads the patched cases and runs the phase cases
   * - ``4-cases.patch``
     - cases written by the patched model

``rdc_config`` holds ``phases[set]`` (2 bits) beside the power-virus bit of each set, with the same write and copy selects. Like the terms and black levels, and unlike the power-virus bit, the phase has no reset, because a frame is accepted only after the control section has been received.

``rdc_vst`` applies the phase of the set of each beat in two places, so that the datapaths and their term selects stay as they are:

- The row phase is added to the row parity as the beat enters (``in_row_odd``), and the tree and linear stages carry it on.
- With an odd column phase, the two pixels of a beat enter the datapaths swapped (``in_x``) and are swapped back after the gain stage (``result``), so that datapath p always carries column parity p.

The phase is read at input from the set of ``pixel_tag`` and at output from the set of ``gain_tag``. A set is never written while a stripe with its tag is in the pipeline (section Configuration sets of the specification), so both reads of one beat give the same phase.

Netlist change
==============

No tool computes a functional patch, so ``eco/bayer_phase/eco.tcl`` edits the routed database of the frozen flow (``build/rdc/final.odb``) by script:

1. The patched RTL is synthesized with the frozen synthesis settings (``build/eco/bayer_phase/synth.v``).
2. Both netlists are simulated on the same random register states and inputs, and every net gets a signature. A register whose next state has another signature than in the database, or that is new, is changed.
3. The fan-in cone of each changed register is taken from the new netlist only back to nets whose signature (or its complement) exists in the database. Those gates are copied into the database, and the register's data pin is moved to the copy. Gates that no longer drive anything are removed.
4. Each new register becomes a scan flip-flop (``SDFHx1``) on a leaf of its unit's gated clock tree, and is inserted in the scan chain beside its nearest neighbour.
5. New cells are placed with every unchanged cell locked, and only nets whose pins changed or moved lose their wires. Global and detailed routing are incremental, then the rows are filled and the GDS is written.

Signatures only find candidates. The sign-off configuration ``signoff/rdc_bayer.toml`` proves the result: ``equiv`` against the resynthesized netlist, ``rtl`` against the patched sources, and ``frozen`` against the start database.
