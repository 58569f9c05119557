# Ghaghara-FDP engine

Ghaghara-FDP is one engine of the frequency-domain precoder that cancels the image of an analog 2:1 DAC selector
in a 60 GBd coherent transmitter. Each engine takes every fortieth overlapped 128-sample frame of a 67.5 GS/s lane,
transforms it with a 128-point real FFT (a 64-point complex transform and a split stage), multiplies every bin pair
that the selector folds together by a 2x2 complex matrix, transforms back, discards the overlap and hands the even
and odd samples to the two sub-DACs. A solver inverts the pilot responses written over APB into the matrices, and all
engines of a lane switch coefficient banks on the same frame round. The block is implemented flat on ASAP7 at
1.125 GHz as the level `ghaghara`, a 5:1 strip with four SRAM macros.

![routed block of run 23 (release 1.2, revision ghaghara_eco1) by unit, macros outlined, pin edges marked; drawn by scripts/layout_units.py](runs/units_eco1.png)

The RTL is frozen as of 0b0134e, with a core of 359.10 x 71.82 um and a die of 361.26 x 73.98 um (26,726 um2),
derived in doc/spec.rst. Release 1.0 is commit 908d502 (run 15), and release 1.1 is commit dd2b09e (run 21).
**Release 1.2 is commit 0301af0, and both of its levels are signed off:
`SIGNOFF PASS ghaghara: 30 passed; not applicable: frozen, antenna, levels, record` and
`SIGNOFF PASS ghaghara_eco1: 31 passed; not applicable: antenna, levels, record`.** A fresh clone of 0301af0,
with `build/` a link to an empty folder and nothing changed in the working tree, ran `make signoff THREADS=12` as
run 23 (runs/23_release.rst), every stage and both sign-off runs at twelve threads, in 2 h 58 min. The project's
own checks that `make signoff` runs on both databases passed. `signoff run --release` on the same build, with
the release bars applied, gave `SIGNOFF PASS ghaghara: 31 passed; not applicable: frozen, antenna, levels` (26 min
42 s) and `SIGNOFF PASS ghaghara_eco1: 32 passed; not applicable: antenna, levels` (22 min 15 s), the two side by
side at seven threads each. runs/signoff.csv is run 23's `--record`, with rows for both levels, and the release
runs' record check found it equal to their figures (25 of 25 items each).

Release 1.2 hands off the database `8_eco1` of level `ghaghara_eco1`: the first functional ECO (`eco/`), which
corrects two orderings at the ports (doc/interface.rst, section First functional ECO; doc/integration.rst,
section Revision `ghaghara_eco1`), applied to release 1.1's routed database `8_eco`. The ECO copies the fan-in
cones of the 72 registers whose next state changes from the patched netlist into the released layout (757 cells
added, 516 released cells left without a load removed), repairs the copies without moving any released cell or
changing its footprint, routes the block again, and swaps four cells to a faster threshold voltage on its extracted wires.
Sign-off's frozen check finds the ports, pins, outline, released placement and clock tree unchanged, apart from
the 516 removed cells, which the configuration lists. The views of the ECO are committed in `views/eco1/`, beside release 1.1's.

Release 1.1's database `8_eco` is the routed block of the finishing stage, repaired by the scripted ECO on its
extracted parasitics, routed again, filled, and given one threshold-voltage swap on its extracted wires
(`flow/eco_swap.tcl`). Run 23 rebuilt it with every figure of runs/signoff.csv equal to run 21's.

## Targets and results

Every figure below comes from run 23, the release run of 0301af0, which rebuilt release 1.1's level `ghaghara`
with the same recorded figures as run 21 and built the ECO's level `ghaghara_eco1`: the sign-off command's report of each
level (`build/signoff/<level>/report.json`, whose main figures are in runs/signoff.csv) and the project's own
checks that `make signoff` ran after it, unless the source column names another run. Sign-off figures are on the
extracted parasitics of the routed databases `8_eco` and `8_eco1`, in both modes.

| target | specification | `ghaghara`, release 1.1 (runs 21 and 23) | `ghaghara_eco1`, release 1.2 (run 23) | source |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 888.889 ps | met, worst slack +5.6 ps in the functional mode, +679.5 ps in the shift mode | met, +7.0 ps functional, +665.6 ps shift | sign-off slack |
| hold at FF, 8 ps uncertainty | no violation | met, worst slack +8.5 ps in both modes | met, +9.6 ps in both modes | sign-off slack |
| port registers against the mean clock arrival | within 44.4 ps (5% of the period) | passes; mean `clk` arrival 327.1 ps at SS and 216.4 ps at FF over 10,832 registers; worst port register 15.3 ps from the mean at SS and 11.7 ps at FF | passes; mean 327.4 ps at SS and 216.6 ps at FF; worst port register 13.9 ps at SS and 11.3 ps at FF | sign-off clocks, `scripts/check_clocks.py` |
| clock slew | at most 60 ps at TT (sign-off's bar) | passes; worst clock pin 45.7 ps; register skew 69.2 ps | passes; 45.9 ps; skew 68.3 ps | sign-off clocks |
| data slew, capacitance | at most 320 ps and the Liberty limits | passes: no pin over a limit at SS, TT or FF | passes: no pin over a limit; 0 slew, capacitance and fanout faults on the ECO's own SPEF | sign-off electrical, the ECO stages' own timing |
| routing on M1 to M7 | no overflow, no violation | global route without overflow; detailed route with 0 violations, and again after the ECO (406,877 um, 844,946 vias); routing and LVS pass; DRC passes on the 60 sampled windows of 296, and on 60 others with `--seed 2` and with `--seed 3` (run 21) | every signal net routed again with 0 violations (409,971 um, 852,253 vias, 36,668 nets routed again); routing and LVS pass; DRC passes on the 60 sampled windows, and on 60 others with `--seed 2` and with `--seed 3` | sign-off routing, lvs, drc |
| static IR drop, each SRAM at 1.5 mW | at most 3% per rail | 2.94% (20.6 mV) at 43.8 mW in the workload | 2.94% (20.6 mV) at 43.8 mW | sign-off power, ir |
| throughput | one frame every 64 cycles, 1.5 new samples per cycle | 64 cycles, 1.5 | 64 cycles, 1.5 | sign-off bench |
| latency, first sample in to first sample out | fixed, at most 360 cycles | 257 cycles in every frame of every run, spread 0 | 257 cycles, spread 0 | sign-off bench |
| solver, trigger to done | at most 1,200 cycles | 557 cycles | 557 cycles | sign-off bench |
| netlists against the bench and the RTL | every bench run passes, registers match | gate-level simulation passes on both netlists; every register matches the RTL (236 of 33,604 points by 20,000 random cycles in run 21) | gate-level simulation passes (24 of 24 items, the bench's `eco1/edges` run included); every register matches the patched RTL (195 of 33,604 points by random cycles) | sign-off gatesim, rtl, equiv |
| ECO cells | at most 888 added, no released cell moved (the ECO's goals) | | 757 added, 0 moved; 516 removed and 10 resized in place, each listed or allowed by the frozen check | sign-off goals, frozen |
| register-file read to operand register | one cycle | one cycle in both files (by construction, `pair_rf`, `solver_rf`) | unchanged by the ECO | RTL, ed78231 |
| register files against their readers | bounding boxes overlap | both overlap | both overlap | `scripts/check_bbox.py` |
| SLVT share | at most 25% of cells | 6.17% of all cells with fill | 6.25% | `scripts/check_vt.py` |
| utilisation | 53% | 49.5% at placement, 51.6% in the final database | 51.7% in the final database | `scripts/check_floorplan.py`, `scripts/check_size.py` |
| aspect ratio and outline | 5:1, die 361.26 x 73.98 um | 5.00, die 26,726 um2 | unchanged (frozen check) | sign-off goals, frozen, `scripts/check_floorplan.py` |
| placed cells | about 50,000 | 79,898 standard cells in the final database (77,073 synthesised); the plan is corrected in doc/spec.rst | 80,139 | `scripts/check_size.py` |
| scan | every chain shifts | all nine chains (10,911 flops) arrive after exactly their length | the same nine chains | `scripts/check_scan.py` |
| coverage | 90% of lines and branches | 99.86% of lines, 99.51% of branches | 99.86%, 99.52% | sign-off coverage |
| mutants | 85% of all, 70% in control (sign-off's bars) | default draw 90% over all modules and 95% in control; with `--seed 2` 24 of 30 (80%) and 18 of 20, with `--seed 3` 28 of 30 and 18 of 20 (run 17) | default draw 90% and 95% | sign-off mutants |
| no unknown output after reset | none | none in 1,079 core and 92 APB cycles (four-state Icarus run) | none in 1,158 core and 99 APB cycles, with the bench patch's two reads during the core's reset | `scripts/xcheck_reset.py` |

Open (signoff/pending):

- The placed count is 1.60 times the planned 50,000. The specification now states the measured counts with a table
  by unit. The transform length stays 128, because the bin-pair file is specified with 64 entries.

Weaknesses found and not yet fixed:

- The ECO times the nets it creates without wires (`EST-0027`): an estimate of placement parasitics beside the
  read SPEF stops the repair (`EST-0104`), and the repair designs its buffers on placement estimates that put
  4 to 5 times less wire on a net than extraction (runs/19_release.rst). It can therefore count a slew violation
  on the SPEF and leave it, and its 10% slew margin does not hold on the nets it creates. The `test_mode` tree is
  kept out of its reach (dont_touch), and the ECO now counts every miss on its own SPEF before the GDS is written.
- The ECO routes every signal net again, clock nets included (about half an hour of detailed route at twelve
  threads in run 23, for each of the two ECOs), because routing again only the changed nets left scan-flop pins
  without access points (run 14). The functional ECO therefore reroutes 36,668 nets for a patch of 757 cells, and
  every port's timing arcs move a little (doc/integration.rst, section Revision `ghaghara_eco1`).
- The VDD drop leaves 0.06% of the 3% to the levels above. The power figure counts 27.7 mW in the memories, more than
  the 6 mW of four SRAMs at 1.5 mW, so the drop rests on a higher load than the specification's. The ECO's level
  gives the same in its own run (run 23: 43.82 mW, of it 27.71 mW in the memories, and 2.94%, 20.6 mV, on VDD), with
  the same note.
- Four mutants of the default draw survived in run 21, and the same four in run 23 on both levels: three of 30 over
  all modules (`fft_twiddle.sv:43`, `ghaghara.sv:87` on `engine_busy`, line 89 in the ECO's copy, `pair_round.sv:32`)
  and one of 20 in control (`out_stage.sv:48`). All four are
  among run 10's five survivors, each explained in runs/10_mutants.rst; the proof for the `engine_busy` survivor
  stayed undecided (runs/17_mutants.rst). The draw with
  `--seed 2` catches only 24 of 30, under the bar: of its six survivors over all modules, three are equivalent or
  undecided, and three change only a register enable, an idle write of `pair_rf` or a memory pin, which sign-off's
  bench may not see. `make bound-checks` checks these on the RTL, outside sign-off (runs/17_mutants.rst).
- Two orderings give surprising results at the ports of release 1.1's level `ghaghara`, documented in
  doc/interface.rst: an arm of a swap taking effect at the start of the first frame of round `SWAP_ROUND` lands one
  round late, and a core reset while a read's acknowledge crosses to `pclk` can return 0 without `pslverr`. The
  first functional ECO (`eco/`, level `ghaghara_eco1`, release 1.2) corrects both; an integrator who keeps release
  1.1 keeps them.
- The threshold-voltage swap after each ECO's route (`flow/vt_swap.tcl`) swaps the cell of the largest delay on the
  worst setup path and does not weigh hold; hold is timed after it, on the same SPEF, and sign-off's hold check
  judges the result (+8.5 ps for `ghaghara` and +9.6 ps for `ghaghara_eco1` in run 23). Before its swap the routed
  functional ECO missed setup by 10.3 ps on 3 endpoints of a released solver path; in run 22's first routed trial
  that path ran through `place5020`, a buffer that the repair may not widen, since it is held at its footprint
  (runs/22_eco1.rst).
- The functional ECO's repair judges hold on global routes with the 74 write pins of `u_coef_mem_b` held, since
  global routes misjudge the released clock tree there by about 20 ps (-23.6 ps on them, +9.0 ps once routed and
  extracted); a later ECO that changes the memory's neighbourhood must not rely on this.
- Sign-off's drc check reads a sample of 60 of the die's 296 windows; three draws of 60 passed on `ghaghara` in run
  21 (the default and seeds 2 and 3), so 116 or more windows have not been checked by the deck. On `ghaghara_eco1`
  the same three draws passed in run 23.
- With random initial values in Verilator (seed 3), the assertion of `rtl/pair_path.sv` at line 157 fires at time 0,
  before any reset, on the frozen RTL. The ECO's patch does not change that file, and the assertion stays as it is
  in both levels.

## Repository

| path | contents |
|---|---|
| `doc/` | specification, interface, design review and integration notes (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the simulation models of the SRAM macros |
| `model/` | bit-exact Python reference model, twiddle table generator, schedule model and case generator |
| `tb/` | self-checking top-level testbench, and in `tb/bound/` the checks bound to the memory models and units |
| `tests/` | unit benches (`tests/units/`), generated cases (`tests/cases/`), the four-state reset bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow: synthesis (Yosys), floorplan, power grid, placement, clock tree, routing, finishing, ECO |
| `eco/` | the first functional ECO (level `ghaghara_eco1`): its plan, the RTL patch and the list of changed registers |
| `scripts/` | the project's own checks, view writers and readers, pictures and stage stamps |
| `signoff/` | sign-off configuration, the specification's locked limits and the open items |
| `views/` | the LEF and the SS and FF Liberty models of release 1.1's level `ghaghara`, and in `views/eco1/` those of `ghaghara_eco1` (release 1.2); each level's rebuilt check found run 23's equal to its own, Liberty figures within 1% |
| `runs/` | run table, run records, sign-off figures and the layout pictures |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off, and OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and Python 3.11 with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the platform is copied into the repository.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ghaghara.toml --only lock,design,bench,coverage,mutants` beside the flow through
global placement, which CI builds in `build/ci`. CI's placement stage (`flow/place.tcl` with `PLACE_GLOBAL_ONLY`
set, ending in `flow/gplace.tcl`) places without the timing-driven mode, stitches the scan chains and legalises. It
stops on an unconstrained endpoint, a constraint of either mode that matches nothing, an illegal macro or an
unconnected supply. `signoff run --early` and the floorplan check then run side by side on that database. Every
part runs to its end, and any failure fails CI. A clean clone of 7410366, run through `.ci/run` with an empty `HOME`
at its default of eight threads, passed in 6 min 46 s with nothing else running: the flow part took 5 min 41 s and
`--early` 1 min 5 s after it, beside the checks of the RTL and bench (3 min 17 s). A clean clone of 9157271
at `THREADS=2` and the lowest priority, beside the first stages of run 20, passed in 8 min 18 s.

The reference model regenerates every file in `tests/cases/` bit for bit, for the frozen revision and for the
first functional ECO (`tests/cases/eco1/`), after its own self-test, in about 13 s:

    python3 model/regenerate.py

| target | result |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `finish`, `eco` | stage databases in `build/flow/`; a stage reruns when the content of its inputs changes |
| `make gds` | the final GDS |
| `make views` | GDS, LEF, Liberty at SS and at FF, netlist, SPEF and SDC in `build/views/` |
| `make views-commit` | copies the built LEF and Liberty models into `views/` |
| `make read-views` | reads the views back as an integrator would (`scripts/read_views.py`) |
| `make checks` | the project's own checks on the current database |
| `make bound-checks` | every bench run again with the checks of `tb/bound/` on the memory enables and clock-gating intent, which sign-off's bench may not bind (about 1 min) |
| `make pictures`, `make ir-map` | the unit, congestion and IR pictures in `build/flow/reports/` |
| `make signoff` | every stage from a clean checkout to GDS, the views, the full `signoff` run with `--record` and the project's own checks, then the same for the ECO's level `ghaghara_eco1`; it fails if any of them fails |
| `make eco1-rtl`, `eco1-bench`, `eco1-synth`, `eco1-diff`, `eco1-check-reset` | the ECO's patched copy in `build/eco1/`, its bench, its synthesis with the frozen script, the registers whose next state changes, and its four-state reset check (eco/README.rst) |
| `make eco1-groute`, `eco1-equiv`, `eco1`, `eco1-except`, `eco1-signoff` | the ECO on the released database (`eco/eco1.tcl`): up to its global route, the copied logic against the copy's netlist, the routed database with its GDS and views in `build/eco1/`, its list of removed cells for the sign-off configuration, and its sign-off (eco/README.rst) |
| `make eco1-checks`, `eco1-views-commit` | the project's own checks on `build/eco1/8_eco1.odb` side by side, with the four-state reset check of the patched copy; and copying the ECO's LEF and Liberty models into `views/eco1/` |

On this machine (15 cores), `make signoff THREADS=12` from an empty build folder (run 23) took 3 min for synthesis,
1 min for the floorplan and the power grid, 11 min for placement, 3 min for the clock tree, 3 min for global route,
27 min for detailed route (29.0 GB), 2 min for the finishing stage, 35 min for the ECO (most of it its detailed
route) and its threshold-voltage swap, 4 min for the GDS, the views and the pictures, 18 min for the sign-off run
and 4 min for the project's own checks. The functional ECO then took 3 min for the patched copy's synthesis, 4 min
30 s to its global route, 29 min for its detailed route (30.7 GB), 3 min 30 s to its GDS and 4 min for its views,
18 min for its sign-off run and 4 min for its own checks: 2 h 58 min in all, with nothing else running
(runs/23_release.rst).

`build/` is a scratch folder. It can be a link to a cache folder, and a clean checkout starts without it.
