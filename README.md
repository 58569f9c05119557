# Ghaghara-FDP engine

Ghaghara-FDP is one engine of the frequency-domain precoder that cancels the image of an analog 2:1 DAC selector
in a 60 GBd coherent transmitter. Each engine takes every fortieth overlapped 128-sample frame of a 67.5 GS/s lane,
transforms it with a 128-point real FFT (a 64-point complex transform and a split stage), multiplies every bin pair
that the selector folds together by a 2x2 complex matrix, transforms back, discards the overlap and hands the even
and odd samples to the two sub-DACs. A solver inverts the pilot responses written over APB into the matrices, and all
engines of a lane switch coefficient banks on the same frame round. The block is implemented flat on ASAP7 at
1.125 GHz as the level `ghaghara`, a 5:1 strip with four SRAM macros.

![routed and filled layout of run 09, drawn by scripts/layout_image.py from flow/finish.tcl](runs/layout.png)

The RTL is frozen as of 0b0134e, with a core of 359.10 x 71.82 um and a die of 361.26 x 73.98 um (26,726 um2),
derived in doc/spec.rst from the cell area of run 05. **The design is not signed off.** Run 09 is routed with no
violation and has a GDS, and its complete `signoff` run in both modes ended SIGNOFF OPEN: 21 checks passed (DRC and
LVS among them), and seven are open, each listed in signoff/pending with its figure and cause.

## Targets and results

Figures name the run in runs/ and the commit behind them. Run 09 used the placement and clock-tree scripts of
5d67714 and the routing scripts of f224b87; its sign-off ran with the configuration and pending list of 180adfd.
Sign-off figures are on extracted parasitics of the routed database.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 888.889 ps | met, worst slack +8.5 ps (sign-off, both modes) | run 09, 180adfd |
| hold at FF, 8 ps uncertainty | no violation | -21.2 ps on 3 of 22,284 endpoints (sign-off, both modes); open | run 09, 180adfd |
| port registers against the mean clock arrival | within 44.4 ps (5% of the period) | one register 73 ps late at SS, 66 at TT, 62 at FF (sign-off); open | run 09, 180adfd |
| clock slew | at most 60 ps at TT (sign-off's bar) | 214 ps on the worst of 32 of 10,918 clock pins; open | run 09, 180adfd |
| data slew | at most 320 ps (Liberty) | 344 ps on 8 buffers of the scan-enable tree at SS; open | run 09, 180adfd |
| routing on M1 to M7 | no overflow, no violation | global route without overflow; detailed route with 0 violations; sign-off routing, DRC and LVS pass | run 09, 180adfd |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | not measured: sign-off's workload cannot run on the netlist, whose bus ports synthesis split (fixed in synthesis after run 09, not yet rerun) | run 09 |
| throughput | one frame every 64 cycles, 1.5 new samples per cycle | 64 cycles, 1.5 | sign-off bench, run 09 |
| latency, first sample in to first sample out | fixed, at most 360 cycles | 257 cycles in every frame of every run, spread 0 | sign-off bench, run 09 |
| solver, trigger to done | at most 1,200 cycles | 557 cycles | sign-off bench, run 09 |
| register-file read to operand register | one cycle | one cycle in both files (by construction, `pair_rf`, `solver_rf`) | RTL, ed78231 |
| register files against their readers | bounding boxes overlap | both overlap | run 09, `scripts/check_bbox.py` |
| SLVT share | at most 25% of cells | 10.9% of the placed cells at placement; 8.8% of all cells with fill in the final database | run 09, `scripts/check_vt.py` |
| utilisation | 53% | 49% at placement, 53.5% in the final database | run 09, `scripts/check_size.py` |
| aspect ratio | 5:1 | 5.00 (core 359.10 x 71.82 um, die 361.26 x 73.98 um) | run 09, `scripts/check_floorplan.py` |
| placed cells | about 50,000 | 87,337 standard cells in the final database (77,185 synthesised) | run 09 |
| scan | every chain shifts | all nine chains (10,911 flops) arrive after exactly their length | run 09, `scripts/check_scan.py` |
| coverage | 90% of lines and branches | 99.86% of lines, 99.35% of branches | sign-off, run 09 |
| mutants | 85% of all, 70% in control (sign-off's bars) | 27 of 30 caught, 18 of 20 in control (90% each) | sign-off, run 09 |
| no unknown output after reset | none | none in 1,079 core and 92 APB cycles (four-state Icarus run) | `scripts/xcheck_reset.py`, run 09 |

Open after run 09 (signoff/pending):

- Gate-level simulation, power, IR drop and the netlist's comparison with the RTL could not bind the bench, because
  synthesis split the bus ports into bits. Synthesis now keeps the buses; on a scratch synthesis and placement with
  that change, sign-off's gate-level simulation passed every bench run on both netlists, and the floorplan check,
  `signoff --early` and the scan check passed. The full flow has not been rerun with it.
- The RTL comparison also reports 343 of 11,103 registers whose next states differ from the RTL, among them the
  carry-save registers of the precoder. The cause is not yet examined.
- Hold at FF misses by 21 ps on three endpoints, and 8 buffers of the scan-enable tree exceed the slew limit. The
  scripted ECO that should repair both (`make eco`) did not converge on run 09 and is not part of sign-off.
- One ungated output register lies 73 ps after the mean clock arrival, and 32 clock pins exceed the 60 ps clock slew
  at TT.

The transform length is 128 points. The placed count is 1.75 times the planned 50,000, and a 64-point engine, which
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
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `finish`, `eco` | stage databases in `build/flow/`; a stage reruns when the content of its inputs changes |
| `make gds` | the final GDS |
| `make views` | GDS, LEF, Liberty at SS and at FF, netlist, SPEF and SDC in `build/views/` |
| `make checks` | the project's own checks on the current database |
| `make signoff` | every stage from a clean checkout to GDS, the full `signoff` run and the project's own checks |

`build/` is a scratch folder. It can be a link to a cache folder, and a clean checkout starts without it.
