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
     - testbench reads the patched cases and runs the phase cases; its rule that ``s_axis_tready`` stays low until the core side's flush request has fallen leaves the first four fabric cycles of a fabric reset to that reset's own rule, since from a random power-up state the fabric side cannot have seen the reset through its two synchronizer stages yet (run B-14)
   * - ``4-cases.patch``
     - cases written by the patched model

``rdc_config`` holds ``phases[set]`` (2 bits) beside the power-virus bit of each set, with the same write and copy selects. Like the terms and black levels, and unlike the power-virus bit, the phase has no reset, because a frame is accepted only after the control section has been received.

``rdc_vst`` applies the phase of the set of each beat in two places, so that the datapaths and their term selects stay as they are:

- The row phase is added to the row parity as the beat enters (``in_row_odd``), and the tree and linear stages carry it on.
- With an odd column phase, the two pixels of a beat enter the datapaths swapped (``in_x``) and are swapped back after the gain stage (``result``), so that datapath p always carries column parity p.

The phase is read at input from the set of ``pixel_tag`` and at output from the set of ``gain_tag``. A set is never written while a stripe with its tag is in the pipeline (section Configuration sets of the specification), so both reads of one beat give the same phase.

Netlist change
==============

No tool computes a functional patch, so ``eco/bayer_phase/netlist_patch.py`` derives one by simulation and ``eco/bayer_phase/eco_place.tcl``, ``eco_route.tcl``, ``eco_repair.tcl`` and ``eco_finish.tcl`` apply it, each saving a database, to the routed database of the frozen flow (``build/rdc/final.odb``):

1. The patched RTL is synthesized with the frozen synthesis settings (``build/eco/bayer_phase/synth.v``).
2. Both netlists are simulated on the same 16,384 register states, macro outputs and inputs, with scan held off. A third of the pattern words are uniform, a third lean to zeros and a third to ones (four draws ANDed or ORed), for every source alike: with uniform states alone a pixel's clip saturates in nearly every pattern, its 16 bits then carry one value, and a wrong bit cannot be told from a right one (the cause of the 37 wrong bits of run B-12's fourth layout). Registers that synthesis left unnamed are paired by their next state. A register whose next state differs, or that is new, is changed. Clock gate pins, macro inputs and output ports are compared too.
3. Where a changed register's new next state is, under a select ``S``, the routed next state of another changed register, the edit is one mux at its D pin, ``S ? D(partner) : D(own)``. This is the pixel swap of the RTL change: a pixel that changes datapath takes the next state that its partner's register computes, and both D nets keep their routed drivers. ``S`` is a net of the new netlist near the new registers, alone or ANDed with one or two routed nets of the register's fan-in cone, and it must be exact wherever the two D values differ. Otherwise, where one routed net taking another value under a condition puts the register right, the edit is a single mux on that net's loads (``s ? Z : Y``).
4. Each edit is taken only if the routed netlist, simulated with the edits' muxes in place, gives the resynthesized next state of every register on the patterns it was chosen on and on a second, held-out set. An edit that leaves a register wrong is dropped.
5. Every other changed register takes the fan-in cone of the new netlist, copied back only to nets whose value (or its complement, through an inverter) exists in the database and that no edit changes. Of a signal's buffered copies, the one whose driver lies nearest the new cell is taken. The old cones of moved data pins are swept back to the first gate that still has a load. The tool then applies all its edits to a copy of the routed netlist, simulates it on a third set of patterns and stops unless every register takes the resynthesized netlist's next state. ``make eco-patch`` first runs it with one edit left out, where this check must fail.
6. Each new register becomes a scan flop (``SDFHx1``) at the power-virus register of its set, on its clock leaf and scan enable, and the four are inserted as one string after the first of those. Four inverting flops keep the chain's polarity.
7. Fill is lifted, and new cells are placed with every start cell locked. Nets that touch a new cell are timed from placement and the rest from the frozen extraction, and new logic is repaired only where it misses slew, capacitance or timing. Only nets whose pins changed or moved lose their wires, and global and detailed routing are incremental.
8. The routed database is extracted and timed. Where setup or hold misses, only the new cells are sized and buffered, they are placed again with every other cell locked, and their nets are routed again. Otherwise the database passes on unchanged.
9. Lifted fill goes back wherever no new cell covers it, and the gaps get new fill.

Signatures only find candidates. ``signoff/rdc_bayer.toml`` proves the result: ``equiv`` against the resynthesized netlist, ``rtl`` against the patched sources, and ``frozen`` against the start database, with every other check and the same limits.

Targets
=======

The patch of release 1.1's netlist changes 97 registers (``in_x`` 32, ``in_row_odd``, ``pix_data`` 32, ``skid_data`` 32) and adds the four phase registers. The goals below were set from the first patch, which put 89 registers right by 63 substitution muxes and eight by copied cones, adding 283 gates and 4 flops and sweeping 21 dead gates; that patch gave wrong register bits (run B-12). The corrected patch of commit 6cfdc13 puts 96 registers right by a mux at the D pin and copies the cone of ``in_row_odd``: 162 cells and 4 flops, within the same goals, which were not changed. The goals of ``signoff/rdc_bayer.toml`` follow from that size:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - cells added
     - at most 340
     - 287 patch cells and up to 50 repair buffers (fill is not counted)
   * - cells removed
     - at most 30
     - 21 dead gates, and a few buffers that repair may take out
   * - cells moved, cells resized
     - 0
     - every start cell is locked and held out of repair
   * - nets rerouted
     - at most 600
     - 531 nets touch a new cell or changed their pins
