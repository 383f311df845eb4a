# Leverkusen-RDC

Leverkusen-RDC is the compressed raw-image decoder at the input of a camera SoC's ISP. The ISP writes sensor frames to DRAM in a visually lossless compressed form, and this block reads them back over a 64-bit AXI4-Stream port and restores linear Bayer raw at two 16-bit pixels per core cycle. It decodes code-block bit planes in four parallel lanes, rebuilds each 256 x 8 tile stripe with three levels of the reversible 5/3 inverse lifting, and applies a per-channel inverse variance-stabilizing curve and black level. The block is `rdc`, one flat partition in ASAP7 at 1.0 GHz with about 50,000 cells and 12 SRAM macros.

![Final layout, cells coloured by unit](runs/b10-units.png)

The final layout of run B-10, cells coloured by unit: the four lanes west of and below the band-buffer spine, the ingress FIFO and the parser at the west edge, the configuration sets south of the spine, the lifting engines east of it and the VST at the south-east corner. The macros are outlined and named.

## Status

The RTL is frozen (see the specification's RTL freeze section). Run B-10 (record in `runs/b10-eco.rst`) ran `make signoff` on a clean checkout of commit 0552541 with an empty build folder, from synthesis through the ECO stage to GDS, and ended with `SIGNOFF PASS rdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` and exit status 0: setup and hold in every mode and corner, slew and capacitance, clock slew, routing and DRC, LVS, equivalence, gate-level simulation, IR drop and power all pass, and so do the project's own checks on the final database and netlist (clock check, scan shift, four-state check, gate-level `tap` and `mbist`, power-virus activity count, IR maps). The ECO stage, now in `make signoff`'s default path, added one hold buffer and routed it and the router's last leftover clock net clean: the ECO router's own report holds no marker.

Release 1.1 (commit fe9cbf2, run B-11, below) is the same flow built again from a clean checkout on a new machine: every stage, the sign-off run and the own checks gave B-10's figures, and its release run read `SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (exit status 0, 18 minutes). Release 1.1's hand-off views stay in `build/views/`; the integration notes now describe release 1.2 (below). Release 1.0 (commit 7ac6403, run B-9) was built with the ECO stage off and lacks the ECO's hold buffer.

Release 1.2 (run B-14, below) is ECO 1 (Bayer phase), made by script on release 1.1's routed database, and its database is the one to tape out. Run B-14 ran `make signoff` on a clean checkout of commit ed01b38 with an empty build folder: the frozen database came out byte for byte release 1.1's for the fourth time and read `SIGNOFF PASS rdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, the ECO database came out byte for byte run B-13's fifth ECO layout and read `SIGNOFF PASS rdc_bayer: 30 passed; not applicable: antenna, rebuilt, levels, record`, and the project's own checks passed on both final databases and netlists. Both release runs passed (`SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` and `SIGNOFF PASS rdc_bayer: 31 passed; not applicable: antenna, rebuilt, levels`).

A field of spare cells on ECO 1's database and ECO 2 (pixel ceiling), made in metal only on it, were built by run B-15 in the working build (section Spare cells and ECO 2 below). The spare database reads `SIGNOFF PASS rdc_spares: 30 passed`; ECO 2's layout missed two items, which `signoff/pending` lists with their fixes, and release 1.3 has not been made.

## Targets and results

Every figure below comes from run B-10, commit 0552541, unless the row names another run. Run B-11 (commit fe9cbf2, release 1.1) gave the same figures, and run B-9 (commit 7ac6403, release 1.0) the same at the precision shown.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Stripe period, first pixel to first pixel | at most 1,150 cycles | 1,137 cycles (4 lanes) | bench run `test=workload`, F-5; the same in B-10 sign-off |
| Bench runs on the RTL and on both netlists | all pass | 17 of 17 bench items on the RTL, gatesim 24 of 24 | B-10 sign-off, 0552541 |
| RTL line and branch coverage | 90% | 99.2% lines, 96.4% branches (3 of 3 items) | B-10 sign-off, 0552541 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; survivor 97 changes a value that nothing reads | B-10 sign-off, 0552541; F-8 |
| Power-virus workload | every macro and gate every cycle | 36,045 of 36,045 cycles for each, 1,088 eight-plane code-blocks | F-6; the same on run B-10's final netlist (`make activity`) |
| Die | at most 29,116 um2, aspect 1.49 to 1.51 | 208.98 x 139.32 um, 1.500 | B-10 sign-off (goals pass), 0552541 |
| Utilization | 53% at the first placement | 54% placed, 56% routed | B-10, 0552541 |
| SLVT share | at most 35% | 0.67% of 79,737 cells in the final database (0.4% at placement, B-4) | B-11 final database, `make slvt-check` (now in `make signoff`) |
| Setup slack, every mode and corner | not negative | +29.6 ps (`func` and `mbist` at SS) | B-10 sign-off, 0552541 |
| Hold slack, every mode and corner | not negative | +6.6 ps (FF) | B-10 sign-off, 0552541 |
| Slew and capacitance | Liberty and SDC limits | pass, 19 of 19 | B-10 sign-off, 0552541 |
| Clock slew | 60 ps at TT | 51.1 ps | B-10 sign-off, 0552541 |
| Port-register clock skew | at most 50 ps | 20.3 ps | B-10 sign-off, 0552541 |
| Core insertion delay, every corner | at most 350 ps | 280.5 ps SS, 190.0 ps FF (extracted) | B-10, own clock check in `make signoff`, 0552541 |
| Core skew, every corner | at most 80 ps | 67.3 ps SS, 52.0 ps FF (extracted); earlier attempts B-3 87.3 ps, B-4 105.5 ps, B-5 225.3 ps, B-7 87.4 ps | same |
| Clock stage budgets: trunk, gate, leaf | 150, 40 and 160 ps | trunk 119.3 to 148.0 ps, gate 20.3 to 31.3 ps, leaf 91.2 to 121.2 ps at SS (B-8: trunk 156.1 ps on the copy of `u_parser`'s gate) | same |
| Static IR drop at 1.25 times power-virus power | at most 3% per rail | VDD 1.36%, VSS 1.27% (at the power itself 1.09% and 1.02%, sign-off bar 2.4%) | B-10 sign-off and `make ir-notes`, 0552541 |
| Power, power-virus workload | reported | 55.3 mW at SS | B-10 sign-off, 0552541 |
| Routing | no violation | 0 in sign-off's router check and in the ECO router's own report (the detailed route left 1 M2 spacing marker to the VDD rail, which the ECO stage routed again) | B-10 sign-off, 0552541 |
| DRC | no class beyond a stock block's | none | B-10 sign-off, 0552541 |
| LVS | every pin on its net | pass | B-10 sign-off, 0552541 |
| Grid | every supply pin on its net | pass | B-10 sign-off, 0552541 |
| Scan shift through every chain, final netlist | all chains | 8 chains, 11,578 flops, no mismatch | B-10, `make scan-shift` in `make signoff`, 0552541 |
| No unknown control output after reset, final netlist | none | none after 3,382 core cycles | B-10, `make xprop` in `make signoff`, 0552541 |
| `tap` and `mbist` on the final netlist | pass | 12 of 12 | B-10, `make gatesim-final` in `make signoff`, 0552541 |
| ECO stage routes clean | no leftover marker | 0 markers (3, 1 and 0 after its passes 0 to 2); earlier attempts B-3 and B-8 did not converge | B-10, 0552541 |

The power and IR figures, and the slack of every path through a macro, are estimates: the SRAM macros have only typical timing views and no power of their own beyond the stated figures. `runs/` records each run, and `runs/signoff.csv` holds run B-10's sign-off figures as written by `signoff run --record`.

## ECO 1 (Bayer phase)

ECO 1 lets the channel of a pixel follow the sensor's Bayer phase: bits 2:1 of the control word carry the row and column phase, held in each configuration set (doc/eco_bayer_phase.rst). It is made the way a late change to a signed-off block is made. The frozen RTL, testbench, model, cases and flow stay as they are, and the patches in `eco/bayer_phase/` are applied to a copy under the build folder (`make eco-sources`). The patched RTL is synthesized with the frozen settings, `eco/bayer_phase/netlist_patch.py` finds by simulation which registers change and the few gates that change them (since commit 6cfdc13: 162 cells for 97 changed registers, 96 of them put right by one mux at the D pin that takes the partner register's next state, and 4 new scan flops; run B-12's patch had 283 gates and gave wrong bits), and the layout scripts place, route, repair and fill only those on release 1.1's final database (`make eco-gds`). `signoff/rdc_bayer.toml` signs it off with the same limits, a `[frozen]` table against the start database and goals set from the patch's size, and `make signoff-eco` adds the project's own checks on the ECO database and netlist. `make signoff` runs both sign-offs, and `make -j 2 signoff` runs them side by side.

Run B-14 (record in `runs/b14-eco1-release.rst`) signed ECO 1 off. Its layout is the fifth one, made by run B-13 (`runs/b13-eco1-patch.rst`) after the patch tool was corrected; runs B-12 (`runs/b12-eco1.rst`) and B-13 record the four earlier layouts and why they were wrong. One fault of the ECO's bench came out in B-14: from a random power-up state the resynthesized netlist raised `s_axis_tready` in the first fabric cycles of the power-up reset, which the fabric side cannot yet have seen through its two synchronizer stages, and the bench's rule for the core side's flush request failed there; the ECO's bench patch now leaves those cycles to the fabric reset's own rule (commit ed01b38). The frozen bench has the same rule and stays as it is; its gate-level runs of release 1.1 pass from every start that sign-off uses, and no other start was tried.

| Figure | Goal or limit | Release 1.1 (run B-11) | ECO 1, release 1.2 (run B-14) |
|---|---|---|---|
| Registers changed, added | reported | - | 97 changed (`in_x` 32, `in_row_odd`, `pix_data` 32, `skid_data` 32), 4 phase flops added |
| Cells added, removed, moved, resized | at most 340, 30, 0, 0 | - | 166, 7, 0, 0 (goals pass) |
| Nets rerouted | at most 600 | - | 381 |
| Setup slack, every mode and corner | not negative | +29.6 ps (SS) | +29.4 ps (`func` and `mbist` at SS) |
| Hold slack, every mode and corner | not negative | +6.6 ps (FF) | +6.6 ps (FF) |
| Bench runs on the RTL and on both netlists | all pass | 17 of 17, gatesim 24 of 24 | 17 of 17, gatesim 24 of 24; faults 6 of 6 caught |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.2% lines, 96.4% branches; 29 of 30, 19 of 20 | 99.4% lines, 96.7% branches; 29 of 30, 20 of 20 (the survivor holds a lane's clock gate open, which no output shows) |
| Equivalence with the RTL (`rtl`) and with its synthesis (`equiv`) | proved | pass | pass, 6 of 6 items each |
| `frozen`: ports, pins, pin order, outline, placement, clock tree | kept | - | 7 of 7 items (7 removed gates and 4 added flops excepted) |
| Cells, cell area | reported | 79,737, 11,359 um2 | 79,896, 11,378 um2 |
| SLVT share, final database | at most 35% | 0.67% of 79,737 cells | 0.67% of 79,896 cells |
| Power, power-virus workload | reported | 55.3 mW at SS | 55.3 mW at SS |
| Static IR drop at 1.25 times power-virus power | at most 3% per rail | VDD 1.36%, VSS 1.27% | VDD 1.36%, VSS 1.27% |
| Clock slew, port skew | 60 ps, 50 ps | 51.1 ps, 20.3 ps | 51.1 ps, 20.2 ps |
| Core insertion delay and skew (own clock check) | 350 ps, 80 ps | 280.5 ps and 67.3 ps SS | 280.5 ps and 67.3 ps SS |
| Scan shift, final netlist | all chains | 8 chains, 11,578 flops | 8 chains, 11,582 flops (chain 4: 1,634) |
| Four-state check, `tap` and `mbist`, activity | pass | pass | pass: 3,382 cycles, 12 of 12 runs, lanes busy 34,335 to 34,413 of 36,045 cycles |
| ECO layout: placement, detailed route, repair, finish | - | - | placement 250 s (B-13: 199 s), detailed route of the changed nets 1,416 s on 12 threads (B-13: 1,251 s), repair stage 147 s with nothing to repair, finishing stage 161 s |

Every figure of the last column comes from the sign-off run of run B-14's clean checkout (step 4 of its record), whose ECO database is byte for byte the fifth layout that run B-13 made and that step 3 signed off with the same figures and from the project's own checks in the same `make signoff-eco`; the layout stage times from run B-14's clean checkout, with B-13's times in brackets; the machine was shared with other runs.

## Spare cells and ECO 2 (pixel ceiling)

The base layers of the tape-out database carry a field of spare cells (doc/eco_spares.rst), so that a change after the base masks is made in metal only. `make spares` places 54 clusters of 21 spares, each spare with its own tie cell, in free sites of ECO 1's final database with every existing cell locked, routes their ties and fills the gaps (`eco/spares/`); `make spare-coverage` measures the field and `signoff/rdc_spares.toml` signs it off against ECO 1's database.

ECO 2 (doc/eco_pixel_ceiling.rst) is the first metal-only change on that field. Bit 3 of the control word is the ceiling bit r, held in each configuration set like the Bayer phase, and the output clip becomes min(max(u + v + c + B, 0), 65,535 - r), so the ISP front end can keep code 65,535 for itself. With r = 0 the output is release 1.2's bit for bit. The patches in `eco/pixel_ceiling/` apply on top of ECO 1's (`make ceiling-sources`), and `eco/pixel_ceiling/ceiling_edit.py` wires 29 spares into the ceiling registers, their next-state logic and a compare on the `pix_data` port side (`make ceiling-layout`); no cell is added, removed, moved or resized. `signoff/rdc_ceiling.toml` signs it off against the spare database, with the base layers and M8 and M9 kept.

Run B-15 (record in `runs/b15-spares-eco2.rst`) built both in the working build folder, on run B-14's ECO 1 database:

| Figure | Goal or limit | ECO 1, release 1.2 (run B-14) | Spare database (run B-15) | ECO 2 (run B-15) |
|---|---|---|---|---|
| Spare coverage: every site within 25 um of a complete cluster | all sites | - | 54 of 54 clusters complete, farthest site 24.87 um | 48 of 54 complete once the used spares count as logic; 4.5% of sites beyond 25 um, farthest 55.73 um (east edge) |
| Spare area | at most 2% of the cell area | - | 174.0 um2, 1.53% of 11,378.3 um2 | - |
| Cells added, removed, moved, resized | spares: at most 2,310, 0, 0, 0; ECO 2: 0, 0, 0, 0 | 166, 7, 0, 0 | 2,268, 0, 0, 0 | 0, 29, 0, 0 (goal of 0 removed missed: 29, see below) |
| Nets rerouted | spares: at most 3,300; ECO 2: at most 140 | 381 | 2,998 | 110 |
| Spares used | reported | - | - | 29 (2 flops, 2 buffers, 25 gates) |
| Setup slack, every mode and corner | not negative | +29.4 ps (SS) | +30.0 ps (SS) | +30.1 ps (SS) |
| Hold slack, every mode and corner | not negative | +6.6 ps (FF) | +6.6 ps (FF) | +6.6 ps (FF) |
| Power, power-virus workload | reported | 55.3 mW at SS | 55.30 mW at SS; the spares draw 8.6 uW, all leakage | 55.32 mW at SS |
| Scan chains | all chains shift | 11,582 flops, chain 4: 1,634 | the same (spare flops on no chain) | 11,584 flops, chain 4: 1,636 |
| Sign-off | SIGNOFF PASS | pass (B-14) | `SIGNOFF PASS rdc_spares: 30 passed` | `SIGNOFF FAIL rdc_ceiling: 28 passed; failed: electrical, goals` |

The spare database is signed off in the working build, with the project's own checks. ECO 2's layout of run B-15 is not: its sign-off run missed two items, both with a committed fix whose layout is not yet built (`signoff/pending`). The ceiling selects' data pins took `u_parser.config_data[3]`'s own output across the block and rose in 453 ps at SS (limit 320 ps); the edit now takes its nearest buffered copy (commit d5f7fca). The 29 tie cells of the used spares lost their nets, and the frozen check counted them as 29 removed cells; the wiring stage now keeps each tie on its net (commit 4ba905c). Every other check of that run passed, among them `equiv`, `rtl`, `frozen` (base layers, clock tree with the two ceiling registers excepted, M8 and M9), `clocks`, `slack`, `gatesim`, `mutants` and the four ECO 2 faults.

Release 1.3 (a clean-checkout `make signoff` of all four databases and the release runs) has not been made; until it is, release 1.2 is the one to tape out.

## Release 1.2

Release 1.2 is commit 05ccef6: release 1.1's database with ECO 1 made on it, and its ECO database (`build/eco/bayer_phase/final.odb`, `final.gds`, `final.v`) is the one to tape out. Run B-14 built it from a clean checkout of commit ed01b38 with an empty build folder; the release commit differs from it only in `flow/views.mk` (`make views` writes the ECO's views too) and in the `rdc_bayer` rows of `runs/signoff.csv`, which that build's `--record` wrote with the same values:

    make signoff FLOW_THREADS=12 JOBS=6 SIGNOFF_ARGS=--record IR_RUN=B-14 ECO_IR_RUN=B-14
    signoff run signoff/rdc.toml --release -j 6 --out build/signoff/release
    signoff run signoff/rdc_bayer.toml --release -j 6 --out build/signoff/release_bayer
    make views FLOW_THREADS=4
    make integration-tables VIEWS_SOURCE=build/eco/bayer_phase VIEWS_RUN_NAME=B-14

`make signoff` builds the frozen database from synthesis to GDS and signs it off with `signoff/rdc.toml`, then synthesizes the patched RTL, patches, places, routes and fills the ECO on that database and signs it off with `signoff/rdc_bayer.toml`, each with the project's own checks on its final database and netlist. In run B-14 it took 4 hours 30 minutes (15:43 to 20:14) on 12 threads, on a machine shared with the release runs and other work; the ECO's stages up to its placement were built beside the frozen sign-off run by `make build/eco/bayer_phase/2_groute.odb` in the same folder, to save time. The release runs were made in a clean worktree of commit 05ccef6 on the same databases. `make views` writes both databases' views (`build/views/` and `build/views/eco/`), and the integration notes' pin and chain tables are release 1.2's.

## Release 1.1

Release 1.1 is commit fe9cbf2, whose flow is that of commit 0552541 with the ECO stage in the default path. It was built by run B-11 from a clean checkout with an empty build folder:

    make signoff FLOW_THREADS=12 JOBS=12 SIGNOFF_ARGS=--record IR_RUN=B-11
    signoff run signoff/rdc.toml --release -j 8 --out build/signoff/release
    make views FLOW_THREADS=4 -j 3
    make integration-tables VIEWS_RUN_NAME=B-11

`make signoff` rebuilds everything from synthesis to GDS and signs it off, and `make views` writes the hand-off views from its final database (see the integration notes). With 12 threads `make signoff` took 2 hours 7 minutes on that machine (run B-10: 4 hours 30 minutes on the earlier one). The release run's verdict line was `SIGNOFF PASS rdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`. Release 1.0 was commit 7ac6403, built the same way by run B-9 with the ECO stage off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rdc` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, encoder, case generator and cycle schedule (Python) |
| `tests/` | generated bench cases, model tests, the ingress flush check, the power-virus activity count |
| `sim/` | behavioural models of the SRAM macros and the clock-gate cell, for simulation only |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist` |
| `flow/` | synthesis configuration and the Tcl stages of the implementation flow |
| `signoff/` | sign-off configurations of the frozen design, ECO 1, the spare database and ECO 2, and the specification's limits |
| `eco/` | ECO 1 (Bayer phase): patches of the sources, the netlist patch and the layout scripts; the spare field (`eco/spares/`); ECO 2 (pixel ceiling): patches and the metal-only edit (`eco/pixel_ceiling/`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |

## Tools

The project needs the tools installed on an ASAP7 implementation machine: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), Python 3 with pytest, KLayout, and the `signoff` command, which is the project's sign-off. Only a run that ends in `SIGNOFF PASS` is signed off.

## Use

The test command, which CI runs on every change:

    make test

It runs the model tests, checks that the committed bench cases match their generator, runs the ingress flush check and the four-state power-up check with their self-tests, counts the power-virus activity of the bench's workload run and checks that the count fails with the power-virus setting off and that every clock gate closes when idle, runs `signoff run signoff/rdc.toml --only lock,design,bench,coverage,mutants`, applies ECO 1's patches to a copy of the sources and runs their model tests, case check and `signoff run signoff/rdc_bayer.toml --only lock,design,bench`, does the same for ECO 2's patches on top of ECO 1's with `signoff run signoff/rdc_ceiling.toml --only lock,design,bench`, runs the spare coverage check's self-test, takes the flow through detailed placement, checks the committed bump map, runs `signoff --early` on the placed database, and checks the floorplan and scan targets with their self-test. CI runs it as `make -j 2 test`: the flow through placement is the longest chain and takes one job, and the checks that need no layout run one after another in the other.

| Step | Time, default threads |
|---|---|
| Model tests, case check, ingress, four-state and activity checks with their self-tests | 68 s |
| `signoff-function` (lock, design, bench, coverage, mutants) | 142 s |
| ECO 1 sources, model test and case check; ECO 1 bench | 14 s; 28 s |
| Synthesis | 127 s |
| Floorplan, grid, bumps, scan replacement, global placement and scan stitching | 106 s |
| Repair and detailed placement | 147 s |
| `signoff-early` | 95 s |
| Floorplan checks and bump map check | 74 s |

The figures come from `make test` run one target at a time on a clean clone of commit 492fc02 on an idle machine (the ECO 1 rows from single runs of `make eco-model-test` at commit 5accbda and `make eco-bench` at commit 45f7901), which took 12 minutes 41 seconds in all (14 minutes 33 seconds with 4 threads on 4 cores). Synthesis and placement use little more than one core, so more threads do not shorten CI, while the sign-off runs scale with `JOBS`. With the two jobs side by side, `.ci/run` took 9 minutes 50 seconds and 10 minutes 20 seconds on clean clones (commits 2dd9f98 and 45f7901 with the change), pinned to 8 of 15 cores while other work loaded the machine. The 27 minutes of release 1.1 could not be reproduced. The detailed placement stage does not repeat exactly: nine placements of one stitched database gave six databases that differ in the orientation of one to three cells, so a rebuild can differ from a release from placement on.

The back end runs with `make cts groute route eco finish gds`, and `make signoff` rebuilds whatever is out of date from synthesis to GDS, runs the whole sign-off and then the project's own checks on the final database and netlist: the clock check, the scan shift, the four-state check, the gate-level `tap` and `mbist` runs (`make gatesim-final`), the power-virus activity count, and the IR maps and notes (`make ir-notes`). By default the ECO stage (`ECO=repair`) repairs slew, capacitance, setup and hold on the extracted routing, and routes the changed nets and those under any marker that the detailed router left; `ECO=reroute` only routes the latter, and `ECO=off` passes the routed database on unchanged. The ECO's router visits the whole block in each pass, about 21 to 25 minutes a pass on 12 threads (trial E2 in `runs/b10-eco.rst`). `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. On 12 threads the detailed route took 86 minutes and the sign-off run about 35 minutes (run B-9), and the ECO stage 43 minutes (run B-10); on the machine of run B-11 the detailed route took 38 minutes and the ECO stage 20. Each stage reruns when the content of its inputs changes.

`make views` writes the hand-off views from the final database into `build/views/`: the LEF abstract, Liberty at SS, TT and FF, SPEF for each corner, the scan-inserted netlist, the GDS and the SDC of each mode (see the integration notes), and the same views of ECO 1's database into `build/views/eco/` and of ECO 2's into `build/views/ceiling/`, building each first where it is out of date. `make clock-check CHECK_DB=...` measures the insertion delay, skew, stage budgets and the arrival range of each branch of the clock tree. `make scan-shift NETLIST=...` shifts a pattern through every scan chain of a netlist, and `make xprop XPROP_NETLIST=...` runs the four-state check on one.

`python3 scripts/unit_cells.py DIR` gives the cell count of every unit, and `openroad -no_init -exit scripts/region_density.tcl` the density of each floorplan region. `scripts/unit_map.tcl` and `scripts/unit_picture.py` draw the layout coloured by unit, and `scripts/marker_picture.py` draws sign-off's routing and deck markers over the die.

`make cases` regenerates `tests/cases/` from the reference model.
