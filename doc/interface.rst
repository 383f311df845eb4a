=========
Interface
=========

This manual gives what an integrator and a verification engineer see at the ports and registers of ``rdc``. The packet format, the coding and the arithmetic are fixed in the Leverkusen-RDC decoder specification (sections Stream format, Code-block coding, Inverse lifting and Inverse VST and output), and the expected pixels of any stream are those of the reference model in ``model/``.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - north
     - core reset, active low, synchronized inside
   * - ``clk_fabric``
     - in
     - 1
     -
     - west
     - fabric clock, 800 MHz
   * - ``rst_fabric_n``
     - in
     - 1
     - asynchronous
     - west
     - fabric reset, active low, synchronized inside
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk_fabric``
     - west
     - stream word
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_fabric``
     - west
     - stream word valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_fabric``
     - west
     - last word of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_fabric``
     - west
     - stream word accepted
   * - ``pix_data``
     - out
     - 32
     - ``clk_core``
     - east
     - two pixels, even column in bits 15:0
   * - ``pix_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - pixel beat valid
   * - ``pix_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - pixel beat accepted
   * - ``pix_frame_start``
     - out
     - 1
     - ``clk_core``
     - east
     - first beat of a frame
   * - ``pix_stripe_end``
     - out
     - 1
     - ``clk_core``
     - east
     - last beat of a stripe
   * - ``stat_error``
     - out
     - 1
     - ``clk_core``
     - east
     - one-cycle pulse per stream error
   * - ``test_tck``
     - in
     - 1
     -
     - south
     - TAP clock, 100 MHz
   * - ``test_tms``, ``test_tdi``
     - in
     - 1
     - ``clk_test``
     - south
     - TAP mode select and data in
   * - ``test_tdo``
     - out
     - 1
     - ``clk_test``
     - south
     - TAP data out, changes on the falling edge of ``test_tck``, 0 outside the shift states
   * - ``test_trst_n``
     - in
     - 1
     - ``clk_test``
     - south
     - TAP reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - scan test mode, gates ``test_so``
   * - ``test_scan_en``
     - in
     - 1
     - static in a mode
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``test_mbist``
     - in
     - 1
     - static
     - south
     - memory BIST mode
   * - ``test_si``, ``test_so``
     - in, out
     - 8, 8
     - shift clock
     - south
     - scan chains; chains 0 to 6 on ``clk_core``, chain 7 on ``clk_fabric``

Port timing
===========

Budgets count from the mean clock arrival at the registers. Inputs are driven by ``BUFx2_ASAP7_75t_R`` (clocks and resets by ``BUFx4_ASAP7_75t_R``), and outputs drive 4 fF (test outputs 10 fF).

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Input delay, output delay
   * - ``s_axis_*``
     - ``func``, ``mbist``
     - 560 ps of the 1.25 ns fabric period
   * - ``pix_*``, ``stat_error``
     - ``func``, ``mbist``
     - 400 ps of the 1.0 ns core period
   * - ``test_*``
     - all
     - 4 ns of the 10 ns test period
   * - ``s_axis_*``, ``pix_*``, ``stat_error``
     - ``shift``
     - 4 ns of the 10 ns shift period

Stream ingress
==============

``s_axis_*`` is an AXI4-Stream slave without ``tkeep``, ``tstrb``, ``tid``, ``tdest`` or ``tuser``. A beat is accepted in a ``clk_fabric`` cycle with ``s_axis_tvalid`` and ``s_axis_tready`` both high. ``s_axis_tready`` is low from the fabric side's first sight of either functional reset (for ``rst_fabric_n``, the second or third rising edge of ``clk_fabric`` after it falls) until the FIFO flush handshake has ended, and it is low while the FIFO is full. After a core reset alone, the block accepts and drops the rest of a packet that was cut by the reset, up to and including its ``tlast``. After a fabric reset the master must start with a packet header. Beats accepted in the two or three fabric cycles before the fabric side sees a core reset are lost.

Pixel output
============

A beat is transferred in a ``clk_core`` cycle with ``pix_valid`` and ``pix_ready`` both high. While ``pix_ready`` is low, ``pix_valid``, ``pix_data``, ``pix_frame_start`` and ``pix_stripe_end`` hold. ``pix_ready`` may fall in any cycle, including on the last beat of a stripe and the first beat of a frame, and no beat is lost or repeated. ``pix_valid`` falls at the second or third rising edge of ``clk_core`` after ``rst_core_n`` falls and stays low for the rest of the reset. A stripe leaves as 1,024 beats, eight rows of 128 beats in raster order.

Status
======

``stat_error`` is high for exactly one ``clk_core`` cycle for each malformed packet, for each frame header that cuts short an unfinished frame, for each frame header rejected because the configuration is incomplete, and for each fabric reset that cuts short an unfinished frame.

Test access port
================

.. list-table:: Instructions
   :header-rows: 1

   * - Instruction
     - Code
     - Register
     - Capture
     - Update
   * - IDCODE
     - ``0001``
     - 32 bits
     - ``0x00001001``
     - none
   * - MBIST
     - ``0100``
     - 16 bits
     - bit 0 done, bit 1 busy, bits 13:2 fail flags, bits 15:14 zero
     - bit 0 is the run request
   * - BYPASS
     - ``1111`` and every other code
     - 1 bit
     - 0
     - none

The instruction register captures ``0001``. IDCODE is selected after a TAP reset. The manufacturer field of the IDCODE (bits 11:1) is 0 and is set at integration.

.. list-table:: MBIST fail flags
   :header-rows: 1

   * - Bits
     - Macro
   * - 2 to 5
     - ``u_bandbuf.page0_bank0`` to ``page0_bank3``
   * - 6 to 9
     - ``u_bandbuf.page1_bank0`` to ``page1_bank3``
   * - 10, 11, 12
     - line macros of ``u_lift_l1``, ``u_lift_l2``, ``u_lift_l3``
   * - 13
     - FIFO macro ``u_ingress.u_fifo_ram``

A BIST run needs ``test_mbist`` high from before the run request rises until the fail flags have been read. A rising run request starts March C- on all 12 macros at ``clk_core``, and done rises when it ends. Done and the fail flags hold until the next start or a core reset.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two lanes write words to one bank in one cycle
     - One write is served and the other lane holds its word. Lanes are served in rotating order, and bank j of both pages takes one write per cycle between them. The order of writes within a stripe is free, because no two words of a stripe share an address.
   * - A lane write and a lifting read meet on one bank
     - The read is served and the lane holds its word. A read that meets a write granted in the previous cycle waits one cycle.
   * - Reads of two lifting levels meet on one bank
     - Level 1 is served before level 2, and level 2 before level 3. Each level reads all its bands of one position in the same cycle or waits.
   * - A configuration packet opens the next set while stripes decoded with the other set are still in the pipeline
     - The parser copies the current set into the other set and writes the packet at once. Stripes in flight keep their output settings, which each took into its own output bank when its page was granted.
   * - A frame header without configuration
     - The frame decodes with the settings of the previous frame.
   * - A stripe header while neither page is free
     - The parser waits until the older page is freed by all three lifting levels.
   * - A BIST run and functional traffic
     - In the ``mbist`` mode every macro is on the BIST bus and functional traffic is not served. A core reset is required after leaving the mode.
   * - A TAP reset during a BIST run
     - A TAP reset, by ``test_trst_n`` or by TMS into Test-Logic-Reset, drops the run request and aborts the run. Done stays low until a new run ends. Decoding is not affected by a TAP reset.
   * - ``pix_ready`` low on the last beat of a stripe or the first beat of a frame
     - The beat and its flags hold until accepted. The configuration switch for the new frame takes place with its first beat, so no beat of either frame takes the other's settings.
   * - A fabric reset while a stripe is open
     - The open stripe is completed with zero-plane code-blocks and leaves in full. Stripes already dispatched leave unchanged.
   * - A core reset in mid-traffic
     - Every stripe in flight is lost. The first transfer after the reset is accepted only after the flush handshake has ended.
