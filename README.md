# Ghaghara-FDP engine

Ghaghara-FDP is one engine of the frequency-domain precoder that cancels the image of an analog 2:1 DAC selector
in a 60 GBd coherent transmitter. Each engine takes every fortieth overlapped 128-sample frame of a 67.5 GS/s lane,
transforms it with a 128-point real FFT (a 64-point complex transform and a split stage), multiplies every bin pair
that the selector folds together by a 2x2 complex matrix, transforms back, discards the overlap and hands the even
and odd samples to the two sub-DACs. A solver inverts the pilot responses written over APB into the matrices, and all
engines of a lane switch coefficient banks on the same frame round. The block is implemented flat on ASAP7 at
1.125 GHz as the level `ghaghara`, a 5:1 strip with four SRAM macros.

![placed layout, run 04](runs/layout.png)

The RTL is frozen as of 0b0134e, with a core of 359.10 x 71.82 um and a die of 361.26 x 73.98 um (26,726 um2),
derived in doc/spec.rst from the cell area of run 05. **The design is not signed off.** No complete `signoff` run has passed yet; signoff/pending lists every open item
with its figure and cause.

## Targets and results

Figures name the run in runs/ and the commit behind them. Placement figures are from placement parasitics, before the
clock tree and hold repair.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 888.889 ps | WNS +11.4 ps, TNS 0 at placement | run 07, a4a9421 (clean checkout) |
| core clock after the clock tree and global route | 888.889 ps | WNS -0.5 ps after the tree, -27.8 ps (TNS -1,092 ps) at global route | runs 05 and 06, 0f23ab5 |
| hold at FF, 8 ps uncertainty | no violation | -85.7 ps after the tree and 10,600 hold buffers, -73.2 ps at global route | runs 05 and 06, 0f23ab5 |
| port registers against the mean clock arrival | within 44.4 ps (5% of the period) | 44 ps early to 57 ps late at SS | run 05 |
| routing on M1 to M7 | no overflow, no violation | global route: no overflow; detailed route not finished | run 06 |
| throughput | one frame every 64 cycles, 1.5 new samples per cycle | 64 cycles, 1.5 | bench `workload`, ed78231 |
| latency, first sample in to first sample out | fixed, at most 360 cycles | 257 cycles in every frame of every run, spread 0 | all ten bench runs, ed78231 |
| solver, trigger to done | at most 1,200 cycles | 557 cycles | bench runs that solve, ed78231 |
| register-file read to operand register | one cycle | one cycle in both files (by construction, `pair_rf`, `solver_rf`) | RTL, ed78231 |
| register files against their readers | bounding boxes overlap | both overlap | run 07, `scripts/check_bbox.py` |
| SLVT share | at most 25% of cells | 10.9% | run 07, `scripts/check_vt.py` |
| utilisation | 53% | 49.3% at placement in the frozen outline, 52% after the clock tree and hold buffers (run 05) | run 07, `scripts/check_size.py` |
| aspect ratio | 5:1 | 5.00 (core 359.10 x 71.82 um, die 361.26 x 73.98 um) | run 07, `scripts/check_floorplan.py` |
| placed cells | about 50,000 | 75,900 standard cells (78,856 with taps and macros) | run 07 |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | not yet measured | |
| coverage | 90% of lines and branches | 99.86% of lines, 99.35% of branches | `signoff --only coverage`, adb6f29 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `signoff --only mutants`, adb6f29 |
| no unknown output after reset | none | none (four-state Icarus run) | `scripts/xcheck_reset.py`, adb6f29 |

Detailed routing, the GDS and a complete `signoff` run have not finished yet, so the layout checks have no figures.
The clock skew between gated and ungated branches causes most of the hold buffers, and stays open.

The transform length is 128 points. The placed count is 1.5 times the planned 50,000, and a 64-point engine, which
the specification also accepts, is estimated at about 63,000 placed cells, nearer the plan. The RTL is written for
128 points only, so the 64-point variant has not been built, and this stays an open item.

## Repository

| path | contents |
|---|---|
| `doc/` | specification, interface, design review and integration notes (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the simulation models of the SRAM macros |
| `model/` | bit-exact Python reference model, twiddle table generator, schedule model and case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit benches (`tests/units/`), generated cases (`tests/cases/`), the four-state reset bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow: synthesis (Yosys), floorplan, power grid, placement, clock tree, routing, finishing, ECO |
| `scripts/` | the project's own checks, stage stamps and view writers |
| `signoff/` | sign-off configuration, the specification's locked limits and the open items |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off, and OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and Python 3.11 with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the platform is copied into the repository.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ghaghara.toml --only lock,design,bench,coverage,mutants`, the flow through placement
(which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database and the floorplan check. On a clean checkout it took
40 minutes at six threads (run 07), against an aim of 20: synthesis with the ABC speed script alone takes 8.

| target | result |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish`, `eco` | stage databases in `build/flow/`; a stage reruns when the content of its inputs changes |
| `make gds` | the final GDS |
| `make views` | GDS, LEF, Liberty at SS and at FF, netlist, SPEF and SDC in `build/views/` |
| `make checks` | the project's own checks on the current database |
| `make signoff` | every stage from a clean checkout to GDS, the full `signoff` run and the project's own checks |

`build/` is a scratch folder. It can be a link to a cache folder, and a clean checkout starts without it.
