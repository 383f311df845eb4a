=================
Integration notes
=================

Leverkusen-RDC is delivered to the camera SoC as one hard block, ``rdc``, a rectangle of 208.98 x 139.32 um in ASAP7. Its signals route on M1 to M7, and M8 and M9 carry only its own power grid, which the SoC feeds from 12 bumps on M9. Its pixel port on the east edge faces the ISP front end. What the ports do is specified in the Interface manual. This manual gives what the SoC needs to place, clock, reset, test and power the block.

The block to tape out is release 1.3 (run B-17, run record "B-17: clock tree corrections and a second repair round on B-16"), laid out anew from RTL that holds the Bayer phase, the pixel ceiling and the output banks (section Release 1.3). The figures in the sections before it come from run B-11 (commit fe9cbf2, release 1.1, run record "B-11: release 1.1, the ECO stage's build again on a new machine") unless they name run B-14 or run B-17, and the pin and scan chain tables are release 1.2's; the section Release 1.3 says what differs. The views of release 1.3 have not been written yet, so its timing arcs, latencies and SPEF are not given here. What is still open is listed under Known limits.

Views
=====

``make views`` writes the views into ``build/views/`` from the final files of the flow (``build/rdc/final.odb``, ``final.v`` and ``final.gds``), and those of ECO 1's database, release 1.2, into ``build/views/eco/`` from ``build/eco/bayer_phase/`` (section ECO 1 below). ``VIEWS_SOURCE=DIR`` takes them from a saved copy of a run instead, and ``VIEWS_OUT=DIR`` moves the output.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Abstract
     - ``rdc.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, every layer from M1 to M9 blocked over the whole block
   * - Timing, SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - ``rdc_ss.lib``, ``rdc_tt.lib``, ``rdc_ff.lib``
     - ``write_timing_model`` in an OpenROAD run of its own for each corner, with only that corner's Liberty loaded
   * - Parasitics
     - ``rdc_ss.spef``, ``rdc_tt.spef``, ``rdc_ff.spef``
     - ``extract_parasitics`` with the kit's extraction rules, in the same run as the corner's timing view
   * - Netlist
     - ``rdc.v``
     - the flow's scan-inserted netlist, without fill, decap and tap cells
   * - Layout
     - ``rdc.gds``
     - the flow's GDS
   * - Constraints
     - ``rdc_func.sdc``, ``rdc_shift.sdc``, ``rdc_mbist.sdc``
     - the block's constraints of each mode, as signed off
   * - Constraints of the timing views
     - ``rdc_model.sdc``
     - generated from the ``func`` constraints without their ``set_driving_cell`` lines
   * - Slack and clock latency of each corner
     - ``rdc_ss.txt``, ``rdc_tt.txt``, ``rdc_ff.txt``
     - the same run as the corner's timing view

The timing views describe the ``func`` mode. They are written without the port drivers of the block's own constraints, because ``write_timing_model`` would add the clock port's driver to every arc, and the SoC's own drivers take their place. The constraints' 5% OCV derate and the 10% derate on the macros stay in every arc. The kit's extraction rules hold one process corner, so the three SPEF files carry the same parasitics.

The OpenROAD runs repeat when the content of their inputs changes (the final database, ``rdc_model.sdc`` and the scripts), with their digests in ``build/views/hash/``. The netlist, GDS and SDC copies follow file dates. On the database of run B-11 the whole target took about two minutes with ``FLOW_THREADS=4`` and ``-j 3``, beside the release run.

Placement and pins
==================

Pin positions are given for the block in R0. The pins lie on the die edge, on M4 on the west and east edges and on M5 on the north and south edges. Positions count from the lower left corner of the die. The stream port is on the west edge, the pixel port and ``stat_error`` on the east edge, ``clk_core`` and ``rst_core_n`` on the north edge over the band-buffer spine, and the test pins on the south edge.

.. include:: integration_pins.rst

``make integration-tables VIEWS_RUN_NAME=RUN`` renews this table and the scan chain table from a run's final database and chains (``scripts/views_pins.tcl`` and ``scripts/views_chains.py``).

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Edge
     - Frequency
     - Relation
   * - ``clk_core``
     - ``clk_core``
     - north
     - 1.0 GHz (100 MHz in scan shift)
     - asynchronous to the others, except in scan shift
   * - ``clk_fabric``
     - ``clk_fabric``
     - west
     - 800 MHz (100 MHz in scan shift)
     - asynchronous to the others, except in scan shift
   * - ``clk_test``
     - ``test_tck``
     - south
     - 100 MHz
     - asynchronous to the others

Each clock has its own tree inside the block. The table gives, for each corner, the least and the most latency from the clock port to a register clock pin, from the ``make views`` reports on the database of run B-11 (``rdc_ss.txt``, ``rdc_tt.txt`` and ``rdc_ff.txt``). They are reported without the OCV derates and without a port driver, as in the timing views. The least comes from the early analysis and the most from the late one. The mean arrival is the reference of the port budgets in the Interface manual (section Port timing), as measured by ``signoff run signoff/rdc.toml`` in run B-11. It includes the driver that the block's constraints put on each clock port (``BUFx4_ASAP7_75t_R``, and ``BUFx2_ASAP7_75t_R`` on ``test_tck``), so it can lie above the latency without a driver.

.. list-table:: Clock latency inside the block (ps), run B-11
   :header-rows: 1

   * - Clock
     - Corner
     - Least
     - Most
     - Mean arrival with the port driver
   * - ``clk_core``
     - SS
     - 191.8
     - 273.2
     - 262.5
   * - ``clk_core``
     - TT
     - 150.0
     - 218.8
     - 202.3
   * - ``clk_core``
     - FF
     - 126.7
     - 188.7
     - 169.1
   * - ``clk_fabric``
     - SS
     - 182.7
     - 195.1
     - 212.6
   * - ``clk_fabric``
     - TT
     - 139.1
     - 148.7
     - 158.4
   * - ``clk_fabric``
     - FF
     - 114.6
     - 122.8
     - 129.1
   * - ``clk_test``
     - SS
     - 104.7
     - 137.3
     - 147.4
   * - ``clk_test``
     - TT
     - 81.0
     - 105.6
     - 108.2
   * - ``clk_test``
     - FF
     - 67.8
     - 88.0
     - 86.6

The specification caps the insertion delay of ``clk_core`` at 350 ps and its skew at 80 ps at every corner, so that the ISP front end can balance against it. The least and the most latency in the table span the clock pins of the macros as well as the registers, with both edges' early and late analysis, so their difference is wider than the skew of the specification, which the project's clock check measures as the spread of the mean arrivals (run B-11: 67.3 ps at SS and 52.0 ps at FF). The timing views include each tree's latency in their arcs, and give it as the clock pin's clock-tree-path values, against which a clock tree tool of the SoC can balance.

Resets
======

Each clock domain has its own active-low reset. ``rst_core_n`` and ``rst_fabric_n`` are sampled by a two-stage synchronizer of their own clock and act from the second or third rising edge after the pin changes. Each must be held low for at least two cycles of its running clock. ``test_trst_n`` resets the TAP asynchronously.

At power-up the SoC asserts all three resets with the clocks running, and holds ``rst_core_n`` for at least 6 ``clk_core`` cycles and ``rst_fabric_n`` for at least 6 ``clk_fabric`` cycles. The two may be released in either order. The FIFO between the two domains leaves its flush through a handshake of its own, and ``s_axis_tready`` stays low until that handshake has ended. Before the first frame header the SoC sends all four configuration sections, because a frame header is rejected while the configuration is incomplete.

Either functional reset may also be asserted alone at any time, in mid-traffic too. The Leverkusen-RDC decoder specification (section Resets) gives the full behaviour.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - The SoC then
   * - ``rst_core_n``
     - Stripes in flight are lost, ``pix_valid`` is low during the reset, the FIFO is flushed and both configuration sets lose their sections. The stream beats accepted in the two or three ``clk_fabric`` cycles before the fabric side sees the reset are lost, and the rest of a packet cut by the reset is accepted and dropped.
     - sends the configuration again and restarts at a frame header.
   * - ``rst_fabric_n``
     - The FIFO is flushed, an open stripe is completed with zeros and leaves in full, ``stat_error`` pulses if a frame was unfinished, and every configuration section is marked missing. Stripes already dispatched leave unchanged.
     - restarts the stream at a packet header, sends the configuration again and starts a new frame.
   * - ``test_trst_n``
     - The TAP returns to Test-Logic-Reset and a memory BIST run is aborted. Decoding carries on.
     - nothing.

Modes
=====

The block has three modes, each with its own constraints. ``test_mode``, ``test_scan_en`` and ``test_mbist`` select the mode and are held at constants by the constraints of every mode, so no path from them is timed. The SoC must change them only while ``clk_core`` and ``clk_fabric`` are stopped.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_scan_en``
     - ``test_mbist``
     - ``test_si``
     - Clocks and resets
   * - ``func``
     - 0
     - 0
     - 0
     - 0
     - all three clocks at speed, asynchronous
   * - ``shift``
     - 1
     - 1
     - 0
     - scan data
     - ``clk_core`` and ``clk_fabric`` from one 100 MHz source, ``rst_core_n`` and ``rst_fabric_n`` high
   * - ``mbist``
     - 0
     - 0
     - 1
     - 0
     - as ``func``

Scan test
---------

To enter scan shift, the SoC's clock controller stops ``clk_core`` and ``clk_fabric``, the SoC sets ``test_mode`` and ``test_scan_en`` to 1 with both functional resets high, and the controller then drives both clock ports from the 100 MHz test clock. ``test_scan_en`` is also the test enable of every clock gate. ``test_so`` is gated by ``test_mode`` and stays low in the other modes. Capture cycles between shifts are not a signed-off mode of their own. To leave, the clocks are stopped again, ``test_scan_en`` and ``test_mode`` return to 0, and the power-up reset sequence follows, because every flop then holds scan data.

Every flop of the core and fabric domains is on one of eight chains, which never mix the two clocks. Each scan flop passes its inverted output to the next, so a chain of odd length delivers its scan-in data inverted. ``make scan-shift`` shifted a pattern through every chain of the final netlist of run B-11, and of run B-14's ECO netlist, with no mismatch.

.. include:: integration_chains.rst

The table is release 1.2's (run B-14, ECO database): its longest chain, chain 4, takes 1,634 shift cycles, 16.34 us at 100 MHz. In release 1.1 (run B-11) chain 4 had 1,630 flops and the chains 11,578 in all.

Memory BIST
-----------

Memory BIST runs March C- on all 12 macros in parallel at ``clk_core`` and is driven through the TAP:

#. With ``clk_core`` and ``clk_fabric`` stopped, set ``test_mbist`` to 1, then restart them. The core must be out of reset.
#. Load the TAP instruction MBIST (``0100``), then shift the 16-bit MBIST register with bit 0 set. Update-DR raises the run request and starts the run.
#. Capture and shift the register until bit 0 (done) reads 1. Bits 13:2 then hold one fail flag per macro, in the order of the Interface manual (section Test access port).
#. Shift the register with bit 0 clear to drop the run request.
#. Stop the two clocks, set ``test_mbist`` to 0, assert ``rst_core_n``, restart the clocks and hold ``rst_core_n`` for at least six ``clk_core`` cycles. A core reset is required after the mode, because BIST has overwritten every macro, the FIFO included.

In the ``mbist`` mode the FIFO macro's write clock is switched to ``clk_core`` by a static clock mux, the core side serves no stream data, and the fabric side fills the FIFO and then holds ``s_axis_tready`` low. ``test_mbist`` falling, a core reset or a TAP reset (by ``test_trst_n`` or by TMS into Test-Logic-Reset) during a run aborts it.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Pins
     - Use
   * - ``test_tck``, ``test_tms``, ``test_tdi``, ``test_tdo``, ``test_trst_n``
     - IEEE 1149.1 TAP at up to 100 MHz, in every mode. The instruction register captures ``0001``, and IDCODE (``0x00001001``) is selected after a TAP reset.
   * - ``test_mode``, ``test_scan_en``
     - scan mode and shift enable, static
   * - ``test_mbist``
     - memory BIST mode, static
   * - ``test_si[7:0]``, ``test_so[7:0]``
     - scan chains 0 to 7, at 0 outside scan shift

Every test pin has a budget of 4 ns of the 10 ns test period, counted from the mean arrival of its clock.

Power
=====

Supply and bumps
----------------

VDD and VSS enter only from bumps on M9, on a 50 um lattice with the two rails alternating in both directions. Each bump has a landing of 20 um, and the block's analysis feeds each rail at points of its M9 straps inside the landings (140 points for VDD and 133 for VSS). The SoC must place its bumps exactly on this map (``flow/bump_map.csv``, written by ``flow/bumps.tcl``). Bump centres are in um from the lower left corner of the die, with the bump number in parentheses.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 48.48
     - 98.48
     - 148.48
     - 198.48
   * - 113.0
     - VSS (8)
     - VDD (9)
     - VSS (10)
     - VDD (11)
   * - 63.0
     - VDD (4)
     - VSS (5)
     - VDD (6)
     - VSS (7)
   * - 13.0
     - VSS (0)
     - VDD (1)
     - VSS (2)
     - VDD (3)

Power at the power-virus workload
---------------------------------

The power-virus workload is the bench run ``test=workload`` with the power-virus setting, in which every lane decodes eight-plane code-blocks, every macro is accessed in every cycle and every clock gate is held open. ``signoff run signoff/rdc.toml`` gave the following on the final database of run B-11, in the ``func`` mode at SS (0.63 V), over 38,836 ns of the workload.

.. list-table:: Power, run B-11, power-virus workload, SS
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Macros, the specification's figures (2.0 mW a bank, 2.5 mW a line macro, 1.5 mW for the FIFO)
     - 25.2
   * - Clock network
     - 9.9
   * - Sequential cells
     - 13.2
   * - Combinational cells
     - 7.0
   * - Total
     - 55.3

Of the 30.1 mW of the cells, 1.1 mW is leakage. The activity comes from a simulation without cell delays, so glitch power is left out. At 0.63 V the total is a mean current of 87.7 mA a rail.

Static IR drop
--------------

The block's share of the static drop is the specification's limit: 3% per rail at 1.25 times the power-virus power, which is 2.4% at the power-virus power, at SS. It is measured from ideal supplies at the block's bump landings, so the drop in the bumps, the package and the board is outside this share and adds to it. Static drop is proportional to the current, so the figures at 1.25 times the power are scaled from the sign-off analysis. The last column is how far the supply at the bumps may sag before the cells see 3%.

.. list-table:: Static IR drop, run B-11, at 0.63 V
   :header-rows: 1

   * - Rail
     - At power-virus power (sign-off)
     - At 1.25 times (scaled)
     - Limit at 1.25 times
     - Left for the supply at the bumps
   * - VDD
     - 6.86 mV, 1.09%
     - 8.58 mV, 1.36%
     - 18.9 mV, 3%
     - 10.32 mV, 1.64%
   * - VSS
     - 6.41 mV, 1.02%
     - 8.01 mV, 1.27%
     - 18.9 mV, 3%
     - 10.89 mV, 1.73%

The worst drop of VDD lies at the west edge at the FIFO macro, and that of VSS at the register tree's clock buffer ``clkbuf_2_3__f_clk_core_regs`` (111.5, 98.8 um), on the spine. The maps and a note on each hot spot are in the run record "Static IR drop, run B-10"; run B-11 drew the same maps, byte for byte, and the same notes.

ECO 1 (Bayer phase), release 1.2
================================

ECO 1 adds the Bayer phase to the configuration and is made by script on release 1.1's routed database (``build/eco/bayer_phase/``, ``signoff/rdc_bayer.toml``). Release 1.2 is that ECO database, built and signed off by run B-14 (run record "B-14: ECO 1 signed off, release 1.2"). The sections above give release 1.1's figures where release 1.2 has the same; what differs for integration is this:

- Configuration section 3, word 0, bit 1 is the column phase and bit 2 the row phase of the Bayer pattern, held in each configuration set like every other field (the specification's sections Configuration payload and Inverse VST and output). A stream that leaves both bits at 0 gives release 1.1's pixels bit for bit, and release 1.1 ignores the two bits, so one stream serves both.
- Chain 4 gains the four phase registers after ``u_config.virus_set[0]`` and grows from 1,630 to 1,634 flops, so the longest chain takes 1,634 shift cycles, 16.34 us at 100 MHz. The chains' ends, clocks and polarity stay as they are (section Scan test, whose table is release 1.2's).
- The timing views are written from the ECO database into ``build/views/eco/``, by ``make views`` beside release 1.1's, one OpenROAD run for each corner. Against release 1.1's views of the same corner, 28 of the 334 arcs at SS change by more than 2 ps, 14 at TT and 5 at FF. The one that matters is the setup constraint of ``pix_ready``, which now reaches the output stage's new selects: 137.5 ps (rise) and 117.8 ps (fall) at SS, against 62.8 and 45.6 ps in release 1.1; 73.3 and 64.8 ps at TT; 41.0 and 36.3 ps at FF. Clock-to-output of ``pix_valid`` and ``pix_data`` is up to 5.2 ps later at SS. The clock latencies of every corner are those of release 1.1 to 0.01 ps, and the abstract is the same file.

The ports, pins and their order, the outline, the macros and their places, the power grid and bump map, the clock tree, the resets, the modes and the test pins stay as they are, and the ``frozen`` check of run B-14 passed on each of them. The abstract (LEF) of release 1.2 is byte for byte release 1.1's. The power at the power-virus workload (55.3 mW at SS) and the static IR drop at 1.25 times it (VDD 1.36%, VSS 1.27%, with the same worst pins) are release 1.1's at that precision (run B-14).

Release 1.3
===========

Release 1.3 is laid out anew from RTL that holds the Bayer phase, the pixel ceiling and the output banks, on the same outline, grid, bump map and pin positions (run B-16, run record "B-16: the block laid out anew with the output banks, and the spare field", then run B-17, run record "B-17: clock tree corrections and a second repair round on B-16"). Its tape-out database is the flow's final database, ``build/rdc/``, and it carries no spare field. Run B-17's sign-off of it reads ``SIGNOFF PASS rdc: 28 passed``: setup +5.5 ps at SS and hold +5.1 ps at FF in every mode, clock slew at most 44.0 ps at TT, port-register skew 22.8 ps, and the mean ``clk_core`` arrival at the port registers 273.4 ps at SS, 210.4 ps at TT and 175.8 ps at FF. The project's clock check gives an insertion delay of 313.4 ps and a skew of 72.3 ps at SS, and 208.1 ps and 57.9 ps at FF. Power at the power-virus workload is 57.3 mW at SS, and the static IR drop at 1.25 times it is VDD 1.45% and VSS 1.19%. ``make views`` has not been run on it, so no timing view, latency table or arc comparison of release 1.3 is given here. What differs for integration from release 1.2 is this:

- Configuration section 3, word 0, bit 3 is the ceiling bit r. With r = 1 a pixel that would leave as 65,535 leaves as 65,534, with the setting of the stripe that is leaving, and with r = 0 the pixels are release 1.2's bit for bit. Release 1.2 ignores the bit, so a stream that leaves it at 0 serves both.
- A configuration packet that opens the next set is taken at once. Release 1.2 held it until no stripe of the other set was left in the pipeline, which could stretch the stripe period past 1,150 cycles at a frame boundary. The pixels are the same.
- ``pix_data`` is driven through the ceiling compare behind the output register, so its clock-to-output arcs include that compare.
- The scan chains are longer: seven ``clk_core`` chains of 1,746 flops and the ``clk_fabric`` chain of 172, 12,394 flops in all, so the longest chain takes 1,746 shift cycles, 17.46 us at 100 MHz. The chains' ends, clocks and the rule for their polarity are unchanged.
- The base layers hold no spare cells; release 1.2 had none either.

Known limits
============

Release 1.3's database (run B-17) reads SIGNOFF PASS and the project's own checks pass on it: the clock check, the SLVT share, the scan shift, the four-state check, the gate-level ``tap`` and ``mbist`` runs and the power-virus activity count. Its release run, ``signoff run signoff/rdc.toml --release`` at commit a209bb5, reads ``SIGNOFF PASS rdc: 30 passed``. Its views have not been written.

Run B-14 went from a clean checkout to SIGNOFF PASS for both the frozen database and the ECO database, and both release runs passed. Run B-11 went from a clean checkout to SIGNOFF PASS, and its release run passed too. Its views carry no timing, slew or layout miss, and the project's own clock check passes every item (insertion 280.5 ps and skew 67.3 ps at SS, every trunk at 148.0 ps or less). Its ECO stage added one hold buffer on ``test_si[7]`` and routed it and the detailed router's last leftover clock net, and the ECO router's own report holds no marker. Release 1.0 (run B-9, commit 7ac6403) was built with the ECO stage off and lacks that buffer; its views are replaced by those of release 1.1.

The other limits stand whatever the run:

- The TAP and its data registers are outside the scan chains, so their faults are not covered by scan test.
- The SRAM macros have typical views only. Their timing in the SS and FF views is the typical view with a 10% derate, and their power is the specification's stated figures, so every path through a macro, the power and the IR drop are estimates.
- The kit has no layout for the macros, so their cells in the GDS are empty.
- The timing views are of the ``func`` mode. The TAP pins have arcs in them, but ``test_mode``, ``test_scan_en``, ``test_mbist``, ``test_si`` and ``test_so`` have none, since the mode holds them at 0. Scan and BIST timing is given by the ``shift`` and ``mbist`` constraints on the netlist and SPEF.
- The constraints of every mode take their port budgets from the mean clock arrival through ``at_mean_arrival``, which the sign-off command's SDC helper provides. A tool without that helper needs the reference register written in.
- The IDCODE manufacturer field is 0 in the layout. Setting it needs a netlist change of the block.
- The abstract blocks M1 to M9 over the whole block, so the SoC routes no signal across it.
