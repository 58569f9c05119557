# Ghaghara-FDP engine

Ghaghara-FDP is one engine of the frequency-domain precoder that cancels the image of an analog 2:1 DAC selector
in a 60 GBd coherent transmitter. Each engine takes every fortieth overlapped 128-sample frame of a 67.5 GS/s lane,
transforms it with a 128-point real FFT (a 64-point complex transform and a split stage), multiplies every bin pair
that the selector folds together by a 2x2 complex matrix, transforms back, discards the overlap and hands the even
and odd samples to the two sub-DACs. A solver inverts the pilot responses written over APB into the matrices, and all
engines of a lane switch coefficient banks on the same frame round. The block is implemented flat on ASAP7 at
1.125 GHz as the level `ghaghara`, a 5:1 strip with four SRAM macros.

![routed block of run 27 (release 1.4) by unit, macros outlined, pin edges marked; drawn by scripts/layout_units.py](runs/units.png)

The RTL was frozen as of 0b0134e, with a core of 359.10 x 71.82 um and a die of 361.26 x 73.98 um (26,726 um2),
derived in doc/spec.rst. Release 1.0 is commit 908d502 (run 15), release 1.1 is commit dd2b09e (run 21), release
1.2 is commit 0301af0 (run 23), release 1.3 is commit 0791c0b (run 25) and **release 1.4 is commit 9301fe3 (run 27),
the latest signed-off release.** Run 27 built it from a fresh clone with an empty build folder and reproduced run
26's layout: its final database is byte for byte run 26's, and its views equal those committed from it. On that build, `make signoff` ended with exit status 0:
`SIGNOFF PASS ghaghara: 30 passed; not applicable: frozen, antenna, levels, record`, and every own check passed
(runs/27_release.rst). `signoff run --release` on the same build then gave
`SIGNOFF PASS ghaghara: 31 passed; not applicable: frozen, antenna, levels`, with the record check 25 of 25 (runs/27_signoff.txt).

Release 1.4 supersedes releases 1.3, 1.2 and 1.1. It lays out, in the frozen outline, the RTL of release 1.3 with
two corrections:

- With a swap pending, a frame that starts in the cycle in which `ROUND` reaches `SWAP_ROUND` + 2^15 now switches.
  Release 1.3 kept the old matrices there, so such an engine switched 2^15 rounds after the rest of the lane.
- The write registers of the coefficient banks and of the output memory reset only their enables. A write that the
  register loads in the edge at which the core reset reaches it is written whole at its row or not at all. In
  release 1.3 a row or data flop that took the reset first could put the word into another row of 64 to 127 or mix
  it with row 0's initial word.

Release 1.1 was kept only as the database on which release 1.2's functional ECO was built, not for integration. In
two orderings it gives a wrong result without an error: a swap one round late at one engine of the lane, and a read
that returns 0 without `pslverr`. Release 1.2 corrected both, and release 1.3 three more faults (doc/integration.rst,
section Release 1.4 against earlier releases). The first functional ECO's patches, scripts, make targets
(`eco/eco1.mk`) and sign-off configuration (`signoff/ghaghara_eco1.toml`) stay in the tree outside the build and CI;
they run at commit 64546b1 (eco/README.rst).

The final database `8_eco` is the routed block of the finishing stage, repaired by the scripted ECO of
`flow/eco.tcl` on its extracted parasitics, routed again, filled, and given five threshold-voltage swaps on its
extracted wires (`flow/eco_swap.tcl`). Before its repair the ECO places `pair_rf`'s R0 operand registers and their
two leaf clock cells at the file's east edge, where placement does not put them.

## Targets and results

Every figure below comes from run 27, the release run of release 1.4: the sign-off command's report
(`build/signoff/ghaghara/report.json`, whose main figures are in runs/signoff.csv) and the project's own checks
on the same build, unless the source column names another run. Sign-off figures are on the extracted parasitics of
the final database `8_eco`, in both modes.

| target | specification | release 1.4 (run 27) | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 888.889 ps | met, worst slack +5.2 ps in the functional mode, +568.0 ps in the shift mode | sign-off slack |
| hold at FF, 8 ps uncertainty | no violation | met, worst slack +4.4 ps in both modes | sign-off slack |
| port registers against the mean clock arrival | within 44.4 ps (5% of the period) | passes; mean `clk` arrival 321.2 ps at SS and 211.8 ps at FF over 10,834 registers; worst port register 18.0 ps from the mean at SS (`u_in_stage.data_q[23]`) and 17.2 ps at FF (`u_ifft.u_stage_5.delay_im[189]`) | sign-off clocks, `scripts/check_clocks.py` |
| clock slew | at most 60 ps at TT (sign-off's bar) | passes; worst clock pin 43.4 ps; register skew 52.1 ps | sign-off clocks |
| data slew, capacitance | at most 320 ps and the Liberty limits | passes: no pin over a limit at SS, TT or FF (worst data slew 283 ps); 0 slew, capacitance and fanout faults on the ECO's own SPEF | sign-off electrical, the ECO stage's own timing |
| routing on M1 to M7 | no overflow, no violation | global route without overflow; detailed route with 0 violations, and again after the ECO (406,372 um, 834,919 vias); 79,573 signal nets, no open or short; routing and LVS pass; DRC passes on each of three draws of 60 of the 296 windows (the default, `--seed 2` and `--seed 3`) | sign-off routing, lvs, drc |
| static IR drop, each SRAM at 1.5 mW | at most 3% per rail | 2.94% (20.6 mV) on VDD and 1.70% on VSS, at 43.7 mW in the workload | sign-off power, ir |
| throughput | one frame every 64 cycles, 1.5 new samples per cycle | 64 cycles, 1.5 | sign-off bench |
| latency, first sample in to first sample out | fixed, at most 360 cycles | 257 cycles in every frame of every run, spread 0 | sign-off bench |
| solver, trigger to done | at most 1,200 cycles | 557 cycles | sign-off bench |
| netlists against the bench and the RTL | every bench run passes, registers match | gate-level simulation passes 24 of 24 items, every run on both netlists from four starts; the final netlist is proved equal to the synthesised one, and 10,928 of 11,109 registers' next states are proved equal to the RTL, the other 181 agreeing in 64 random runs of 20,000 cycles | sign-off gatesim, rtl, equiv |
| register-file read to operand register | one cycle | one cycle in both files (by construction, `pair_rf`, `solver_rf`) | RTL, ed78231 |
| register files against their readers | bounding boxes overlap | all three pairs overlap on the final database, where `make signoff` judges them; on the placed database `pair_rf`'s R0 operand registers lie 25 um east of the file, and the ECO stage moves them | `scripts/check_bbox.py` |
| SLVT share | at most 25% of cells | 7.57% of 79,354 standard cells (fill, decap and tap cells left out) | `scripts/check_vt.py` |
| utilisation | 53% | 49.33% at placement, 51.4% in the final database | `scripts/check_floorplan.py`, `scripts/check_size.py` |
| aspect ratio and outline | 5:1, die 361.26 x 73.98 um | 5.00, die 26,726 um2 | sign-off goals, `scripts/check_floorplan.py` |
| placed cells | about 50,000 | 79,354 standard cells in the final database (76,779 synthesised); the plan is corrected in doc/spec.rst | `scripts/check_size.py` |
| scan | every chain shifts | all nine chains (10,913 flops) arrive after exactly their length | `scripts/check_scan.py` |
| coverage | 90% of lines and branches | 99.86% of lines, 99.52% of branches | sign-off coverage |
| mutants | 85% of all, 70% in control (sign-off's bars) | default draw 28 of 30 (93%) over all modules and 19 of 20 (95%) in control; with `--seed 2` 25 of 30 (83%) and 17 of 20 (on the RTL of release 1.4, outside the run) | sign-off mutants |
| no unknown output after reset | none | none in 1,158 core and 99 APB cycles (four-state Icarus run, with two reads during the core's reset) | `scripts/xcheck_reset.py` |
| checks bound into the design | every bench run passes with the checks of `tb/bound/` | all 12 runs pass on `rtl/` | `scripts/bound_checks.py` |
| unit benches | every bench passes | 6 of 6 on the RTL of release 1.4 (CI) | `scripts/unit_benches.py` |

Open (signoff/pending):

- The placed count is 1.59 times the planned 50,000. The specification now states the measured counts with a
  table by unit. The transform length stays 128, because the bin-pair file is specified with 64 entries.

Weaknesses found and not yet fixed:

- The ECO of `flow/eco.tcl` times the nets it creates without wires (`EST-0027`): an estimate of placement
  parasitics beside the read SPEF stops the repair (`EST-0104`), and the repair designs its buffers on placement
  estimates that put 4 to 5 times less wire on a net than extraction (runs/19_release.rst). It can therefore count
  a slew violation on the SPEF and leave it, and its 10% slew margin does not hold on the nets it creates. The
  `test_mode` tree is kept out of its reach (dont_touch), and the ECO counts every miss on its own SPEF before the
  GDS is written.
- The ECO routes every signal net again, clock nets included (29 min of detailed route at twelve threads in run
  27), because routing again only the changed nets left scan-flop pins without access points (run 14).
- The threshold-voltage swap after the ECO's route (`flow/vt_swap.tcl`) swaps the cell of the largest delay on the
  worst setup path and does not weigh hold. Hold is timed after it, on the same SPEF, and sign-off's hold check
  judges the result (run 27: five cells swapped, setup -22.9 to +5.2 ps on the ECO's own SPEF, hold +8.9 ps).
- The ECO stage moves `pair_rf`'s R0 operand registers and their two leaf clock cells before its repair, but times
  them on the finishing stage's parasitics, which still have them at their old places. No stage ahead of it
  places those registers, so the placed database fails the register-file box check, and `make signoff` and the
  fault `solver_file_far_from_readers` judge the boxes on the final database. The tree's balance is not rebuilt
  around the moved leaf cells.
- The VDD drop leaves 0.06% of the 3% to the levels above. The power figure counts 27.7 mW in the memories, more
  than the 6 mW of four SRAMs at 1.5 mW, so the drop rests on a higher load than the specification's.
- The default draw of mutants leaves two of 30 survivors over all modules (`fft_twiddle.sv:43`, `pair_round.sv:32`)
  and one of 20 in control (`out_stage.sv:82`, a load enable of the output memory's write register that only the
  bound checks see, runs/26_release.rst); the other two are explained in runs/10_mutants.rst. The draw with
  `--seed 2` catches 25 of 30, under the bar, and 17 of 20 in control (`out_stage.sv:82`, `out_stage.sv:119` and
  `fft_stage.sv:186`): its survivors over all modules are `solver_subtract.sv:13`, `solver.sv:105`,
  `split_fwd.sv:57`, `fft64.sv:292` and `sram_coef.sv:11`, of the kinds explained in runs/17_mutants.rst (equivalent
  or undecided, or a change of a register enable, an idle write or a memory pin, which sign-off's bench may not
  see). `make bound-checks` checks the memory enables and the clock-gating intent on the RTL, and `make ci` and
  `make signoff` run it.
- Sign-off's drc check reads a sample of 60 of the die's 296 windows. Run 27's GDS was read with the default draw
  and with `--seed 2` and `--seed 3`, 60 windows each; the draws may overlap, their union was not counted, and at
  least 116 windows have not been checked by the deck.
- Each wait of about 2^15 rounds has a bench run of its own (case R16 in `round_wrap`, and the first frames at
  2^15 - 1, 2^15 and 2^15 + 1 rounds past `SWAP_ROUND` at the ends of `swap`, `disable` and `windows`), because
  the final netlist simulates about 1,400 cycles a second, and one wait takes 25 to 27 min there. The gate-level
  simulation is therefore most of a sign-off run (55 min in run 27). The bench has all twelve runs that sign-off
  allows, and `edges` uses 3,399 of its 4,096 command slots, so a further long case must share a run with one of
  these and would double its time.
- The edges run requires `in_ready` to rise exactly in r + 132 after `rst_n` rises in r, where the interface says
  that it can be high from then, and its initialisation steps place the APB request about 8 cycles after the APB
  side sees the core out of reset, with little margin.
- The abstract's obstruction spans y = 1.021 to 73.031 um in runs 26 and 27, 1.021 to 72.959 um in run 25 and 1.057 to
  73.301 um before, although no pin or strap moved. The cause was not examined. The `pclk` mean arrival lies just
  above each model's insertion range (84.2 ps against 62.7 to 83.0 ps at SS, 49.8 ps against 38.1 to 48.1 ps at
  FF), which the read-back notes.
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
| `views/` | the LEF and the SS and FF Liberty models of release 1.4, written by run 26 and equal to run 27's, which sign-off's rebuilt check compares with the built ones; `views/eco1/` holds those of release 1.2's level `ghaghara_eco1` |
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
and any failure fails CI. A clean clone of 148e596 (release 1.4's record), run through `.ci/run` with an empty `HOME` at the default eight threads after run 27's sign-off, passed in 7 min 12 s: the flow part took 6 min 2 s and `--early` 1 min 7 s after it, beside the checks of the RTL and bench (5 min 23 s), the bound checks (1 min 25 s), the unit benches (1 min 16 s) and `tests/make_test.py` (1 s).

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
| `make bound-checks` | every bench run again with the checks of `tb/bound/` on the memory enables and clock-gating intent, which sign-off's bench may not bind (about 1 min) |
| `make units` | the unit benches of `tests/units/` against their generated vectors (about 1 min) |
| `make pictures`, `make ir-map` | the unit, congestion and IR pictures in `build/flow/reports/` |
| `make signoff` | every stage from a clean checkout to GDS, the views, the full `signoff` run with `--record`, and the project's own checks with the bound checks; it fails if any of them fails |

On this machine (15 cores), run 27 took from an empty build folder at twelve threads 2 min 46 s for synthesis,
54 s for the floorplan and the power grid, 9 min for placement, 2 min 16 s for the clock tree, 2 min 49 s for
global route, 28 min for detailed route (28.8 GB), 2 min for the finishing stage, 37 min for the ECO (29 min of it
its detailed route) and 1 min 29 s for its threshold-voltage swap, and 4 min for the GDS, the views and the
pictures: 1 h 31 min in all, beside RTL and gate-level simulations of up to three threads. `make signoff
THREADS=14` on that build then took 1 h 3 min (59 min of sign-off, most of it the gate-level simulation, and 4 min
of own checks), and `signoff run --release -j 14` 1 h 5 min (runs/27_release.rst).

`build/` is a scratch folder. It can be a link to a cache folder, and a clean checkout starts without it.
