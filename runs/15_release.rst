Run 15: the release run
========================

Run 15 is the first run with every change since run 09: bus ports kept and arrays of registers kept as registers in
synthesis (run 11), the clock tree of leaf drivers (run 12), the scan-enable and test-mode trees repaired with their
case analysis lifted at the tree and at global route, the M5 and M7 straps at half their pitch, and CI's new path
(run 13).

How it ran
----------

A clean clone of 3464f3f, with ``build/`` a link to an empty folder, ran ``make signoff THREADS=8``. It built every
stage through the finishing stage and then started the ECO, which was stopped: by then four attempts on run 09 had
shown that its detailed route does not converge (run 14), and 40be35b had taken it out of sign-off. The clone was
then moved to 208fd3e and ran ``make signoff THREADS=14`` in the same build folder. Its stamps showed no change to the
inputs of synthesis through detailed routing, so only the finishing stage ran again, because 208fd3e renames the
nets that share a name with a cell (below). It then wrote the GDS, the views and the pictures, and ran ``signoff run
signoff/ghaghara.toml --record -j 14`` and the project's own checks.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 8 min
     - 77,073 cells
   * - floorplan and power grid
     - 2 min
     - bank A at x = 161.892 um, clear of the denser M5 pairs
   * - placement (8 threads)
     - 24 min
     - setup -0.8 ps, 79,360 cells with taps and macros, 49% utilisation
   * - clock tree and repair
     - 7 min
     - setup -0.6 ps, hold -3.6 ps, 1,608 hold buffers, port registers -12.2 to +17.0 ps from the mean
   * - global route and repair
     - 8 min
     - no overflow, 534,224 um, setup -24.7 ps, hold +0.2 ps, 81 hold buffers
   * - detailed route (8 threads)
     - 1 h 25 min, 28.0 GB
     - 0 violations after 24,564 in the first pass
   * - finishing, GDS, views
     - 15 min
     - 82,653 cells with taps and macros, 423,064 fill cells

The first sign-off run stopped at ``equiv``, which could not read the final netlist::

   ERROR: Cannot add cell `\clkleaf_0_pclk' because a signal with the same name was already created

The clock tree names each ungated leaf buffer and its net alike, which a Verilog netlist cannot hold. The finishing
stage now renames every net that shares a name with a cell (37 nets) before the final database is written. The
clock-tree script itself was left as it is, so that the stages before it need not run again; a later run should
name the nets apart there.

Sign-off
--------

The first complete sign-off run at 208fd3e (``signoff run --record -j 14``, 36 min) ended::

   SIGNOFF FAIL ghaghara (not signed off): 23 passed; failed: gatesim, power, ir, clocks, rebuilt; open: slack,
   electrical; not applicable: frozen, antenna, levels, record

Gate-level simulation, power, IR drop and clocks failed only because their pending rows still stood while nothing
failed under them, and ``rebuilt`` had no committed views to compare. The rows were removed, the views of this run
were committed in ``views/`` (48a7ccc), and ``make signoff THREADS=14`` ran again at 908d502 in the same build folder,
where nothing but sign-off and the project's own checks had to run. That run (37 min) ended::

   SIGNOFF OPEN ghaghara (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna,
   levels, record

and wrote runs/signoff.csv. The project's own checks that ``make signoff`` runs after it all passed (floorplan,
bounding boxes, four-state reset, SLVT share 6.15%, size, the scan shift of all nine chains, and clocks), and the
whole ``make signoff`` took 51 min and exited 0. The views it compared (``rebuilt``) equal the committed ones, and every ``[[fault]]``
planted in a copy was caught by its own check (6 of 6). The excerpt is runs/15_signoff.txt, and what the views
reader saw is runs/15_views.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 15
   * - setup at SS, functional mode
     - +8.5 ps
     - -33.2 ps on 34 of 23,265 endpoints (417 ps in all)
   * - setup at SS, shift mode
     - met
     - +684.9 ps
   * - hold at FF, both modes
     - -21.2 ps on 3 endpoints
     - +0.2 ps
   * - clock arrival at SS, TT and FF (``clk``, mean)
     - 392.6 ps at SS
     - 323.5, 252.6 and 213.5 ps
   * - clock skew, worst port register from the mean, clock slew at TT
     - 163.3 ps, 73.3 ps, 213.6 ps
     - 69.2 ps, 12.5 ps, 45.0 ps
   * - data slew over 320 ps at SS
     - 8 pins, worst 344 ps
     - 59 pins, worst 368 ps (test pins of clock-gate copies)
   * - hold buffers after the tree and at global route
     - 8,609 and 405
     - 1,608 and 81
   * - power in the workload (each SRAM at 1.5 mW)
     - not measured
     - 43.8 mW (internal 30.5, switching 6.7, leakage 0.7; clock 6.1)
   * - static IR drop, VDD and VSS
     - not measured
     - 2.94% (20.6 mV) and 1.70% (11.9 mV), worst at the output memory's supply pin
   * - gate-level simulation, synthesised and final netlists
     - could not bind the bench
     - every run passes
   * - RTL comparison
     - 343 registers differ or unmatched
     - passes; 271 of 33,604 compare points rest on random cycles
   * - routed wire, vias, DRC
     - 409,530 um
     - 406,089 um, 843,459 vias, 0 violations
   * - standard cells in the final database, utilisation
     - 87,337, 53.5%
     - 79,695, 51.5%
   * - coverage, mutants
     - 99.86% and 99.35%, 27 of 30 and 18 of 20
     - 99.86% and 99.51%, 27 of 30 and 18 of 20

The drop map (runs/ir.png, from ``make ir-map``) peaks at the supply pins of the memories, and most of all at the output memory's (2.94% on VDD at 356.0, 58.8 um); the standard-cell area stays under 1.2% on both rails. The congestion map of the global route is runs/congestion.png, and the block by unit is runs/units.png.

The power figure carries 27.7 mW for the memories in its macro column, against the 6 mW of four SRAMs at 1.5 mW,
so the drop rests on a load that is higher than the specification's; it is an estimate in any case, because the
memory models are typical-only abstracts. The VDD drop leaves only 0.06% of the 3% to the levels above.

Open
----

Setup at SS misses by 33.2 ps. The worst path runs from ``u_pair_path.u_pair_seq.slot[1]`` to
``coef_rd_bank``: the capturing flop sits alone on a clock-gate copy under another branch of the trunk and is
clocked 68 ps before the launching flop, and the path crosses a 30 fF net behind a BUFx6f, where the next gate
takes 167 ps. Global route had left -24.7 ps on the solver's complex multiplier, where the sign register
``u_cmul.cross_1`` drives its buffer tree through a BUFx2 of 119 ps.

The test pins (SE) of the clock-gate copies exceed the 320 ps slew on 59 pins at SS. The tree copies each gate once
for every leaf group, so ``test_mode`` drives about 1,150 copies. Repair after the tree and at global route, with the
case analysis lifted, estimated these nets within the limit, and the routed wires put them up to 48 ps over.

Both are repairs that the scripted ECO would make on the routed database, and it does not converge (run 14). A slew
margin in ``repair_design``, buffering ``test_mode`` for each leaf group when the copies are made, merging
single-flop leaves, and setup repair on routed parasitics are untried.

The project's clock check (``scripts/check_clocks.py``) passed, but it times the tree without the extracted wires:
its session extracts parasitics without annotating the timer, so it reads a mean arrival of 179 ps where sign-off
reads 324. Its figures therefore do not stand for the routed tree, and sign-off's clocks check is the one that
counts. The finishing stage's own slack report (+70.6 ps setup, -23.6 ps hold) has the same fault.
