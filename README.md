# Leverkusen-RDC

Leverkusen-RDC is the compressed raw-image decoder at the input of a camera SoC's ISP. The ISP writes sensor frames to DRAM in a visually lossless compressed form, and this block reads them back over a 64-bit AXI4-Stream port and restores linear Bayer raw at two 16-bit pixels per core cycle. It decodes code-block bit planes in four parallel lanes, rebuilds each 256 x 8 tile stripe with three levels of the reversible 5/3 inverse lifting, and applies a per-channel inverse variance-stabilizing curve and black level, with the sensor's Bayer phase and an optional pixel ceiling. The block is `rdc`, one flat partition in ASAP7 at 1.0 GHz with about 50,000 cells and 12 SRAM macros, and its base layers carry a field of spare cells for changes in metal only.

![Final layout of run B-16, cells coloured by unit](runs/b16-units.png)

The flow's final layout of run B-16, cells coloured by unit: the four lanes west of and below the band-buffer spine, the ingress FIFO and the parser at the west edge, the configuration sets beside the parser and their output banks south of the lifting engines, next to the VST at the south-east corner. The macros are outlined and named.

## Status

The RTL now holds the Bayer phase (ECO 1) and the pixel ceiling (ECO 2), which earlier releases made as ECOs on a routed database, and output banks by which the parser takes a configuration packet that opens the next set at once: the stripe period then holds at 1,135 cycles with configuration packets at every frame boundary, where the parser's wait for the other set had given up to 2,256 (run record F-9, `runs/f9-config-period.rst`). This RTL is laid out anew from synthesis by run B-16 (`runs/b16-release.rst`) on a clean checkout, on the frozen outline, with the spare field added to its final database. Release 1.3 is to be that spare database once both sign-off runs pass; run B-16 has built the flow's final database and signed it off, and it reads `SIGNOFF FAIL rdc: 26 passed; failed: slack, clocks`: one endpoint misses setup by 2.1 ps at SS, and seven clock pins of the parser reach 95.2 ps of slew at TT against 60 ps. The project's clock check misses too (skew 96.7 ps against 80 ps at SS, and four gate trunks over their 150 ps budget), so the tree needs another pass. The spare field has not yet been placed on it.

Until then, release 1.2 (commit 05ccef6, run B-14) is the last signed-off database. Its RTL has the Bayer phase but neither the ceiling nor the output banks, so it misses the stripe period when a configuration packet opens the set of a stripe that is still leaving. The section Earlier releases and their ECOs below says where the scripts of the earlier layouts run.

## Targets and results

The third column is run B-16's build of the flow's final database, the base of release 1.3, from a clean checkout of commit b4c83cc, brought to commit 5e27b22 for two fixes of the tree stage (only the tree stage and later ran again), and signed off at commit 8b26953, and the fourth gives release 1.1's figures from run B-10 (commit 0552541; run B-11 and release 1.2's run B-14 gave the same at the precision shown unless the row says otherwise).

| Target | Limit | Run B-16, flow's database | Release 1.1 and 1.2 |
|---|---|---|---|
| Stripe period, first pixel to first pixel, workload | at most 1,150 cycles | 1,137 cycles (4 lanes), bench run `test=workload` | 1,137 cycles (F-5) |
| Stripe period with configuration packets at frame boundaries | at most 1,150 cycles | 1,135 cycles in both cases, worst of 8 start points (F-9) | 2,256 and 1,151 cycles on the same RTL without the output banks (F-9); not run on release 1.2 |
| Bench runs on the RTL and on both netlists | all pass | 17 of 17 on the RTL, gatesim 24 of 24 | 17 of 17, gatesim 24 of 24 |
| RTL line and branch coverage | 90% | 99.4% lines, 96.7% branches (F-9) | 99.2%, 96.4% |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor holds a lane's clock gate open, which no output shows (F-9) | 29 of 30, 19 of 20 |
| Faults planted in a copy | each caught | 13 of 13 (Bayer phase, ceiling, output banks) | ECO 1: 6 of 6 (B-14) |
| Power-virus workload | every macro and gate every cycle | not yet measured on the final netlist | 36,045 of 36,045 cycles (F-6) |
| Die | at most 29,116 um2, aspect 1.49 to 1.51 | 208.98 x 139.32 um, 1.500, the frozen outline | the same |
| Utilization | 53% at the first placement of the frozen netlist | 54.8% expected, 56% placed, 58.2% routed | 54% placed, 56% routed |
| Cells | at most 100,000 | 77,605 synthesized, 83,467 in the final database | 74,516 synthesized, 79,737 final |
| SLVT share | at most 35% | 1.29% of 83,467 cells | 0.67% |
| Setup slack, every mode and corner | not negative | **-2.1 ps** at one endpoint (`func` and `mbist` at SS): missed | +29.6 ps (SS) |
| Hold slack, every mode and corner | not negative | +5.4 ps (FF) | +6.6 ps (FF) |
| Slew and capacitance | Liberty and SDC limits | pass, 19 of 19 | pass, 19 of 19 |
| Clock slew, port-register skew | 60 ps at TT, 50 ps | **95.2 ps** at 7 parser clock pins: missed; port skew 28.7 ps | 51.1 ps, 20.3 ps |
| Core insertion delay and skew, every corner | at most 350 ps and 80 ps | 324.5 ps and **96.7 ps** at SS: skew missed, and four gate trunks at 157.1 to 170.7 ps against 150 ps | 280.5 ps and 67.3 ps SS, 190.0 and 52.0 ps FF |
| Static IR drop at 1.25 times power-virus power | at most 3% per rail | 1.16% at the power-virus power (sign-off analysis); the scaled figures are not yet made | VDD 1.36%, VSS 1.27% |
| Power, power-virus workload | reported | 57.2 mW at SS | 55.3 mW at SS |
| Routing, DRC, LVS, grid | no violation, no class beyond a stock block's, every pin on its net | pass (0 router violations, DRC, LVS and grid pass) | pass |
| Scan shift through every chain, final netlist | all chains | 8 chains, 12,394 flops (longest 1,746), no mismatch | 8 chains, 11,578 flops (release 1.2: 11,582) |
| No unknown control output after reset, `tap` and `mbist` on the final netlist | none; pass | not yet run; gatesim `tap` and `mbist` pass in sign-off | none after 3,382 cycles; 12 of 12 |
| Spare field: every site within 25 um of a complete cluster, area | all sites, at most 2% of the cells | not yet placed; the plan fits 54 clusters of 2,268 cells | release 1.2 has none (B-15: 24.87 um, 1.53%) |
| Frozen check of the spare database against the flow's | cells added at most 2,310, none removed, moved or resized, nets rerouted at most 3,300 | not yet made | - |

The power and IR figures, and the slack of every path through a macro, are estimates: the SRAM macros have only typical timing views and no power of their own beyond the stated figures. `runs/` records each run, and `runs/signoff.csv` holds the sign-off figures as written by `signoff run --record`.

## Spare cells

The base layers carry 54 clusters of 21 spares, each spare with its own tie cell (doc/eco_spares.rst). `make spares` places them in free sites of the flow's final database with every existing cell locked, routes their ties and fills the gaps (`eco/spares/`), `make spare-coverage` measures the field, and `signoff/rdc_spares.toml` signs the spare database off against the flow's final database with a `[frozen]` table. The spare database (`build/spares/final.odb`, `final.gds`, `final.v`) is the one to tape out.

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
| `signoff/` | sign-off configurations of the flow's database (`rdc.toml`) and the spare database (`rdc_spares.toml`), the specification's limits, and the configurations of ECO 1 and ECO 2, which run at commit 04db12b |
| `eco/` | the spare field (`eco/spares/`); ECO 1 (`eco/bayer_phase/`) and ECO 2 (`eco/pixel_ceiling/`), which run at commit 04db12b |
| `doc/` | specification, interface, integration notes, design review, spare plan and the ECO plans |
| `runs/` | run table and run records |

## Tools

The project needs the tools installed on an ASAP7 implementation machine: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), Python 3 with pytest, KLayout, and the `signoff` command, which is the project's sign-off. Only a run that ends in `SIGNOFF PASS` is signed off.

## Use

The test command, which CI runs on every change:

    make test

It runs the model tests, checks that the committed bench cases match their generator, runs the ingress flush check and the four-state power-up check with their self-tests, counts the power-virus activity of the bench's workload run and checks that the count fails with the power-virus setting off and that every clock gate closes when idle, runs `signoff run signoff/rdc.toml --only lock,design,bench,coverage,mutants`, runs the spare coverage check's self-test, takes the flow through detailed placement, checks the committed bump map, runs `signoff --early` on the placed database, and checks the floorplan and scan targets with their self-test. CI runs it as `make -j 2 test`: the flow through placement is the longest chain and takes one job, and the checks that need no layout run one after another in the other. On a clean clone of commit 1dc32a8 with an empty HOME, `.ci/run` took 16 minutes 19 seconds while run B-16's layout used 12 threads beside it. The detailed placement stage does not repeat exactly (nine placements of one stitched database gave six databases that differ in the orientation of one to three cells), so a rebuild can differ from a release from placement on.

`make signoff` rebuilds whatever is out of date from synthesis to GDS, adds the spare field, and signs off both databases, each followed by the project's own checks on its final database and netlist: the clock check, the SLVT share, the scan shift, the four-state check, the gate-level `tap` and `mbist` runs (`make gatesim-final`), the power-virus activity count, and the IR maps and notes (`make ir-notes`), and for the spare database the spare coverage. `make -j 2 signoff` runs the two sign-offs side by side; the spare stage's detailed route needs about 30 GB, so it is best built first with `make spares-gds`, because a route beside a sign-off run does not fit in 47 GB. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. The back end alone runs with `make cts groute route eco finish gds`. By default the ECO stage (`ECO=repair`) repairs slew, capacitance, setup and hold on the extracted routing, and routes the changed nets and those under any marker that the detailed router left; `ECO=reroute` only routes the latter, and `ECO=off` passes the routed database on unchanged. Each stage reruns when the content of its inputs changes. Run B-16's stage times are in its record.

`make views` writes the hand-off views from the flow's final database into `build/views/` and from the spare database into `build/views/spares/`: the LEF abstract, Liberty at SS, TT and FF, SPEF for each corner, the scan-inserted netlist, the GDS and the SDC of each mode (see the integration notes), each timing view in an OpenROAD run of its own. `make clock-check CHECK_DB=...` measures the insertion delay, skew, stage budgets and the arrival range of each branch of the clock tree. `make scan-shift NETLIST=...` shifts a pattern through every scan chain of a netlist, and `make xprop XPROP_NETLIST=...` runs the four-state check on one. `make gds-xor GDS_FIRST=... GDS_SECOND=...` compares two GDS files layer by layer.

`python3 scripts/unit_cells.py DIR` gives the cell count of every unit, and `openroad -no_init -exit scripts/region_density.tcl` the density of each floorplan region. `scripts/unit_map.tcl` and `scripts/unit_picture.py` draw the layout coloured by unit, and `scripts/marker_picture.py` draws sign-off's routing and deck markers over the die.

`make cases` regenerates `tests/cases/` from the reference model.
