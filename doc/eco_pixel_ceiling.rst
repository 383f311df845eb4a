==========================
ECO 2: pixel ceiling
==========================

ECO 2 lets the output avoid code 65,535, which the ISP front end reserves to mark pixels that it replaces later. One bit of the control word lowers the ceiling of the output clip by one. The change is made in metal only, on the spare database (``doc/eco_spares.rst``), after ECO 1, whose patched RTL, testbench, model and cases it patches in turn.

Function
========

.. list-table::
   :header-rows: 1

   * - Field
     - Place
     - Meaning
   * - r
     - section 3, word 0, bit 3
     - ceiling bit

The pixel of the inverse VST becomes

.. math::

   \text{pixel} = \min(\max(u + v + c + B,\ 0),\ 65535 - r)

with r of the stripe's set. With r = 0 the output is release 1.2's, bit for bit. With r = 1 a pixel that would leave as 65,535 leaves as 65,534, whether it was clipped or computed exactly, and every other value is unchanged. The other bits of word 0 stay ignored.

Each configuration set holds r like the Bayer phase. It is written into the other set as the control word arrives, copied with the set when the next set opens, and switched with the set, so that a new ceiling takes effect on the first beat of the new frame (``pix_frame_start``). A malformed control packet marks the control section missing as before, even when its word 0 has already been written. No port, pin, macro, clock or reset changes, and throughput and latency stay as they are.

RTL change
==========

The patches in ``eco/pixel_ceiling/`` are applied by ``make ceiling-sources`` to a copy of ECO 1's patched sources, in ``build/eco/pixel_ceiling/src``, in the order of their names.

.. list-table::
   :header-rows: 1

   * - Patch
     - Contents
   * - ``1-rtl.patch``
     - ceiling registers in ``rdc_config``, their wires in ``rdc``, the ceiling at the output of ``rdc_vst``
   * - ``2-model.patch``
     - ceiling in the reference model and its tests
   * - ``3-bench.patch``
     - testbench reads the patched cases and runs the ceiling cases
   * - ``4-cases.patch``
     - cases written by the patched model

``rdc_config`` holds ``ceilings[set]`` beside the phase of each set, with the same write and copy selects and no reset.

``rdc_vst`` applies the ceiling between its output register and ``pix_data``. The register keeps the clipped pixels as before, and each half of ``pix_data`` equals its half of the register, except that bit 0 is cleared when the half is 65,535 and the ceiling of the set of ``out_tag`` is set. ``out_tag`` is the tag of the beat on ``pix_data``, and its set stays in use until that beat has been accepted (section Configuration sets of the specification), so r cannot change under a beat that waits for ``pix_ready``. A stripe of the previous frame that is still leaving keeps its own set's r. The register's output changes only at a clock edge, so ``pix_data`` holds with ``pix_valid`` as before.

A ceiling at the output, rather than in the clip, leaves the register's next-state logic as it is. That logic is the block's slowest at the VST: the data pins of ``pix_data`` have 47 to 160 ps of setup slack at SS in ECO 1's database, against about 441 ps on the ``pix_data`` ports, so a compare of 15 bits fits only on the port side.

Netlist change
==============

ECO 2 uses only spare cells, and no cell is added, removed, moved or resized, fill included. ``eco/pixel_ceiling/ceiling_edit.py`` reads the spare database's netlist and DEF and writes the edit, and ``eco/pixel_ceiling/ceiling_wire.tcl`` applies it: each used spare is disconnected from its tie and wired in, every changed net loses its wires, and global and detailed routing are incremental (``eco/spares/route.tcl``). Nets under markers that the route leaves are routed again by ``eco/spares/repair.tcl``.

The ceiling registers copy the next-state logic of the phase registers. A phase register's data input is an ``AOI22`` of its hold term and an ``AO22`` of its load and copy terms, with the inverted control word bit and the other set's phase. Each ceiling register takes the same two gates from spares, the same select nets, the inverted output of ``u_parser.config_data[3]`` in place of bit 1, and the other ceiling register. The ceiling of the leaving set is an ``AO22`` of both registers' inverted outputs with ``out_tag`` and its inverse, which exist in the database.

For each half h (bits 16h+15:16h) the edit is:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Function
   * - 1
     - 2 ``NOR3xp33``, 2 ``NAND3xp33``, ``NOR2xp33``
     - bits 6:1 and 14:13 all ones, from the registers' inverted outputs, and bits 12:7 all ones (active low), from the inverters that drive the ports
   * - 2
     - ``NAND2xp5``, ``NOR3xp33``, ``NOR2xp33``
     - bits 12:1 all ones, and bit 15 with r, from the inverted output of bit 15 and the inverted ceiling
   * - 3
     - ``NAND3xp33``
     - low when bits 15:1 are all ones and r is set
   * - 4
     - ``AND2x2``
     - bit 0 of the half, from the inverter that drives its port and level 3

The compare draws on the NOR3, NAND3 and NOR2 spares alike, so it takes the gates of about three clusters at the east edge rather than every NOR3 of six. ``ceiling_edit.py`` checks for each of the 32 bits that its port is driven by a buffer from an inverter on the register's inverted output, and stops otherwise. The output buffer of bit 16h takes level 4 in place of that inverter, which keeps its other loads. Each new register becomes a scan flop on the configuration sets' gated clock, at the leaf that clocks the phase registers, and the two are inserted as one string after the last phase register, so the chain keeps its polarity. The chain listing, the scan shift simulation's chain lengths and the integration notes' chain table are renewed from the edit.

The leaf of the configuration sets' clock gains two sinks, so it loses its wires and is routed again with its own rule (M4 to M7, double spacing), as in ECO 1. Every other sink of the leaf keeps its place, and the clock check measures insertion and skew on the new route.

The last three levels of each half come from the cluster nearest the half's port buffer of bit 0, and the ceiling select from the cluster between the two, so the ceiling's path to the port has short wires. Each ceiling register drives the select through a spare ``BUFx4f`` beside it. Spares used: 2 ``SDFHx1``, 2 ``BUFx4f``, 2 ``AOI22xp5``, 3 ``AO22x1``, 6 ``NOR3xp33``, 6 ``NAND3xp33``, 4 ``NOR2xp33``, 2 ``NAND2xp5`` and 2 ``AND2x2``, 29 in all. If timing misses, the fixes are spare buffers and rewiring. A miss that they cannot close is listed with its path and cause.

Timing
======

The ceiling sits on the ``pix_data`` port path of bits 0 and 16. From the register, the path gains four spare gates and the wires to the clusters nearest the VST's output registers. The ceiling registers are static while a set is in use, but their paths to the port are timed as single-cycle paths, with no exception.

Targets
=======

The goals of ``signoff/rdc_ceiling.toml`` follow from the edit:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - cells added, removed, moved, resized
     - 0
     - the edit uses spares only
   * - nets rerouted
     - at most 140
     - 32 register and inverter nets with a new load, 2 ``out_tag`` nets, 1 clock leaf, 1 scan enable, 1 chain net, 9 select and data nets, 29 new nets and 29 tie nets of the used spares are 104, with 36 for neighbours that the router may rip up. The buffers were added after the first layout, within the goal that was set before it

``signoff/rdc_ceiling.toml`` keeps ports, pins, pin order, outline, base layers and clock tree, with an ``except`` entry for each ceiling register that joins the tree, and the layers M8 and M9.
