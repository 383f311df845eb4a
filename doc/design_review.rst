=============
Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it. Each row below is a fault that was shown with a failing case, and the specification carries every fix. Rows R-11 to R-15 come from a second review of the plan, rows E-1 to E-9 from the review of the plan of ECO 1 (Bayer phase), which worked its cases through the changed sections of the specification and the ECO plan alone, and rows S-1 to S-13 from the review of the spare plan and the plan of ECO 2 (pixel ceiling), on the same terms. The last column names the test or run that covers the case. Where that test has not yet run on the design, the closing column of the run table in ``runs/`` says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - A page holds exactly one stripe in four banks of 128 words. Choosing the bank by code-block index gives two banks 136 words (or one bank 176), and puts the HL1, LH1 and HH1 words of one position in one bank.
     - high
     - Words are interleaved by band, row and word column, bank (b + r + w) mod 4, with a fixed address per word. Every bank takes 128 words, and the three level-1 detail words of a position lie in three banks.
     - Model test of the bank fill per stripe. Every bench stripe fills a full page, the workload included.
   * - R-2
     - The last stripe of frame f is still in the lanes when frame f+1's header is parsed. With one shadow set it is decoded with f+1's settings. Draining instead costs about 2,000 cycles per frame boundary, over the 1,150-cycle period.
     - high
     - Two configuration sets and a one-bit set tag on every stripe and code-block. The dequantizer takes its values at dispatch, and the VST switches on the new frame's first beat.
     - Bench runs ``workload`` and ``frames``, each across frame boundaries with every setting changed.
   * - R-3
     - A zero-plane HH1 code-block never writes its words, so level 1 waits forever or outputs stale coefficients. A truncated, oversized or malformed packet, or a fabric reset mid-stripe, leaves the stripe incomplete and the pipeline hung.
     - high
     - Every word of a stripe is written exactly once. Zero-plane code-blocks write zeros, and an abandoned stripe is completed with zero-plane code-blocks while ``stat_error`` pulses and the parser drops to the next frame header.
     - Bench runs ``planes`` and ``errors``, each followed by a frame that must decode exactly.
   * - R-4
     - A core reset alone of 3 ns with write pointer 40 and read pointer 35 lets the fabric flush move the Gray pointer from 40 to 0 in one edge, which the core can sample as 32, while ``s_axis_tready`` stays high.
     - high
     - Four-phase flush handshake between the FIFO sides, and ``s_axis_tready`` low from the first sight of either reset until the handshake ends.
     - Bench runs ``core_reset``, ``fabric_reset`` and ``tap``, and the ingress handshake check.
   * - R-5
     - In ``shift`` the clocks share one source, so fabric-to-core paths are timed as synchronous. A path from the short fabric tree into a core flop deep in its tree fails hold by about 190 ps at SS.
     - medium
     - The shift SDC keeps every crossing's ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, with the reason beside them.
     - ``signoff run --only timing`` in ``shift`` at both corners on the routed database.
   * - R-6
     - The band-buffer spine draws about 17 mW in about 5,000 um2 under one bump cell per rail. Scaled from a measured case it reads 2.8% to 5.7% drop against 2.4% at power-virus power.
     - high
     - Bump offset fixed at the first floorplan, denser straps over the spine, an IR estimate at the first placement, and a split of the pages if the spine reads above about 2%.
     - IR estimate at the first placement, then sign-off's ir check with the power-virus workload.
   * - R-7
     - The kit's macro Liberty charges 1.345 pJ per clock edge, about 44 mW for the 12 macros, on top of the stated macro powers, and the planned traffic accesses a bank in only about 12% of cycles.
     - medium
     - Power and IR read a run-time copy of each macro's Liberty without internal power, made by the Makefile. The power-virus setting makes every idle macro port read in every cycle.
     - Sign-off's power figure ``macro_power_mw`` of 25.0, and the workload run with every macro enable high.
   * - R-8
     - 11,500 um2 in a 186 x 124 um core is 49.9%, not 53%. With the spine and the line macros flush with the north edge, the lanes' region reaches 62 to 68% at first placement while the west and south strips hold 11 to 14%.
     - medium
     - Core of about 180 x 120 um, parser in the west strip, one lane and the BIST under the spine, the line macros in one column east of page 1. Area by region in the specification.
     - The floorplan check in CI and the density map per region at global placement.
   * - R-9
     - The farthest sinks are about 210 um from the root. With a BUFx12 trunk, three fan-out levels and a clock gate, insertion is 337 to 357 ps against 350, and stock gated branches skewed 84 ps.
     - medium
     - Unit-level clock gates only, each at a trunk tap with a balanced subtree, large trunk buffers outside the spine, and stage budgets (trunk 150 ps, gate 40 ps, tap to leaf 160 ps).
     - The insertion and skew script after the clock tree, at every corner.
   * - R-10
     - Coding bands of fewer than four rows one band column per scan column takes 5,632 column decodes per stripe instead of 4,096, about 1,232 cycles a stripe with 5 lanes.
     - medium
     - Level-2 and level-3 bands are packed four coefficients to a scan column.
     - The model's cycle schedule, then ``FIGURE stripe_cycles`` of the workload run.
   * - R-11
     - After an error the parser drops everything up to the next frame header, including the configuration packets of frame N+1, which then decodes with old settings and no error. A flush of a FIFO that held N+1's configuration does the same.
     - high
     - Configuration packets are checked and applied while the parser discards. After a core reset or a FIFO flush a frame header is accepted only once every configuration section has been received again. Otherwise the frame is rejected with an error pulse.
     - Bench runs ``errors`` and ``fabric_reset``.
   * - R-12
     - A core reset alone in the middle of a packet flushes the FIFO, and the master's next beat is payload word 5, which the reset parser takes as a header. A payload word can match a header.
     - high
     - The fabric side tracks packet boundaries through a core reset and discards the rest of an interrupted packet up to its ``tlast`` before writing the FIFO again. A fabric reset restarts the stream at a header.
     - Bench run ``core_reset`` with the reset inside a packet.
   * - R-13
     - With both pointers at 37, a fabric reset zeroes the write pointer as its request rises. The Gray bits and the request cross through separate synchronizers, so the core can see the changed pointer a cycle before the request and read stale word 37. RTL simulation and structural crossing checks both miss it.
     - high
     - The side in reset freezes its pointer and raises the request. It zeroes the pointer only after the acknowledge, and drops the request only once the zeroed pointer has passed the other side's synchronizer.
     - The ingress handshake check, whose synchronizer model lets pointer bits and request arrive a cycle apart.
   * - R-14
     - Frame 3 arrives after a partial configuration or none. With one set per frame in turn it decodes with frame 1's settings, while a user expects frame 2's. The plan allows both readings.
     - medium
     - Settings persist. The first configuration packet after a frame header copies the current set into the other set before writing it, and a frame header without configuration keeps the current set.
     - Bench run ``frames`` and the model tests of persistence.
   * - R-15
     - A fabric reset between a frame header and its first stripe leaves the frame's set marked in use forever, since a set is freed only by its last stripe. A second such reset loses the other set, and the next configuration packet stalls the parser until a core reset.
     - high
     - No stripe holds a set. Each stripe holds one of three output banks from its page grant until its last beat, and a configuration packet never waits, so a frame without stripes holds nothing.
     - Bench run ``fabric_reset`` with two such resets in succession, followed by a frame that must decode.
   * - E-1
     - Each column swap adds a mux level at the ``in_x`` and ``result`` endpoints, and each swap select drives 32 mux inputs across the VST. Copied cells keep their synthesis sizes, and the plan has no repair step, against a worst setup slack of +29.6 ps in release 1.1.
     - high
     - Release 1.1's sign-off parasitics give +433 ps at the ``in_x`` data pins and +103 ps at ``pix_data`` and ``skid_data``. After placement the ECO runs repair_design and setup and hold repair on the new logic only, with every start cell and untouched net held.
     - ``signoff run signoff/rdc_bayer.toml``, timing and electrical checks in every mode.
   * - E-2
     - Scan insertion before placement can put a new flop far from its chain neighbour, and one inverting flop more flips the chain's polarity.
     - medium
     - Each phase register is placed at the power-virus register of its set, on the same clock leaf and scan enable, and the four are inserted as one string after the first of those. Four inverting flops keep the chain's polarity.
     - ``make signoff``: scan shift through all eight chains of the ECO netlist, and hold in the ``shift`` mode.
   * - E-3
     - A signal and its buffered copies have one signature. Taking the root of ``config_data`` at the parser would hang 140 um of wire on a signed-off net.
     - medium
     - Of the nets that carry a value, the one whose driver lies nearest the new cell is taken. Clock, scan and test nets are never taken, and a value found only inverted gets an inverter.
     - ``equiv`` against the resynthesized netlist, and the timing and electrical checks.
   * - E-4
     - The specification let a rejected frame header end the open set, so that a later packet would copy the current set over a phase already written.
     - medium
     - Only an accepted frame header (or a core reset) ends the open set, as the design already behaves. The specification says so.
     - Bench run ``frames``, case ``phase_errors``, in which a rejected header stands between two control packets.
   * - E-5
     - The routed database is filled, so locking every start cell leaves no site for the new cells.
     - low
     - Fill is lifted before placement and put back where no new cell covers it, and the gaps get new fill.
     - Placement, DRC and LVS checks of ``signoff/rdc_bayer.toml``, and its ``frozen`` check.
   * - E-6
     - A sweep of every cell that drives nothing would also remove taps, fill and cells that already float.
     - low
     - Only the old cones of the moved data pins are swept, back to any gate that still has a load. Cells without an output are never removed.
     - ``frozen`` check (every removed cell listed), DRC and LVS.
   * - E-7
     - With register next states as the only compare points, a change that reaches a port or macro pin is missed, and a rare function such as a 12-input AND looks constant on 1,024 patterns.
     - low
     - Macro inputs, clock gate pins and output ports are compared too, macro outputs are random, and a stop net needs at least 16 ones and 16 zeros in 1,024 patterns.
     - ``equiv`` and ``rtl`` of ``signoff/rdc_bayer.toml``.
   * - E-8
     - Equivalence alone leaves shift, timing, electrical rules, antennas, DRC, LVS, drop and the gate-level bench of the ECO netlist unchecked, and the hand-off views would stay those of release 1.1.
     - medium
     - ``signoff/rdc_bayer.toml`` runs every check with the same limits, ``make signoff`` runs the project's own checks on the ECO database and netlist, and ``make views`` writes the ECO's views.
     - ``make signoff`` and ``make views``.
   * - E-9
     - The specification said that any malformed configuration packet marks its section missing. A packet of the wrong length fails its header checks, writes nothing and leaves the section received, in the design and the model alike.
     - low
     - The specification names the two cases apart. The design is unchanged.
     - Bench run ``frames``, case ``phase_errors`` (a control packet of length 2).
   * - S-1
     - The spare table lists 21 spares, while the plan counted 23, so a cluster is 42 cells and 3.22 um2 and 54 clusters add 2,268 cells and 1,134 tie nets. A cell goal of 2,530 would pass five clusters that were never planned.
     - medium
     - Figures and goals corrected to 2,310 cells and 1,350 nets.
     - ``frozen`` and ``goals`` of ``signoff/rdc_spares.toml``.
   * - S-2
     - The 2% budget was asserted without the cell area that it depends on.
     - medium
     - The plan states ECO 1's 11,378.3 um2 of cells (fill, taps and macros excluded), and the coverage check prints the ratio with its denominator.
     - ``make spare-coverage``.
   * - S-3
     - Interior clusters are covered by their neighbours, so the 2.4 um margin binds only at the core edges. A corner cluster packed 3 um inward leaves its corner 25.6 um from any cluster.
     - low
     - The coverage check measures every site of the final layout, corners included, and fails on a hole.
     - ``make spare-coverage`` and its self-test case with a missing corner cluster.
   * - S-4
     - A compare built from NOR3 alone takes every NOR3 of six clusters, four of them 40 um from the output registers, and leaves the east edge without a complete cluster.
     - medium
     - The compare mixes NOR3, NAND3 and NOR2, from about three clusters. The coverage that remains after ECO 2 is measured with the used spares counted as logic and recorded.
     - ``spare_coverage.py --used`` on ECO 2's layout.
   * - S-5
     - The plan's timing claim for ECO 2 ignores wire length and slew. An xp33 gate reaches the 320 ps transition limit at about 51 um of route, and the ceiling wire runs about 110 um.
     - medium
     - The ceiling select is placed beside ``out_tag``, so only the static ceiling nets cross the block. Paths are measured on the routed database, and spare buffers are the fix where one misses.
     - ``slack`` and ``electrical`` of ``signoff/rdc_ceiling.toml``.
   * - S-6
     - The ceiling registers launch paths to ``pix_data[0]`` and ``pix_data[16]`` from the configuration sets' leaf, which the 20 ps rule for port registers does not cover.
     - medium
     - The arrival of the leaf against the port registers' mean is measured on ECO 2's database. A metal-only change cannot add the buffer of the frozen flow, so a miss is listed with its figure.
     - ``clocks`` of ``signoff/rdc_ceiling.toml``.
   * - S-7
     - Rerouting the configuration sets' clock leaf could move the arrival of every sink on it, not only the two new ones.
     - medium
     - The leaf is routed again with its own rule on M4 to M7, and the clock check compares insertion and skew.
     - Clock check of ``make signoff-ceiling``.
   * - S-8
     - The spare stage keeps existing wires but its net goal allows 200 ripped-up neighbours, which could include a clock net.
     - medium
     - The plan says that the router may rip up neighbours, and the frozen check keeps the clock tree.
     - ``frozen`` of ``signoff/rdc_spares.toml``.
   * - S-9
     - The ECO 2 patch list did not renew the chain listing, the shift simulation's chain lengths or the chain table.
     - medium
     - ``ceiling_edit.py`` writes the chain listing with both registers, from which the shift simulation and the chain table are made.
     - Scan shift of ``make signoff-ceiling`` and ``make views``.
   * - S-10
     - The unused spare flops are on no chain and no clock, against the scan section's rule that every flop is on a chain.
     - medium
     - The specification's scan section excepts the unused spare flops.
     - Scan shift and ``slack``/``constrained`` of ``signoff/rdc_spares.toml``.
   * - S-11
     - The ceiling registers keep their spare names, so a name-based pairing with ``ceilings[0]`` and ``ceilings[1]`` finds no partner.
     - medium
     - The equivalence check pairs renamed registers by their next state. A failure would show in the check's list of points not proved.
     - ``equiv`` of ``signoff/rdc_ceiling.toml``.
   * - S-12
     - The net count of ECO 2 was loose (32 register nets change, one clock leaf, and each used spare gives one new net).
     - low
     - The derivation is recounted at 100 nets, under the goal of 140.
     - ``frozen`` of ``signoff/rdc_ceiling.toml``.
   * - S-13
     - The clusters hold no tie-high, so a spare used with fewer inputs than it has cannot hold its free input high.
     - low
     - A free input is joined to a used input of the same gate, or driven high by a spare inverter from the tie net of the cluster. ECO 2 uses every input.
     - ``ceiling_wire.tcl`` stops if a used spare keeps a pin on a tie.
