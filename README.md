# Ghaghara-FDP engine

Ghaghara-FDP is one engine of the frequency-domain precoder that cancels the image of an analog 2:1 DAC selector
in a 60 GBd coherent transmitter. Each engine takes every fortieth overlapped 128-sample frame of a 67.5 GS/s lane,
transforms it with a 128-point real FFT (a 64-point complex transform and a split stage), multiplies every bin pair
that the selector folds together by a 2x2 complex matrix, transforms back, discards the overlap and hands the even
and odd samples to the two sub-DACs. A solver inverts the pilot responses written over APB into the matrices, and all
engines of a lane switch coefficient banks on the same frame round. The block is implemented flat on ASAP7 at
1.125 GHz as the level `ghaghara`, a 5:1 strip with four SRAM macros.

![routed block of run 25 (release 1.3) by unit, macros outlined, pin edges marked; drawn by scripts/layout_units.py](runs/units.png)

The RTL was frozen as of 0b0134e, with a core of 359.10 x 71.82 um and a die of 361.26 x 73.98 um (26,726 um2),
derived in doc/spec.rst. Release 1.0 is commit 908d502 (run 15), release 1.1 is commit dd2b09e (run 21), and
release 1.2 is commit 0301af0 (run 23). **Release 1.3 is commit 0791c0b, and it is signed off:
`SIGNOFF PASS ghaghara: 31 passed; not applicable: frozen, antenna, levels`.** A fresh clone of ac2353b, with
`build/` a link to an empty folder, built every stage to the views with `make views pictures THREADS=12` (run 25,
runs/25_release.rst) in 1 h 28 min. Its views were committed as 5d4263b, which changes no input of any stage, and
`make signoff THREADS=12` on the same build then ran the sign-off command with `--record` (`SIGNOFF PASS
ghaghara: 29 passed`, with lock not applicable in that clone, which had no locked set to compare) and the
project's own checks, which all passed. `signoff run --release` on the
same build with the release bars applied gave that verdict (39 min 25 s), its record check finding runs/signoff.csv
equal to its figures (25 of 25 items). The commits after 0791c0b change only documents, run records and the figure in signoff/pending.

Release 1.3 supersedes releases 1.2 and 1.1. It lays out, in the frozen outline, the RTL with the first functional
ECO's changes and three corrections:

- The starting frame's own round decides a swap, so the engines on either side of a lane stall switch on the same
  round. Release 1.2 let the round predicted during the stall override it.
- The input stage ends its slot timer and `STATUS.engine_busy` at the last frame's last output beat. Release 1.2 kept
  both 3 cycles longer and dropped a frame that started 1 to 5 cycles after that beat.
- The coefficient banks' write enables reset to 0, and initialisation starts one cycle later, so that a core reset
  can no longer write a stale word into rows 64 to 127.

Release 1.1 was kept only as the database on which release 1.2's functional ECO was built, not for integration. In
two orderings it gives a wrong result without an error: a swap one round late at one engine of the lane, and a read
that returns 0 without `pslverr`. Release 1.2 corrected both. The first functional ECO's patches, scripts, make
targets (`eco/eco1.mk`) and sign-off configuration (`signoff/ghaghara_eco1.toml`) stay in the tree outside the build
and CI; they run at commit 64546b1 (eco/README.rst).

The final database `8_eco` is the routed block of the finishing stage, repaired by the scripted ECO of
`flow/eco.tcl` on its extracted parasitics, routed again, filled, and given one threshold-voltage swap on its
extracted wires (`flow/eco_swap.tcl`).

## Targets and results

Every figure below comes from run 25, the release run of release 1.3: the sign-off command's report
(`build/signoff/ghaghara/report.json`, whose main figures are in runs/signoff.csv) and the project's own checks
that `make signoff` ran after it, unless the source column names another run. Sign-off figures are on the extracted
parasitics of the final database `8_eco`, in both modes.

| target | specification | release 1.3 (run 25) | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 888.889 ps | met, worst slack +7.6 ps in the functional mode, +652.9 ps in the shift mode | sign-off slack |
| hold at FF, 8 ps uncertainty | no violation | met, worst slack +8.65 ps in both modes | sign-off slack |
| port registers against the mean clock arrival | within 44.4 ps (5% of the period) | passes; mean `clk` arrival 321.9 ps at SS and 212.0 ps at FF over 10,834 registers; worst port register (`u_apb_regs.cmd_addr[8]`) 25.2 ps from the mean at SS and 21.8 ps at FF | sign-off clocks, `scripts/check_clocks.py` |
| clock slew | at most 60 ps at TT (sign-off's bar) | passes; worst clock pin 41.8 ps; register skew 56.0 ps | sign-off clocks |
| data slew, capacitance | at most 320 ps and the Liberty limits | passes: no pin over a limit at SS, TT or FF (worst data slew 288 ps); 0 slew, capacitance and fanout faults on the ECO's own SPEF | sign-off electrical, the ECO stage's own timing |
| routing on M1 to M7 | no overflow, no violation | global route without overflow; detailed route with 0 violations, and again after the ECO (414,625 um, 847,296 vias); 80,039 signal nets, no open or short; routing and LVS pass; DRC passes on the 60 sampled windows of 296, and on 60 others with `--seed 2` and with `--seed 3` | sign-off routing, lvs, drc |
| static IR drop, each SRAM at 1.5 mW | at most 3% per rail | 2.95% (20.6 mV) on VDD and 1.70% on VSS, at 44.0 mW in the workload | sign-off power, ir |
| throughput | one frame every 64 cycles, 1.5 new samples per cycle | 64 cycles, 1.5 | sign-off bench |
| latency, first sample in to first sample out | fixed, at most 360 cycles | 257 cycles in every frame of every run, spread 0 | sign-off bench |
| solver, trigger to done | at most 1,200 cycles | 557 cycles | sign-off bench |
| netlists against the bench and the RTL | every bench run passes, registers match | gate-level simulation passes every run on both netlists from three random starts and all ones (24 of 24 items); the final netlist is proved equal to the synthesised one, and 10,928 of 11,109 registers' next states are proved equal to the RTL, the other 181 agreeing in 64 random runs of 20,000 cycles | sign-off gatesim, rtl, equiv |
| register-file read to operand register | one cycle | one cycle in both files (by construction, `pair_rf`, `solver_rf`) | RTL, ed78231 |
| register files against their readers | bounding boxes overlap | both overlap | `scripts/check_bbox.py` |
| SLVT share | at most 25% of cells | 11.20% of 79,823 standard cells (fill, decap and tap cells left out) | `scripts/check_vt.py` |
| utilisation | 53% | 49.55% at placement, 51.6% in the final database | `scripts/check_floorplan.py`, `scripts/check_size.py` |
| aspect ratio and outline | 5:1, die 361.26 x 73.98 um | 5.00, die 26,726 um2 | sign-off goals, `scripts/check_floorplan.py` |
| placed cells | about 50,000 | 79,823 standard cells in the final database (77,536 synthesised); the plan is corrected in doc/spec.rst | `scripts/check_size.py` |
| scan | every chain shifts | all nine chains (10,913 flops) arrive after exactly their length | `scripts/check_scan.py` |
| coverage | 90% of lines and branches | 99.86% of lines, 99.52% of branches | sign-off coverage |
| mutants | 85% of all, 70% in control (sign-off's bars) | default draw 28 of 30 (93%) over all modules and 19 of 20 (95%) in control; with `--seed 2` 25 of 30 (83%) and 18 of 20 (on the RTL of run 25, outside the run) | sign-off mutants |
| no unknown output after reset | none | none in 1,158 core and 99 APB cycles (four-state Icarus run, with two reads during the core's reset) | `scripts/xcheck_reset.py` |
| checks bound into the design | every bench run passes with the checks of `tb/bound/` | all 12 runs pass on `rtl/` | `scripts/bound_checks.py` |
| unit benches | every bench passes | 6 of 6 on the RTL of run 25 (CI) | `scripts/unit_benches.py` |

Open (signoff/pending):

- The placed count is 1.60 times the planned 50,000. The specification now states the measured counts with a
  table by unit. The transform length stays 128, because the bin-pair file is specified with 64 entries.

Weaknesses found and not yet fixed:

- The ECO of `flow/eco.tcl` times the nets it creates without wires (`EST-0027`): an estimate of placement
  parasitics beside the read SPEF stops the repair (`EST-0104`), and the repair designs its buffers on placement
  estimates that put 4 to 5 times less wire on a net than extraction (runs/19_release.rst). It can therefore count
  a slew violation on the SPEF and leave it, and its 10% slew margin does not hold on the nets it creates. The
  `test_mode` tree is kept out of its reach (dont_touch), and the ECO counts every miss on its own SPEF before the
  GDS is written.
- The ECO routes every signal net again, clock nets included (29 min of detailed route at twelve threads in run
  25), because routing again only the changed nets left scan-flop pins without access points (run 14).
- The threshold-voltage swap after the ECO's route (`flow/vt_swap.tcl`) swaps the cell of the largest delay on the
  worst setup path and does not weigh hold. Hold is timed after it, on the same SPEF, and sign-off's hold check
  judges the result (run 25: one cell swapped, setup +4.7 to +7.6 ps on the ECO's own SPEF, hold +8.6 ps).
- The VDD drop leaves 0.05% of the 3% to the levels above. The power figure counts 27.7 mW in the memories, more
  than the 6 mW of four SRAMs at 1.5 mW, so the drop rests on a higher load than the specification's.
- The default draw of mutants leaves two of 30 survivors over all modules (`fft_twiddle.sv:43`, `pair_round.sv:32`)
  and one of 20 in control (`out_stage.sv:48`), each explained in runs/10_mutants.rst. The draw with `--seed 2`
  catches 25 of 30, under the bar: its survivors over all modules are `solver_subtract.sv:13`, `solver.sv:105`,
  `split_fwd.sv:57`, `fft64.sv:292` and `sram_coef.sv:11`, of the kinds explained in runs/17_mutants.rst (equivalent
  or undecided, or a change of a register enable, an idle write or a memory pin, which sign-off's bench may not
  see). `make bound-checks` checks the memory enables and the clock-gating intent on the RTL, and `make ci` and
  `make signoff` run it.
- A write request that the core loads into the banks' write register in the very cycle whose edge the
  asynchronously asserted core reset reaches can still be written with some row or data bits already reset,
  because the request's own registers and the write register take that reset at different edges. Only the
  register's reset value was mended (initialisation now starts from enables at 0). Closing this needs a core reset
  asserted synchronously, which would change every reset figure of the interface.
- Sign-off's drc check reads a sample of 60 of the die's 296 windows. Three draws of 60 passed in run 25 (the
  default and seeds 2 and 3), so 116 or more windows have not been checked by the deck.
- Case R16 in the bench run `round_wrap` simulates 2^15 + 8 rounds (2.1 M cycles), so sign-off's gate-level
  simulation of both netlists took 33 min in run 25 against 7 min before. The bench has all twelve runs that
  sign-off allows, and `edges` uses 3,399 of its 4,096 command slots, so further cases must fit into the existing
  runs.
- The edges run requires `in_ready` to rise exactly in r + 132 after `rst_n` rises in r, where the interface says
  that it can be high from then, and its initialisation steps place the APB request about 8 cycles after the APB
  side sees the core out of reset, with little margin.
- A frame that starts in the very cycle in which the predicted round reaches `SWAP_ROUND` + 2^15 is judged by its
  own round, because the input stage registers that condition. The documents do not single out that cycle, and no
  test covers it.
- The abstract's obstruction of run 25 spans y = 1.021 to 72.959 um, against 1.057 to 73.301 um before, although no
  pin or strap moved. The cause was not examined. The `pclk` mean arrival at FF (49.3 ps) lies outside the FF
  model's insertion range (34.5 to 48.5 ps), which the read-back notes.
- With random initial values in Verilator (seed 3), the assertion of `rtl/pair_path.sv` at line 157 fires at time 0,
  before any reset. The assertion stays as it is.
- The unit benches look inside the units they test (the control bench probes `apb_regs`' state to find a read's
  execute cycle), and the control bench's sweep of `STATUS` reads around the last output beat depends on the phase
  of the two clocks: only the cycles c + 280 and c + 281 are required to be hit.

## Repository

| path | contents |
|---|---|
| `doc/` | specification, interface, design review and integration notes (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the simulation models of the SRAM macros |
| `model/` | bit-exact Python reference model, twiddle table generator, schedule model and case generator |
| `tb/` | self-checking top-level testbench, and in `tb/bound/` the checks bound to the memory models and units |
| `tests/` | unit benches (`tests/units/`), generated cases (`tests/cases/`), the four-state reset bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow: synthesis (Yosys), floorplan, power grid, placement, clock tree, routing, finishing, timing ECO |
| `eco/` | the first functional ECO of release 1.2 (level `ghaghara_eco1`): its plan, patches, scripts and make targets (`eco/eco1.mk`), which run at commit 64546b1 and are used by neither the build nor CI |
| `scripts/` | the project's own checks, view writers and readers, pictures and stage stamps |
| `signoff/` | sign-off configuration, the specification's locked limits and the open items |
| `views/` | the LEF and the SS and FF Liberty models of release 1.3 (run 25), which sign-off's rebuilt check compares with the built ones; `views/eco1/` holds those of release 1.2's level `ghaghara_eco1` |
| `runs/` | run table, run records, sign-off figures and the layout pictures |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off, and OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and Python 3.11 with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the platform is copied into the repository.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ghaghara.toml --only lock,design,bench,coverage,mutants`, the bound checks
(`scripts/bound_checks.py` on `rtl/`), the unit benches (`scripts/unit_benches.py`) and `tests/make_test.py`,
which fails if `make ci` or `make signoff` leaves the bound checks out, beside the flow through global placement,
which CI builds in `build/ci`. CI's placement stage (`flow/place.tcl` with `PLACE_GLOBAL_ONLY` set, ending in
`flow/gplace.tcl`) places without the timing-driven mode, stitches the scan chains and legalises. It stops on an
unconstrained endpoint, a constraint of either mode that matches nothing, an illegal macro or an unconnected supply.
`signoff run --early` and the floorplan check then run side by side on that database. Every part runs to its end,
and any failure fails CI. A clean clone of 1dff390, run through `.ci/run` with an empty `HOME` at
its default of eight threads, passed in 7 min 9 s with nothing else running: the flow part took 5 min 59 s and
`--early` 1 min 7 s after it, beside the checks of the RTL and bench (4 min 52 s), the bound checks (46 s), the unit
benches (58 s) and `tests/make_test.py` (1 s).

The reference model regenerates every file in `tests/cases/` bit for bit after its own self-test, in about 3 s:

    python3 model/regenerate.py

| target | result |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `finish`, `eco` | stage databases in `build/flow/`; a stage reruns when the content of its inputs changes |
| `make gds` | the final GDS |
| `make views` | GDS, LEF, Liberty at SS and at FF, netlist, SPEF and SDC in `build/views/` |
| `make views-commit` | copies the built LEF and Liberty models into `views/` |
| `make read-views` | reads the views back as an integrator would (`scripts/read_views.py`) |
| `make checks` | the project's own checks on the current database |
| `make bound-checks` | every bench run again with the checks of `tb/bound/` on the memory enables and clock-gating intent, which sign-off's bench may not bind (about 20 s) |
| `make units` | the unit benches of `tests/units/` against their generated vectors (about 35 s) |
| `make pictures`, `make ir-map` | the unit, congestion and IR pictures in `build/flow/reports/` |
| `make signoff` | every stage from a clean checkout to GDS, the views, the full `signoff` run with `--record`, and the project's own checks with the bound checks; it fails if any of them fails |

On this machine (15 cores), run 25 took from an empty build folder at twelve threads 3 min 30 s for synthesis,
1 min for the floorplan and the power grid, 10 min for placement, 2 min for the clock tree, 2 min for global route,
26 min for detailed route (29 GB), 2 min for the finishing stage, 34 min for the ECO (29 min of it its detailed
route) and 1 min 30 s for its threshold-voltage swap, and 5 min for the GDS, the views and the pictures: 1 h 28
min in all, beside RTL simulations of up to four threads. `make signoff THREADS=12` on that build then took
38 min for the sign-off run and 4 min for the project's own checks and the bound checks (runs/25_release.rst).

`build/` is a scratch folder. It can be a link to a cache folder, and a clean checkout starts without it.
