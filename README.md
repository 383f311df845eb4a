# Leverkusen-RDC

Leverkusen-RDC is the compressed raw-image decoder at the input of a camera SoC's ISP. The ISP writes sensor frames to DRAM in a visually lossless compressed form, and this block reads them back over a 64-bit AXI4-Stream port and restores linear Bayer raw at two 16-bit pixels per core cycle. It decodes code-block bit planes in four parallel lanes, rebuilds each 256 x 8 tile stripe with three levels of the reversible 5/3 inverse lifting, and applies a per-channel inverse variance-stabilizing curve and black level. The block is `rdc`, one flat partition in ASAP7 at 1.0 GHz with about 50,000 cells and 12 SRAM macros.

![Final layout, cells coloured by unit](runs/b7-units.png)

The final layout of run B-7, cells coloured by unit: four lanes west of and below the band-buffer spine, the parser and configuration sets between them, the lifting engines east of the spine and the VST at the south-east corner. The macros are outlined and named.

## Status

The RTL is frozen (see the specification's RTL freeze section). The block is not signed off. Run B-7 (commit 0dd5ae1, record in `runs/b7-register-trim.rst`) took the frozen netlist to a routed GDS with no router violation, and its full sign-off run found no setup or hold miss in any mode or corner, no clock slew miss, no routing or DRC marker, and IR drop well inside its bar. Its verdict was SIGNOFF FAIL only because run B-5's pending list still held rows with nothing under them; they are removed. What stays open is in `signoff/pending`: 4 pins over the slew limit at SS (worst 341.1 ps against 320 ps), which no stage repairs after detailed routing while the ECO stage is off by default, and the own clock check's skew, 87.4 ps at SS against 80 ps on one late leaf of `u_config`'s subtree (insertion 318.6 ps passes, and skew passes at FF). The clock fixes behind B-7 are in `runs/b6-spine-crossing.rst`: M6 left whole over the macro spine in global routing, which ended the clock nets' detours round the spine, and a trimmed register tree with its balancing buffers placed at their taps.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Stripe period, first pixel to first pixel | at most 1,150 cycles | 1,137 cycles (4 lanes) | bench run `test=workload`, F-5 |
| Bench runs on the RTL and on both netlists | all pass | 17 of 17 bench items on the RTL, gatesim 24 of 24 | B-7 sign-off, 0dd5ae1 |
| RTL line and branch coverage | 90% | pass (3 of 3 items) | B-7 sign-off, 0dd5ae1 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | F-6 |
| Power-virus workload | every macro and gate every cycle | 36,045 of 36,045 cycles for each, lanes busy 95% | F-6; the same on run B-7's final netlist |
| Die | at most 29,116 um2, aspect 1.49 to 1.51 | 208.98 x 139.32 um, 1.500 | B-7 sign-off (goals pass) |
| Utilization | 53% at the first placement | 54% placed, 56% routed | B-7 |
| SLVT share | at most 35% | 0.4% at placement | B-4 |
| Setup slack, every mode and corner | not negative | +11.5 ps | B-7 sign-off, 0dd5ae1 |
| Hold slack, every mode and corner | not negative | +5.1 ps | B-7 sign-off, 0dd5ae1 |
| Slew and capacitance | Liberty and SDC limits | 4 pins over the 320 ps slew limit at SS (worst 341.1 ps), open; capacitance pass | B-7 sign-off, 0dd5ae1 |
| Clock slew | 60 ps at TT | pass | B-7 sign-off, 0dd5ae1 |
| Port-register clock skew | at most 50 ps | pass | B-7 sign-off, 0dd5ae1 |
| Core insertion delay, every corner | at most 350 ps | 318.6 ps SS, 219.5 ps FF (extracted) | B-7, `make clock-check` on the final database, 0dd5ae1 |
| Core skew, every corner | at most 80 ps | 87.4 ps SS, open; 74.2 ps FF (extracted); earlier attempts B-3 87.3 ps, B-4 105.5 ps, B-5 225.3 ps | same |
| Static IR drop at 1.25 times power-virus power | at most 3% per rail | VDD 1.35%, VSS 1.20% (at the power itself 1.08% and 0.96%, sign-off bar 2.4%) | B-7 sign-off and `make ir-notes`, 0dd5ae1 |
| Power, power-virus workload | reported | 55.0 mW at SS | B-7 sign-off, 0dd5ae1 |
| Routing | no violation | 0 (router and sign-off router check) | B-7 sign-off, 0dd5ae1 |
| DRC | no class beyond a stock block's | none | B-7 sign-off, 0dd5ae1 |
| LVS | every pin on its net | pass | B-7 sign-off, 0dd5ae1 |
| Grid | every supply pin on its net | pass | B-7 sign-off, 0dd5ae1 |
| Scan shift through every chain, final netlist | all chains | 8 chains, 11,578 flops, no mismatch | B-7, `make scan-shift`, 0dd5ae1 |
| No unknown control output after reset, final netlist | none | none after 3,382 core cycles | B-7, `make xprop`, 0dd5ae1 |
| `tap` and `mbist` on the final netlist | pass | 12 of 12 | B-7, `make gatesim-final`, 0dd5ae1 |

The power and IR figures, and the slack of every path through a macro, are estimates: the SRAM macros have only typical timing views and no power of their own beyond the stated figures. `runs/` records each run, and `runs/signoff.csv` holds run B-7's sign-off figures as written by `signoff run --record`, and `signoff/pending` quotes the same run.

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
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |

## Tools

The project needs the tools installed on an ASAP7 implementation machine: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), Python 3 with pytest, KLayout, and the `signoff` command, which is the project's sign-off. Only a run that ends in `SIGNOFF PASS` is signed off.

## Use

The test command, which CI runs on every change:

    make test

It runs the model tests, checks that the committed bench cases match their generator, runs the ingress flush check and the four-state power-up check with their self-tests, counts the power-virus activity of the bench's workload run and checks that the count fails with the power-virus setting off and that every clock gate closes when idle, runs `signoff run signoff/rdc.toml --only lock,design,bench,coverage,mutants`, takes the flow through detailed placement, checks the committed bump map, runs `signoff --early` on the placed database, and checks the floorplan and scan targets with their self-test. On 4 threads it took 27 minutes.

The back end runs with `make cts groute route eco finish gds`, and `make signoff` rebuilds whatever is out of date from synthesis to GDS, runs the whole sign-off and then the project's own checks on the final database and netlist: the clock check, the scan shift, the four-state check, the gate-level `tap` and `mbist` runs (`make gatesim-final`), the power-virus activity count, and the IR maps and notes (`make ir-notes`). By default the routed database goes to the final views unchanged (`ECO=off`). `ECO=reroute` routes again the nets under any marker that the detailed router left, and `ECO=repair` also repairs slew, capacitance, setup and hold on the extracted routing first. Either incremental route sweeps the whole block, about 21 minutes a pass on 12 threads (run B-8), and neither has yet routed clean on this block. `ECO=repair` runs it, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. On 8 threads the detailed route takes about two hours and the sign-off run about 45 minutes. Each stage reruns when the content of its inputs changes.

`make views` writes the hand-off views from the final database into `build/views/`: the LEF abstract, Liberty at SS, TT and FF, SPEF for each corner, the scan-inserted netlist, the GDS and the SDC of each mode (see the integration notes). `make clock-check CHECK_DB=...` measures the insertion delay, skew, stage budgets and the arrival range of each branch of the clock tree. `make scan-shift NETLIST=...` shifts a pattern through every scan chain of a netlist, and `make xprop XPROP_NETLIST=...` runs the four-state check on one.

`python3 scripts/unit_cells.py DIR` gives the cell count of every unit, and `openroad -no_init -exit scripts/region_density.tcl` the density of each floorplan region. `scripts/unit_map.tcl` and `scripts/unit_picture.py` draw the layout coloured by unit, and `scripts/marker_picture.py` draws sign-off's routing and deck markers over the die.

`make cases` regenerates `tests/cases/` from the reference model.
