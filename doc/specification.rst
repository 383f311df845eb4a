=====================================
Leverkusen-RDC decoder specification
=====================================

Leverkusen-RDC (level ``rdc``) restores linear Bayer raw from the visually lossless compressed form in which the camera SoC's ISP writes sensor frames to DRAM. The fabric streams compressed tile stripes into the block over a 64-bit AXI4-Stream port, and the block delivers two 16-bit pixels per core cycle to the ISP front end. It is one flat block in ASAP7 with a 1.0 GHz core clock, about 50,000 standard cells and 12 SRAM macros.

The coding follows the structure of JPEG2000 without its arithmetic coder or its 9/7 filter. From "JPEG2000 Decoder Architecture for Mobile Applications" (Martina et al.) it takes the code-block bit-plane structure and the sliding-window context formation over a significance state (section II.C, Entropy coder, and section IV.B, The EBCOT processor) and the reversible 5/3 lifting factorization (section II.A, The transform stage, and section IV.A, The wavelet processor).

Data flow
=========

Compressed data enters on the west edge and pixels leave on the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Stream ingress
     - ``rdc_ingress``
     - fabric, core
     - AXI4-Stream slave, two-clock FIFO of 64 words on ``fakeregfile_64x64`` with Gray-coded pointers, ``tlast`` in a 64-entry flop column, reset handshake
   * - Parser
     - ``rdc_parser``, ``rdc_config``
     - core
     - Splits the word stream into packets, holds two configuration sets, opens stripes and dispatches code-blocks to free lanes
   * - Bit-plane lanes
     - ``rdc_lane`` x ``LANES``
     - core
     - Each lane holds one code-block payload and its coefficient state in flops and decodes one plane of one four-coefficient column per cycle
   * - Dequantizer
     - ``rdc_dequant``, one per lane
     - core
     - Restores truncated planes with the band's reconstruction offset, applies the band shift and saturates to 16 bits
   * - Band buffer
     - ``rdc_bandbuf``
     - core
     - Two pages of four single-port ``fakeram7_128x64`` banks, lane-to-bank write crossbar, bank-to-level read paths, page control and band completion flags
   * - Inverse lifting
     - ``rdc_lift_level`` x 3
     - core
     - One engine per level (3, 2, 1), each with one ``fakeregfile_128x64`` for its synthesis lines and LL row queue
   * - Inverse VST and output
     - ``rdc_vst``
     - core
     - Per Bayer channel quadratic, black level, clip, two pixels per beat
   * - Test
     - ``rdc_tap``, ``rdc_mbist``
     - test, core
     - IEEE 1149.1 TAP and March C- memory BIST of all 12 macros

SRAMs, clock gates, the FIFO write-clock mux and synchronizers are reached only through the wrappers ``rdc_sram_sp``, ``rdc_sram_1r1w``, ``rdc_fifo_ram``, ``rdc_clock_gate``, ``rdc_clock_mux`` and ``rdc_sync``. The lane count ``LANES`` is a parameter of ``rdc`` in the range 4 to 6. Constants and the band-buffer mapping functions are in ``rdc_pkg``.

Stripe structure
================

A frame is a sequence of tile stripes of 256 x 8 pixels. Each stripe is transformed on its own, with symmetric extension at all four stripe edges, so no state passes between stripes. Three levels of the 2-D 5/3 transform give ten bands.

.. list-table::
   :header-rows: 1

   * - Band number
     - Band
     - Level
     - Size (columns x rows)
     - Code-blocks
     - Band-buffer words
   * - 0
     - LL3
     - 3
     - 32 x 1
     - 1
     - 8
   * - 1
     - HL3
     - 3
     - 32 x 1
     - 1
     - 8
   * - 2
     - LH3
     - 3
     - 32 x 1
     - 1
     - 8
   * - 3
     - HH3
     - 3
     - 32 x 1
     - 1
     - 8
   * - 4
     - HL2
     - 2
     - 64 x 2
     - 2
     - 32
   * - 5
     - LH2
     - 2
     - 64 x 2
     - 2
     - 32
   * - 6
     - HH2
     - 2
     - 64 x 2
     - 2
     - 32
   * - 7
     - HL1
     - 1
     - 128 x 4
     - 8
     - 128
   * - 8
     - LH1
     - 1
     - 128 x 4
     - 8
     - 128
   * - 9
     - HH1
     - 1
     - 128 x 4
     - 8
     - 128

A stripe holds 2,048 coefficients in 34 code-blocks and 512 band-buffer words. HL is horizontally high-pass and vertically low-pass, LH the reverse.

Stream format
=============

Packets
-------

The stream is a sequence of packets. Each packet is one header word followed by ``length`` payload words, and ``tlast`` is set on its last word and on no other. Bit 0 is the least significant bit of ``s_axis_tdata``.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - sync, always ``0xA5``
   * - 55:52
     - type: 1 frame header, 2 configuration, 3 stripe header, 4 code-block
   * - 51:48
     - length, the number of payload words
   * - 47:0
     - fields of the type, below; bits not listed are ignored

.. list-table:: Fields by type
   :header-rows: 1

   * - Type
     - Length
     - Fields
   * - 1 frame header
     - 0
     - 15:0 stripe count S of the frame, 1 to 65,535
   * - 2 configuration
     - by section
     - 3:0 section: 0 band shifts (length 1), 1 reconstruction offsets (length 3), 2 channel terms (length 4), 3 control (length 1)
   * - 3 stripe header
     - 0
     - 7:0 code-block count, always 34
   * - 4 code-block
     - 0 to 10
     - 3:0 band (0 to 9), 6:4 code-block index inside the band, 11:8 coded planes P (0 to 8)

.. list-table:: Configuration payload
   :header-rows: 1

   * - Section
     - Word
     - Bits
     - Field
   * - 0
     - 0
     - 4b+3:4b
     - band shift of band b (b = 0 to 9), 0 to 15
   * - 1
     - k = 0 to 2
     - 16j+15:16j
     - reconstruction offset of band 4k+j, unsigned (word 2 carries bands 8 and 9 in its low half)
   * - 2
     - k = 0 to 3
     - 15:0
     - ``a`` of Bayer channel k, unsigned
   * - 2
     - k
     - 31:16
     - ``b`` of channel k, two's complement
   * - 2
     - k
     - 47:32
     - ``c`` of channel k, two's complement
   * - 2
     - k
     - 63:48
     - black level of channel k, unsigned
   * - 3
     - 0
     - 0
     - power-virus setting
   * - 3
     - 0
     - 1
     - column phase px of the Bayer pattern (ECO 1)
   * - 3
     - 0
     - 2
     - row phase py of the Bayer pattern (ECO 1)
   * - 3
     - 0
     - 3
     - ceiling bit r of the output clip (ECO 2)

Order of packets
----------------

A frame is a frame header followed by S stripes. A stripe is a stripe header followed by exactly 34 code-block packets in band order 0 to 9 and, inside a band, in ascending code-block index. Configuration packets may stand between any two packets. A code-block packet carries ``length`` payload words, from 0 to 10 whatever its P, and the lane reads every bit past the end of the payload as 0 and ignores payload that it does not need.

A packet is malformed when its sync or type is wrong, its length is wrong for its type or section, a field is out of range, it breaks the order above (a code-block that is not the next expected one or that arrives with no stripe open, a stripe header with no frame open, after the frame's S stripes or while a stripe is still open), ``tlast`` comes before its last word (truncated), or its last word lacks ``tlast`` (oversized, after which every word up to and including the next ``tlast`` is discarded).

Errors and resynchronization
----------------------------

Every malformed packet puts the parser into discarding, and inside a frame it abandons the frame. If a stripe is open, the stripe is completed and leaves in full:

- A truncated code-block counts the word that carries the early ``tlast`` as payload and is given zero words up to its length, then decodes normally.
- An oversized code-block keeps its full payload and decodes normally.
- Every code-block still missing from the stripe is dispatched as a zero-plane code-block, in order.

The parser then discards packets up to the next frame header. While discarding it checks only packets whose header has the sync byte and type 1 or 2. Configuration packets are applied as usual, and every other packet is skipped up to its ``tlast`` without a pulse. A frame or stripe header without ``tlast`` is malformed and has no effect. Configuration words are written into the set as they arrive, so a configuration packet whose header passed its checks and that is then truncated or oversized marks its section as missing, and the configuration is incomplete until that section is received again. A configuration packet whose header fails its checks (a wrong length, say) writes nothing and leaves its section as it was.

``stat_error`` is high for exactly one core cycle for each of these events:

- a malformed packet (one pulse per packet),
- a frame header that arrives while the current frame is unfinished and the parser is not discarding,
- a frame header rejected because the configuration is incomplete (the frame is then discarded),
- a fabric reset while a frame is unfinished.

A frame is unfinished from the acceptance of its header until the last code-block of its S-th stripe has been accepted. A frame header that meets an unfinished frame abandons that frame as above and is then treated as a new frame header.

Configuration sets
==================

The parser holds two configuration sets, each with every field of the four sections, the power-virus setting, the Bayer phase and the ceiling bit. One of them is the current set, used by the frame whose header was accepted last. Settings persist from frame to frame.

- The first configuration packet after an accepted frame header (or after a reset) whose header passes its checks opens the next set: the parser copies the current set into the other set at once and then writes the packet's section into the other set. Later configuration packets write into the other set directly.
- A frame header that is accepted with the next set open makes the other set current. A rejected frame header leaves the next set open, so the packets after it write into the same set. A frame header without configuration packets keeps the current set, so the frame decodes with the previous frame's settings.
- A frame header is accepted only when every section has been received since the last core reset or FIFO flush. A frame header with incomplete configuration is rejected and its frame is discarded, so a frame is never decoded with settings that were lost with a flushed FIFO.
- When a stripe is granted its band-buffer page, it takes the next of three output banks in turn (0, 1, 2, 0 and so on) and loads it with the four channel words, the Bayer phase and the ceiling bit of its set. The bank is held from the grant until the stripe's last pixel beat has been accepted at the output. Two pages and one leaving stripe make at most three stripes in that span, so a bank is always free. The grant still waits for the next bank if it is held.

The parser gives each dispatched code-block the band shift and reconstruction offset of its frame's set, which is the current set while the frame's code-blocks are dispatched. Every stripe then carries the two-bit index of its output bank through the band buffer, the lifting levels and the VST. The inverse VST, the black level, the Bayer phase and the ceiling bit come from that bank, so they switch on the first beat of the new frame (``pix_frame_start``), and a set can be opened and rewritten while stripes that were decoded with it are still leaving. The power-virus setting of the current set applies as soon as it becomes current. The parser never waits on a configuration packet, and the pipeline never drains at a frame boundary.

Code-block coding
=================

Geometry and scan
-----------------

A code-block is scanned as columns of four coefficients. Bands of fewer than four rows are packed four coefficients to a column, so a stripe costs 512 column decodes per plane.

.. list-table::
   :header-rows: 1

   * - Level
     - Code-block k covers
     - Columns
     - Column j, coefficient i
   * - 1
     - band columns 16k to 16k+15, rows 0 to 3
     - 16
     - band column 16k+j, row i
   * - 2
     - band columns 32k to 32k+31, rows 0 and 1
     - 16
     - band column 32k+2j+(i >> 1), row i & 1
   * - 3
     - band columns 0 to 31, row 0
     - 8
     - band column 4j+i, row 0

Bit-plane decoding
------------------

Each coefficient has a significance flag, a sign and an 8-bit magnitude ``q``, all zero at the start of the code-block. Planes are decoded from p = P-1 down to 0, and inside a plane the columns in scan order j = 0, 1, and so on. Bits are read from the payload from bit 0 to bit 63 of each word, from the first payload word on.

For column j the run test passes when no coefficient of columns j-1, j and j+1 is significant. Column j-1 contributes its state after the current plane, column j+1 its state after the previous plane, and a column outside the code-block counts as insignificant.

- If the run test passes, one run bit is read. A run bit of 0 ends the column. A run bit of 1 is followed by the coefficient bits below for all four coefficients.
- If the run test fails, the coefficient bits follow directly.

Coefficient bits are read for i = 0 to 3 in turn. A coefficient that was significant before this plane reads one refinement bit, which becomes bit p of ``q``. Any other coefficient reads a significance bit. A significance bit of 1 sets bit p of ``q``, makes the coefficient significant, and is followed by its sign bit (1 negative).

A column reads at most nine bits. A code-block with P = 0 reads nothing and decodes to zeros. Each code-block is decoded in a lane's own flops in P x (columns) cycles, at most 128.

Dequantizer
-----------

With band shift s and reconstruction offset r of the code-block's band, a coefficient decodes to

.. math::

   v = \begin{cases} 0 & q = 0 \\ \operatorname{sat}(2^s q + r) & q \ne 0,\ \text{positive} \\ \operatorname{sat}(-(2^s q + r)) & q \ne 0,\ \text{negative} \end{cases}

where sat clamps to the 16-bit two's complement range -32,768 to 32,767.

Band buffer
===========

Word layout
-----------

A band-buffer word holds four horizontally adjacent coefficients of one band row: the coefficient at band column 4w+n sits in bits 16n+15:16n of word column w. A page holds one stripe, 512 words in four banks of 128. The word at band b, row r, word column w lies in bank (b + r + w) mod 4 at address base(b) + r x N(b) + floor(w / 4), where N(b) is the number of the band's words per row in one bank.

.. list-table::
   :header-rows: 1

   * - Band
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - base
     - 0
     - 2
     - 4
     - 6
     - 8
     - 16
     - 24
     - 32
     - 64
     - 96
   * - words per row in one bank
     - 2
     - 2
     - 2
     - 2
     - 4
     - 4
     - 4
     - 8
     - 8
     - 8

Every bank takes exactly 128 words of a stripe (96 from level 1, 24 from level 2, 8 from level 3). The HL1, LH1 and HH1 words at one row and word column lie in three different banks, as do the three level-2 detail words and the four level-3 words at one position. The words that a lane completes after one column lie in different banks. The mapping is ``word_bank`` and ``word_address`` in ``rdc_pkg``.

Writing
-------

A lane writes each word once the last coded plane has finished the columns that the word covers: four words after every fourth column at level 1, two words after every second column at level 2, and one word after every column at level 3. A code-block with no coded planes writes its zero words right after dispatch, in the same order as a coded one, without waiting for its payload words. Every word of a stripe is written exactly once, whatever the stream does.

Each bank serves one access per cycle. Bank j of both pages shares one write register, which takes one lane word per cycle and sits in the channel between the facing banks. A lane is granted, in rotating order among the lanes that address bank j, when no level requests a read of the word's macro in that cycle. The word is written in the next cycle, and a read of that macro waits for it. Level 1 wins over level 2 and level 2 over level 3. A lane that loses holds its word and stalls its decode once its output queue is full. The order in which lanes write is free, since no two writes of a stripe share an address.

Pages and completion
--------------------

A stripe header claims a free page, and the parser waits there when neither page is free. Each level keeps a count of the words written to its bands per page, cleared when the page is claimed. Its bands are complete at 32 words (level 3, bands 0 to 3), 96 (level 2, bands 4 to 6) or 384 (level 1, bands 7 to 9), which is the same as a flag per band because every word is written exactly once. A level's ``page_ready`` rises the cycle after the last of its words reaches its bank and falls the cycle after its ``page_done``. A page is freed when all three levels have read their last word of it. One page fills while the other is read.

Inverse lifting
===============

Each level l turns four bands of W/2 x H/2 into an LL image of W x H: (W, H) is (64, 2) at level 3, (128, 4) at level 2 and (256, 8) at level 1. The LL band of level 3 is band 0. The LL input of levels 2 and 1 is the output of the level above. Divisions are floors (arithmetic right shifts), and sat is the 16-bit clamp above. Intermediate sums are exact.

The vertical step comes first. For every column it combines the low rows s (LL below LH, or HL below HH for the right half) with the high rows d:

.. math::

   E[n] = \operatorname{sat}\left(s[n] - \left\lfloor \frac{d[n-1] + d[n] + 2}{4} \right\rfloor\right), \quad d[-1] = d[0]

   O[n] = \operatorname{sat}\left(d[n] + \left\lfloor \frac{E[n] + E[n+1]}{2} \right\rfloor\right), \quad E[H/2] = E[H/2-1]

Row 2n is E[n] and row 2n+1 is O[n], each with W/2 low samples L (from LL and LH) and W/2 high samples H (from HL and HH). The horizontal step then rebuilds each row:

.. math::

   x[2k] = \operatorname{sat}\left(L[k] - \left\lfloor \frac{H[k-1] + H[k] + 2}{4} \right\rfloor\right), \quad H[-1] = H[0]

   x[2k+1] = \operatorname{sat}\left(H[k] + \left\lfloor \frac{x[2k] + x[2k+2]}{2} \right\rfloor\right), \quad x[W] = x[W-2]

The encoder's forward transform is the exact reverse: horizontal then vertical at each level, from level 1 to level 3. The output of level 1 leaves in raster order, 128 beats a row, two pixels (x[2k], x[2k+1]) a beat.

Each engine keeps its vertical synthesis lines in its own 1R1W macro, at addresses 0 to W/2-1, where the word for column x is {E_L[x], E_H[x], d_L[x], d_H[x]} from bit 63 down. Level 1 needs two lines of 256 samples, which fill its macro. Levels 2 and 3 need two lines of 128 and of 64 samples, and queue the LL words for the next level at addresses 64 to 127. Level 1 reads each band word once, computes row 0 straight from the band words, and starts stripe n+1 as soon as stripe n's last row has left. It delivers 128 beats a row and 1,024 a stripe with no idle cycle while its inputs are ready, so its line macro has no spare port cycle in the odd output rows and any band-buffer stall costs output cycles. Levels 2 and 3 take two cycles a column, one for the line read and write and one for the queue.

A level raises ``read_valid`` from a register and holds it with its position until ``read_ready``. ``page_done`` pulses in the cycle after the grant of the level's last read of the page.

Inverse VST and output
======================

Each pixel x (signed 16 bits) of stripe row y and stripe column z belongs to Bayer channel k = 2 ((y + py) mod 2) + ((z + px) mod 2), where px and py are the column and row phase of the stripe's set. Phase 0 gives k = 2 (y mod 2) + (z mod 2). With the channel's terms a, b, c and black level B from the stripe's set:

.. math::

   t = \left\lfloor \frac{x^2}{2^{15}} \right\rfloor, \quad
   u = \left\lfloor \frac{a\,t}{2^{16}} \right\rfloor, \quad
   v = \left\lfloor \frac{b\,x}{2^{8}} \right\rfloor, \quad
   \text{pixel} = \min(\max(u + v + c + B,\ 0),\ 65535 - r)

where r is the ceiling bit of the stripe's set (ECO 2). With r = 0 the ceiling is 65,535, as before ECO 2.

``pix_data[15:0]`` carries the even column and ``pix_data[31:16]`` the odd one. ``pix_frame_start`` is high on the first beat of a frame's first stripe and ``pix_stripe_end`` on the last beat of every stripe. Both are low while ``pix_valid`` is low. ``stripe_close`` pulses in the cycle after the last beat of a stripe is accepted. A beat is transferred in a cycle with ``pix_valid`` and ``pix_ready`` both high, and ``pix_valid`` with its data holds until then.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup, hold uncertainty
     - Drives
   * - ``clk_core``
     - ``clk_core``
     - 1.0 ns
     - 30 ps, 8 ps
     - all logic but the ingress write side and the TAP, 11 macros, the FIFO read port
   * - ``clk_fabric``
     - ``clk_fabric``
     - 1.25 ns
     - 25 ps, 8 ps
     - AXI slave, FIFO write side
   * - ``clk_test``
     - ``test_tck``
     - 10 ns
     - 30 ps, 8 ps
     - TAP

The three clocks are asynchronous to each other in the ``func`` and ``mbist`` modes. In the ``shift`` mode the SoC's clock controller drives ``clk_core`` and ``clk_fabric`` with the 100 MHz test clock, so both are defined at 10 ns and the core tree carries no test clock mux.

Each clock may run at any frequency up to its rated one and in any ratio to the others, except that a ``test_tck`` cycle must be shorter than a memory BIST run (section TAP), because the TAP reads done only after it has seen busy. The throughput figures hold at the rated frequencies.

Resets
------

Each domain has an active-low reset pin (``rst_core_n``, ``rst_fabric_n``, ``test_trst_n``). The core and fabric resets pass through two-stage synchronizers and act synchronously, because no ASAP7 scan flop has an asynchronous reset. The TAP uses ``test_trst_n`` asynchronously, as IEEE 1149.1 requires.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - Core
     - The core domain returns to its reset state. Stripes in flight are lost, ``pix_valid`` stays low during the reset, both configuration sets lose their sections, and the FIFO is flushed. The parser is idle, with no frame open, and is not discarding, so a stripe header or code-block that comes before the next frame header is malformed. The fabric side drops ``s_axis_tready`` and, if it had accepted part of a packet, it discards the rest of that packet up to and including its ``tlast`` after the flush, so the next word written is a packet header. Beats accepted in the two or three fabric cycles before the fabric side sees the core reset are lost with the flush.
   * - Fabric
     - The AXI side returns to its reset state and the FIFO is flushed. The master must restart its stream at a packet header. The parser completes an open stripe as for a malformed packet, pulses ``stat_error`` if a frame was unfinished, marks every configuration section as missing and discards until the next frame header. The current set and the open flag are kept. Stripes already dispatched leave in full.
   * - Test
     - A TAP reset, by ``test_trst_n`` or by TMS into Test-Logic-Reset, drops the run request and aborts a BIST run in progress. Decoding carries on.

The two sides of the FIFO leave a flush through a four-phase handshake. The side in reset raises a request and freezes its pointer. The other side, on the synchronized request, stops writing or reading, zeroes its own pointer and acknowledges. The requesting side zeroes its pointer only after it sees the acknowledge, and then drops its request. The zeroed pointer and the falling request reach the other side through synchronizers of that side's clock, so the zero is seen there no later than the request's fall, whatever the clock ratio. Both sides leave the flush only after request and acknowledge have both fallen. So no Gray pointer changes while the other side is using it, whatever the length of the reset.

- A side holds its request while its reset lasts and for four of its own cycles after zeroing its pointer, whichever ends later. A side in reset does not acknowledge, so the handshake ends only after both resets have ended.
- A reset that comes before the previous acknowledge has fallen raises the request again at once. The other side then either sees a new request or is still flushing, so no word passes in between.
- The core side pulses ``flush`` once on first seeing the fabric request while out of reset, which includes the end of a core reset that overlapped a fabric reset. No word is offered in the cycle of the pulse, and words taken before it belong to the flushed stream.
- At power-up both resets must be held for at least six cycles of their own clock.
- In the ``mbist`` mode the core side reads and offers nothing, and the fabric side fills the FIFO and then holds ``s_axis_tready`` low.
- Words that the parser has read from the FIFO but not yet parsed when a flush arrives are dropped with the FIFO contents. These are the last words accepted, at most 68: up to 64 in the FIFO and its input register, and up to four read ahead of the parser. Where the cut falls is free. A code-block cut by the flush is given zero words up to its length and decodes normally.
- ``s_axis_tready`` is low from the fabric side's first sight of either reset until the handshake ends. No port accepts a transfer while the logic behind it is in reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode``, ``test_scan_en``, ``test_mbist`` and ``test_si`` at 0
     - 1.0, 1.25 and 10 ns
   * - ``shift``
     - ``test_mode`` and ``test_scan_en`` at 1, ``test_mbist`` at 0, both functional resets inactive
     - all at 10 ns, from one source
   * - ``mbist``
     - ``test_mbist`` at 1, ``test_mode``, ``test_scan_en`` and ``test_si`` at 0
     - as ``func``

Test
====

Scan
----

Every flop of the core and fabric domains is a scan flop. Eight chains run from ``test_si[k]`` to ``test_so[k]``, never mix clock domains, and are stitched by placement. ``test_so`` is gated by ``test_mode``, so it stays low in functional operation. The TAP and its data registers are left out of the chains, which is a known coverage gap. The spare flops of the base layers (``doc/eco_spares.rst``) have their clock, data and scan pins tied low and are on no chain until a fix uses one.

Clock gates sit in every unit that can idle (each lane, each lifting engine, the VST, the configuration sets and the parser), instantiated through ``rdc_clock_gate`` on the kit's integrated clock gate with its test enable on ``test_scan_en``. Synthesis infers no further gates. The power-virus setting holds every gate open and makes every idle macro port read in every cycle.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, captured as ``0001``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE (after reset)
     - ``0001``
     - 32 bits, ``0x00001001``: version 0, part 0x0001, manufacturer field 0 (set at integration), bit 0 set
   * - MBIST
     - ``0100``
     - 16 bits, below
   * - BYPASS
     - ``1111`` and every other code
     - 1 bit, captures 0

Instruction and data-register updates and ``test_tdo`` change on the falling edge of ``test_tck``. The MBIST register captures done in bit 0, busy in bit 1 and one fail bit per macro in bits 13:2 (bank 0 to 3 of page 0, bank 0 to 3 of page 1, the line macros of levels 1, 2 and 3, then the FIFO). Update-DR loads bit 0 of the shifted value into the run request. A rising run request starts a March C- run on all 12 macros at ``clk_core``, a falling one aborts it, and done and the fail bits hold until the next start or a core reset. Busy is high from the start of a run until done rises or the run is aborted. A run takes 1,282 ``clk_core`` cycles. After an Update-DR that raises the run request, the register reads done as 0 until the TAP has seen busy, so a previous run's result is never read as the new one. A run request that stays high through a core reset does not start a run until it falls and rises again, and ``test_mbist`` falling or a core reset during a run aborts it. The request, done and busy cross between ``clk_test`` and ``clk_core`` through synchronizers, and the fail bits are read only while done is high.

Memory BIST
-----------

With ``test_mbist`` high the wrappers connect every macro to the BIST sequencer, and the FIFO macro's write clock is switched to ``clk_core`` by a static clock mux. The sequencer runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) with all-zero and all-one words on all macros in parallel, and each wrapper compares its read data and keeps a sticky fail flag. The FIFO macro takes the addresses below 64. A single-port write leaves the macro's read data unchanged, and a 1R1W read at the same edge as a write of the same address returns the old word. Functional traffic is not served in the ``mbist`` mode, and a core reset is required after leaving it.

Throughput
==========

.. list-table::
   :header-rows: 1

   * - Stage, per 2,048-sample stripe
     - Worst case
   * - Output at two pixels per cycle
     - 1,024 cycles
   * - Lanes, eight planes, 4 lanes
     - 4,096 column decodes plus about 12 cycles of dispatch per code-block, about 1,120 cycles
   * - FIFO read, about 350 words
     - 350 cycles
   * - Fabric write at 800 MHz
     - about 440 core cycles
   * - Stripe period, first pixel to first pixel
     - at most 1,150 cycles

Size and lane count
===================

Each unit was synthesized on its own to the LVT cells at the slow corner by ``scripts/unit_cells.py`` (Yosys, ABC at 1,000 ps, no buffering), and the whole block by the flow's synthesis (``build/rdc/synth_stat.txt``, which adds about 6,400 buffers).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Lane with dequantizer, each
     - 7,352
   * - Parser
     - 1,566
   * - Configuration sets
     - 3,792
   * - Band buffer with its eight wrappers
     - 7,054
   * - Lifting levels 1, 2 and 3
     - 5,074, 3,942, 3,918
   * - Inverse VST
     - 9,501
   * - Ingress with the FIFO wrapper
     - 1,520
   * - TAP and memory BIST
     - 164 and 169
   * - Whole block, 4 lanes (``scripts/unit_cells.py``)
     - 60,939
   * - Whole block, 4 lanes (flow synthesis)
     - 74,516

Every lane count from 4 to 6 meets the stripe period in the bench's workload run: 1,137 cycles at 4 lanes, 1,024 at 5 and 6 (run records F-1 and F-3). Each lane adds about 7,400 cells, so 4 lanes is the count nearest the planned 50,000 cells, and ``LANES`` is 4. The margin on the period is then 13 cycles, and the model's schedule gives 1,122 to 1,140 cycles for 2 to 4 cycles of lane set-up per code-block. The lifting levels and the VST came out at about 22,400 cells against the plan's 9,000, which is why the block stays above 50,000 cells even at 4 lanes.

RTL freeze
==========

The RTL is frozen as of the first full pass to GDS (run B-3). Its netlist is the one that sets the outline given under Floorplan. A later change to ``rtl/`` needs a reason from a report, a review item or a failing test, and the run record that follows it names that reason.

The first full pass called for no RTL change. Its only structural finding, a second driver on each ``test_so`` port, came from the scan stitching and was fixed in the flow.

Floorplan
=========

Outline
-------

The die is a 3:2 rectangle whose core holds the synthesized cells, each flop counted as the scan flop that replaces it, about 0.4% of taps and the 12 macros at 53% utilization, with a margin of eight rows around the core. It was derived from the 4-lane netlist of runs P-1 and B-3 (13,489 um2 of cells and macros): the die is 208.98 x 139.32 um and the core 204.66 x 135.0 um. The outline is frozen with the RTL, and ``flow/floorplan.tcl`` keeps it for every later netlist.

Compressed data enters on the west edge and pixels leave on the east edge. ``s_axis_*``, ``clk_fabric`` and ``rst_fabric_n`` are on the west edge, ``pix_*`` and ``stat_error`` on the east edge, ``test_*`` on the south edge, and ``clk_core`` and ``rst_core_n`` on the north edge over the band-buffer channel.

.. list-table:: Macros
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - FIFO (``u_ingress.u_fifo_ram``)
     - flush with the west core edge
     - MY, pins east
   * - Page 0 banks (``u_bandbuf.page0_bank0`` to ``3``)
     - one column flush with the north edge, centre
     - MY, pins east
   * - Page 1 banks (``u_bandbuf.page1_bank0`` to ``3``)
     - one column 20 um east of page 0
     - R0, pins west
   * - Line macros (``u_lift_l1``, ``l2``, ``l3``)
     - one column against page 1's pin-free side, level 1 at the north edge
     - MY, pins east

Macros stay in R0 or MY, because their supply pins are horizontal M4 stripes that a turned macro could not reach from M5. Each macro is flush with a core edge, another macro or at least 14 um of rows, so every row keeps its taps.

Area by region
--------------

``scripts/region_density.tcl`` gives the cell area and density of each region. The figures are those of run P-1 at global placement and after detailed placement.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Free area (um2)
     - Density at global placement
     - Density placed
   * - West strip
     - FIFO, ingress, parser
     - 3,055
     - 42.9%
     - 43.4%
   * - Centre-west
     - lanes
     - 6,919
     - 47.4%
     - 48.0%
   * - Spine
     - banks, line macros and the channel between the pages
     - 1,729
     - 30.7%
     - 31.6%
   * - South strip
     - under the spine: a lane, TAP and BIST
     - 2,882
     - 45.9%
     - 46.7%
   * - East
     - lifting engines and VST
     - 9,079
     - 45.6%
     - 46.0%

Clock tree
----------

The core clock enters on the north edge above the spine. The farthest sinks are about 210 um away, so the insertion delay has little room under its cap of 350 ps. OpenROAD's tree builder makes the tree from LVT buffers (BUFx16f at the root, BUFx12f and BUFx16f below), with the clock wire model of M5 and clock nets on M4 to M7 with double spacing. Each unit's clock gate is moved to the centroid of its registers before the tree is built, so its subtree is short, and the builder balances the gated subtrees against the ungated register tree. The lane placement regions keep each lane's registers within about 58 x 45 um.

Three branches are built by hand, because the builder would leave them early or late:

- The macros' clock pins are taken off the tree before it is built. Each macro gets a buffer beside its clock pin, under one root buffer for the spine and line macros and one for the FIFO. Each root is fed from the tap of the ungated register tree that brings its macros to the registers' mean arrival.
- In memory BIST the FIFO's write clock comes from ``clk_core`` through the write clock mux. The mux gates are placed beside the write clock pin, and the mux's core input is fed from the tap that brings the write clock pin to the BIST registers' mean arrival.
- A register on a port path whose clock arrives more than 20 ps from the mean is moved onto a buffer of its own at the tap that brings it to the mean, since port budgets are taken from the mean arrival.

The tree's buffers and inverters are kept out of all later repair, so they stay LVT.

.. list-table:: Clock budgets, every corner
   :header-rows: 1

   * - Item
     - Limit
   * - Insertion delay, every core register and macro clock pin
     - 350 ps
   * - Skew over the same pins
     - 80 ps
   * - Trunk, root to tap
     - 150 ps
   * - Clock gate
     - 40 ps
   * - Tap to leaf
     - 160 ps

The fabric tree stays in the west strip and the test tree in the south strip.

Power grid and bumps
--------------------

The grid has M1 and M2 followpins, M5 and M6 straps that are denser over the spine channel, the lanes and the VST, and M7, M8 and M9 straps, with M8 and M9 carrying nothing but power. Supply enters from VDD and VSS bumps on M9 on a 50 um square lattice with the rails alternating in both directions, so each rail's nearest bumps are 71 um apart on the diagonal. Every site whose 20 um landing lies wholly on the die carries a bump. The lattice has a VDD site 10.5 um from the east edge and 13 um from the south edge, which fits three rows of sites and 12 bumps on the die. ``flow/bumps.tcl`` writes the bump map (``flow/bump_map.csv``) and sign-off's feed points on the M9 straps inside each landing (``signoff/power_sources.toml``).

The static drop must stay within 3% per rail at 1.25 times the power-virus power, so within 2.4% at the power-virus power itself, at the slow corner (0.63 V). Every macro counts as accessed in every cycle: 2.0 mW per band-buffer bank, 2.5 mW per line macro and 1.5 mW for the FIFO, 25.0 mW in all.

The power-virus workload is the bench's workload run with the power-virus setting in every configuration set. Every lane decodes eight-plane code-blocks of alternating-sign noise. Over the run's output window, from the first to the last pixel beat, every macro is accessed and every clock gate is open in every cycle, and every lane is busy in at least 85% of the cycles, since four lanes share 4,096 column decodes a stripe in at most 1,150 cycles and the last stripe leaves after decoding has ended. ``make activity`` counts these and fails below them.

Unit interfaces
===============

Every unit is clocked by ``clk_core`` (the ingress write side by ``clk_fabric``, the TAP by ``test_tck``) and reset by the synchronized active-low reset of its domain (``rst_n``). Units that idle gate their own clock through ``rdc_clock_gate`` and take ``test_scan_en`` and ``virus`` for it. A valid/ready pair transfers in a cycle where both are high. Pages are used alternately, starting with page 0 after reset, so every level follows the stripes by toggling its own page pointer.

.. list-table:: Ingress to parser
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``word_valid``, ``word_ready``
     - 1
     - FIFO read handshake
   * - ``word_data``, ``word_last``
     - 64, 1
     - stream word and its ``tlast``
   * - ``flush``
     - 1
     - one-cycle pulse when a fabric reset flushes the FIFO

.. list-table:: Parser and configuration
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``config_open``
     - 1
     - pulse: copy the current set into the other set
   * - ``config_write``, ``config_section``, ``config_index``, ``config_data``
     - 1, 2, 2, 64
     - write one payload word of a section into the other set
   * - ``frame_accept``
     - 1
     - pulse: a frame header is accepted, the other set becomes current if it was opened
   * - ``config_flush``, ``config_lost``
     - 1, 1
     - pulse: mark every section missing, or the section in ``config_section``
   * - ``config_current``, ``config_opened``, ``config_complete``
     - 1, 1, 1
     - current set, next set opened, every section received
   * - ``stripe_open``, ``stripe_open_tag``
     - 1, 1
     - pulse: a stripe has been granted its page, and its set
   * - ``stripe_bank``, ``stripe_bank_free``
     - 2, 1
     - output bank that the next grant takes, and that bank is not held
   * - ``stripe_close``, ``stripe_close_tag``
     - 1, 2
     - pulse: a stripe's last beat has been accepted (VST), and its bank
   * - ``shift_set0``, ``shift_set1``
     - 40
     - band shifts, 4 bits a band
   * - ``offset_set0``, ``offset_set1``
     - 160
     - reconstruction offsets, 16 bits a band
   * - ``channel_bank0`` to ``channel_bank2``
     - 256
     - output bank's channel k in bits 64k+63:64k, as in the configuration payload
   * - ``phase_bank0`` to ``phase_bank2``
     - 2
     - output bank's Bayer phase, px in bit 0 and py in bit 1
   * - ``ceiling_bank0`` to ``ceiling_bank2``
     - 1
     - output bank's ceiling bit r
   * - ``virus``
     - 1
     - power-virus setting of the current set

.. list-table:: Parser to lanes (``dispatch_*`` and ``load_data`` shared, valids one-hot)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lane_busy``
     - LANES
     - rises in the cycle after ``dispatch_valid`` and falls in the cycle after the grant of the last word, or after the last payload word if that comes later
   * - ``dispatch_valid``
     - LANES
     - pulse: start a code-block in that lane
   * - ``dispatch_band``, ``dispatch_index``, ``dispatch_planes``, ``dispatch_length``
     - 4, 3, 4, 4
     - code-block header fields
   * - ``dispatch_shift``, ``dispatch_offset``, ``dispatch_page``
     - 4, 16, 1
     - band shift and offset of the stripe's set, page of the stripe
   * - ``load_valid``, ``load_data``
     - LANES, 64
     - payload words, exactly ``dispatch_length`` of them after the dispatch, not always in consecutive cycles and never in the cycle of ``dispatch_valid``

.. list-table:: Lane to band buffer (one set per lane)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``wr_valid``, ``wr_ready``
     - 1
     - write request and grant
   * - ``wr_page``, ``wr_bank``, ``wr_address``, ``wr_band``
     - 1, 2, 7, 4
     - target of the word and its band for the completion count
   * - ``wr_data``
     - 64
     - four dequantized coefficients

.. list-table:: Parser and band buffer
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``stripe_request``, ``stripe_grant``
     - 1
     - claim the next page for a new stripe
   * - ``stripe_bank``, ``stripe_bank_free``, ``stripe_first``
     - 2, 1, 1
     - output bank of the stripe, the grant waits while it is held, first stripe of its frame
   * - ``stripe_page``
     - 1
     - page granted

.. list-table:: Band buffer and lifting level L
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``page_ready``
     - 2
     - per page: the bands of level L are complete
   * - ``page_tag``, ``page_first``
     - 4, 2
     - per page: output bank (2 bits) and first-stripe flag of the stripe in it
   * - ``page_done``, ``page_done_page``
     - 1, 1
     - pulse: level L has read its last word of that page
   * - ``read_valid``, ``read_ready``
     - 1
     - read request and grant
   * - ``read_page``, ``read_row``, ``read_column``
     - 1, 2, 5
     - position; every band of the level at that position is read at once
   * - ``read_data``
     - 256
     - one cycle after the grant: LL3 (level 3 only), HL, LH and HH words in bits 63:0, 127:64, 191:128 and 255:192

.. list-table:: Between lifting levels and to the VST
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ll_valid``, ``ll_ready``, ``ll_data``
     - 1, 1, 64
     - LL rows of the next level in raster order, four samples a word, from the producing level's queue
   * - ``pixel_valid``, ``pixel_ready``, ``pixel_data``
     - 1, 1, 32
     - level 1 output, two samples (even column in bits 15:0)
   * - ``pixel_row``, ``pixel_first``, ``pixel_last``, ``pixel_tag``
     - 3, 1, 1, 2
     - stripe row, first beat of a frame, last beat of a stripe, output bank

.. list-table:: Memory BIST bus (broadcast to every wrapper)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bist_enable``
     - 1
     - ``test_mbist``: the wrapper connects its macro to the bus
   * - ``bist_write``, ``bist_read``, ``bist_address``, ``bist_data``
     - 1, 1, 7, 64
     - one operation a cycle; a 64-word macro ignores addresses from 64 up
   * - ``bist_expect``
     - 64
     - expected word of the read issued in the same cycle; the wrapper compares one cycle later
   * - ``bist_clear``
     - 1
     - clears the sticky fail flag at the start of a run
   * - ``bist_fail``
     - 1
     - sticky fail flag of the wrapper
