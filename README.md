# Leverkusen-RDC

Leverkusen-RDC is the compressed raw-image decoder at the input of a camera SoC's ISP. The ISP writes sensor frames to DRAM in a visually lossless compressed form, and this block reads them back over a 64-bit AXI4-Stream port and restores linear Bayer raw at two 16-bit pixels per core cycle. It decodes code-block bit planes in four parallel lanes, rebuilds each 256 x 8 tile stripe with three levels of the reversible 5/3 inverse lifting, and applies a per-channel inverse variance-stabilizing curve and black level, with the sensor's Bayer phase and an optional pixel ceiling. The block is `rdc`, one flat partition in ASAP7 at 1.0 GHz with about 50,000 cells and 12 SRAM macros.

![Final layout of run B-17, release 1.3, cells coloured by unit](runs/b17-units.png)

The final layout of run B-17, release 1.3, cells coloured by unit: the four lanes west of and below the band-buffer spine, the ingress FIFO and the parser at the west edge, the configuration sets beside the parser and their output banks south of the lifting engines, next to the VST at the south-east corner. The macros are outlined and named.

## Status

Release 1.3 is signed off: the final database of run B-17 (`runs/b17-clock-eco.rst`) reads `SIGNOFF PASS rdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record`, and the project's own checks pass on it. It is the one to tape out. Its RTL holds the Bayer phase (ECO 1) and the pixel ceiling (ECO 2), which earlier releases made as ECOs on a routed database, and output banks by which the parser takes a configuration packet that opens the next set at once: the stripe period then holds at 1,135 cycles with configuration packets at every frame boundary, where the parser's wait for the other set had given up to 2,256 (run record F-9, `runs/f9-config-period.rst`).

Run B-16 (`runs/b16-release.rst`) laid this RTL out anew from synthesis on a clean checkout, on the frozen outline, and its database missed setup by 2.1 ps at one endpoint and the clock slew limit at seven register clock pins; the project's clock check missed the skew and four gate trunk budgets. Run B-17 ran the ECO stage again on B-16's routed database, now with corrections of the clock tree on the extracted routing (`flow/clock_eco.tcl`) and a second repair round, and then the finishing stage. Release 1.3 carries no spare field (section Spare cells). Its release run, `signoff run signoff/rdc.toml --release` in a clean worktree of commit a209bb5 on the same build folder, reads `SIGNOFF PASS rdc: 30 passed; not applicable: frozen, antenna, rebuilt, levels`; `lock` passed there. Its hand-off views (`make views`) have not been written yet.

Release 1.2 (commit 05ccef6, run B-14) was the last signed-off database before it. Its RTL has the Bayer phase but neither the ceiling nor the output banks, so it misses the stripe period when a configuration packet opens the set of a stripe that is still leaving. The section Earlier releases and their ECOs below says where the scripts of the earlier layouts run.

## Targets and results

The third column is release 1.3: run B-16's build from a clean checkout of commit b4c83cc (brought to commit 5e27b22 for two fixes of the tree stage) through detailed route, then run B-17's ECO and finishing stages and sign-off at commit c5b8de3 in the same clone. The fourth gives release 1.1's figures from run B-10 (commit 0552541; run B-11 and release 1.2's run B-14 gave the same at the precision shown unless the row says otherwise).

| Target | Limit | Release 1.3, run B-17 | Release 1.1 and 1.2 |
|---|---|---|---|
| Stripe period, first pixel to first pixel, workload | at most 1,150 cycles | 1,137 cycles (4 lanes), bench run `test=workload` | 1,137 cycles (F-5) |
| Stripe period with configuration packets at frame boundaries | at most 1,150 cycles | 1,135 cycles in both cases, worst of 8 start points (F-9) | 2,256 and 1,151 cycles on the same RTL without the output banks (F-9); not run on release 1.2 |
| Bench runs on the RTL and on both netlists | all pass | 17 of 17 on the RTL, gatesim 24 of 24 | 17 of 17, gatesim 24 of 24 |
| RTL line and branch coverage | 90% | 99.4% lines, 96.7% branches | 99.2%, 96.4% |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor holds a lane's clock gate open, which no output shows (F-9) | 29 of 30, 19 of 20 |
| Faults planted in a copy | each caught | 13 of 13 (Bayer phase, ceiling, output banks) | ECO 1: 6 of 6 (B-14) |
| Power-virus workload | every macro and gate every cycle | 36,045 of 36,045 cycles for each of the 12 macros and 10 unit clock gates, final netlist (`make activity`) | 36,045 of 36,045 cycles (F-6) |
| Die | at most 29,116 um2, aspect 1.49 to 1.51 | 208.98 x 139.32 um, 1.500, the frozen outline | the same |
| Utilization | 53% at the first placement of the frozen netlist | 54.8% expected, 56% placed, 58.3% routed | 54% placed, 56% routed |
| Cells | at most 100,000 | 77,605 synthesized, 83,703 in the final database | 74,516 synthesized, 79,737 final |
| SLVT share | at most 35% | 1.28% of 83,703 cells | 0.67% |
| Setup slack, every mode and corner | not negative | +5.5 ps (`func` at SS) | +29.6 ps (SS) |
| Hold slack, every mode and corner | not negative | +5.1 ps (FF) | +6.6 ps (FF) |
| Slew and capacitance | Liberty and SDC limits | pass, 19 of 19 | pass, 19 of 19 |
| Clock slew, port-register skew | 60 ps at TT, 50 ps | 44.0 ps, 22.8 ps | 51.1 ps, 20.3 ps |
| Core insertion delay and skew, every corner | at most 350 ps and 80 ps | 313.4 ps and 72.3 ps SS, 208.1 and 57.9 ps FF; every gate trunk at 142.2 ps or less | 280.5 ps and 67.3 ps SS, 190.0 and 52.0 ps FF |
| Static IR drop at 1.25 times power-virus power | at most 3% per rail | VDD 1.45% (9.11 mV), VSS 1.19% (7.52 mV) | VDD 1.36%, VSS 1.27% |
| Power, power-virus workload | reported | 57.3 mW at SS | 55.3 mW at SS |
| Routing, DRC, LVS, grid | no violation, no class beyond a stock block's, every pin on its net | pass (0 router violations, DRC, LVS and grid pass) | pass |
| Scan shift through every chain, final netlist | all chains | 8 chains, 12,394 flops (longest 1,746), no mismatch | 8 chains, 11,578 flops (release 1.2: 11,582) |
| No unknown control output after reset, `tap` and `mbist` on the final netlist | none; pass | none after 3,382 cycles; 12 of 12 | none after 3,382 cycles; 12 of 12 |

The power and IR figures, and the slack of every path through a macro, are estimates: the SRAM macros have only typical timing views and no power of their own beyond the stated figures. `runs/` records each run, and `runs/signoff.csv` holds the sign-off figures as written by `signoff run --record`.

## Spare cells

`eco/spares/` places a field of spare cells in free sites of the flow's final database with every existing cell locked, routes their ties and fills the gaps (`make spares`); `make spare-coverage` measures the field, and `make signoff-spares` signs the spare database off against the flow's database with `signoff/rdc_spares.toml` and its `[frozen]` table (doc/eco_spares.rst). Run B-15 built and signed off such a field on release 1.2's database. It has not been built on the layout of the RTL with the output banks, so release 1.3 carries no spare field.

## Earlier releases and their ECOs

Release 1.2 (commit 05ccef6, run B-14, `runs/b14-eco1-release.rst`) was release 1.1's routed database with ECO 1, the Bayer phase, made on it by script. Run B-15 (`runs/b15-spares-eco2.rst`) put the spare field on that database and made ECO 2, the pixel ceiling, in metal only on the spares; its spare database read `SIGNOFF PASS rdc_spares: 30 passed`, and ECO 2's layout missed a slew item and the removed-cell goal, with fixes whose layout was never built. Release 1.3 takes both changes and the output banks into the RTL and lays the block out anew, so its layout needs neither ECO. The patches and scripts of ECO 1 (`eco/bayer_phase/`, `signoff/rdc_bayer*.toml`) and of ECO 2 (`eco/pixel_ceiling/`, `signoff/rdc_ceiling*.toml`) stay in the tree as the record of those layouts, outside the build and CI; they run at commit 04db12b, where `make signoff` builds release 1.2's database, the spare field on it and ECO 2.

Release 1.1 (commit fe9cbf2, run B-11, `runs/b11-release.rst`) was the frozen RTL's flow with the ECO stage in the default path, and release 1.0 (commit 7ac6403, run B-9) the same without that stage.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rdc` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, encoder, case generator and cycle schedule (Python) |
| `tests/` | generated bench cases, model tests, the ingress flush check, the power-virus activity count, the fault patches that sign-off plants |
| `sim/` | behavioural models of the SRAM macros and the clock-gate cell, for simulation only |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist` |
| `flow/` | synthesis configuration and the Tcl stages of the implementation flow |
| `signoff/` | sign-off configurations of the flow's database (`rdc.toml`) and of a spare database (`rdc_spares.toml`), the specification's limits, and the configurations of ECO 1 and ECO 2, which run at commit 04db12b |
| `eco/` | the spare field (`eco/spares/`); ECO 1 (`eco/bayer_phase/`) and ECO 2 (`eco/pixel_ceiling/`), which run at commit 04db12b |
| `doc/` | specification, interface, integration notes, design review, spare plan and the ECO plans |
| `runs/` | run table and run records |

## Tools

The project needs the tools installed on an ASAP7 implementation machine: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), Python 3 with pytest, KLayout, and the `signoff` command, which is the project's sign-off. Only a run that ends in `SIGNOFF PASS` is signed off.

## Use

The test command, which CI runs on every change:

    make test

It runs the model tests, checks that the committed bench cases match their generator, runs the ingress flush check and the four-state power-up check with their self-tests, counts the power-virus activity of the bench's workload run and checks that the count fails with the power-virus setting off and that every clock gate closes when idle, runs `signoff run signoff/rdc.toml --only lock,design,bench,coverage,mutants`, runs the spare coverage check's self-test, takes the flow through detailed placement, checks the committed bump map, runs `signoff --early` on the placed database, and checks the floorplan and scan targets with their self-test. CI runs it as `make -j 2 test`: the flow through placement is the longest chain and takes one job, and the checks that need no layout run one after another in the other. On a clean clone of commit a209bb5 with an empty HOME, `.ci/run` took 24 minutes 30 seconds while run B-17's sign-off ran with 8 jobs beside it (16 minutes 19 seconds at commit 1dc32a8 beside run B-16's layout). The detailed placement stage does not repeat exactly (nine placements of one stitched database gave six databases that differ in the orientation of one to three cells), so a rebuild can differ from a release from placement on.

`make signoff` rebuilds whatever is out of date from synthesis to GDS and signs off the flow's final database, followed by the project's own checks on that database and its netlist: the clock check, the SLVT share, the scan shift, the four-state check, the gate-level `tap` and `mbist` runs (`make gatesim-final`), the power-virus activity count, and the IR maps and notes (`make ir-notes`). `make signoff-spares` builds the spare field on it and signs that off with the same checks and the spare coverage; a detailed route needs about 30 GB, and a route beside a sign-off run does not fit in 47 GB. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. The back end alone runs with `make cts groute route eco finish gds`. By default the ECO stage (`ECO=repair`) first corrects the clock tree on the extracted routing (`flow/clock_eco.tcl`: registers far from their clock driver, gates over the trunk budget, macro clock pins earlier than every register, register clock pins near the slew limit), then repairs slew, capacitance, setup and hold, and routes the changed nets and those under any marker that the detailed router left; a miss on its own extraction is repaired and routed once more. `ECO=reroute` only routes the latter, and `ECO=off` passes the routed database on unchanged. Each stage reruns when the content of its inputs changes. The stage times of runs B-16 and B-17 are in their records.

`make views` writes the hand-off views from the flow's final database into `build/views/` (and `make views-spares` from a spare database into `build/views/spares/`): the LEF abstract, Liberty at SS, TT and FF, SPEF for each corner, the scan-inserted netlist, the GDS and the SDC of each mode (see the integration notes), each timing view in an OpenROAD run of its own. `make clock-check CHECK_DB=...` measures the insertion delay, skew, stage budgets and the arrival range of each branch of the clock tree. `make scan-shift NETLIST=...` shifts a pattern through every scan chain of a netlist, and `make xprop XPROP_NETLIST=...` runs the four-state check on one. `make gds-xor GDS_FIRST=... GDS_SECOND=...` compares two GDS files layer by layer.

`python3 scripts/unit_cells.py DIR` gives the cell count of every unit, and `openroad -no_init -exit scripts/region_density.tcl` the density of each floorplan region. `scripts/unit_map.tcl` and `scripts/unit_picture.py` draw the layout coloured by unit, and `scripts/marker_picture.py` draws sign-off's routing and deck markers over the die.

`make cases` regenerates `tests/cases/` from the reference model.
