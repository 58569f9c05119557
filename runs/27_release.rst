Run 27: release 1.4 signed off
==============================

Run 26 laid out the RTL of release 1.4, but its release run ended ``SIGNOFF
FAIL ghaghara: 29 passed; failed: gatesim, faults`` (runs/26_release.rst).
Run 27 closes both misses without any change to the RTL, the constraints or
the flow, and signs the layout off with one ``make signoff`` from a clean
checkout and one ``signoff run --release`` on its build.

gatesim: one long wait a run
----------------------------

The run ``round_wrap`` held four engines disabled for about 2\ :sup:`15`
rounds each: case R16 and the first frames at 2\ :sup:`15` - 1,
2\ :sup:`15` and 2\ :sup:`15` + 1 rounds past ``SWAP_ROUND``. A wait of
2\ :sup:`15` slots is 2.1 million cycles, and the final netlist simulates
about 1,400 cycles a second in Verilator (1.21 to 1.30 us of simulated time a
second), so that run took 98 min alone on the final netlist and ended
``no verdict after 20 minutes`` in run 26. In run 26 the four final-netlist
runs of ``round_wrap`` started about 81 min before the gatesim check ended,
and in run 25 the same run with one wait passed after 24.5 min, so the time-out
that stopped them was longer than the 20 minutes that the message names. This
was inferred from the logs' times, not from the command's description.

Sign-off allows the bench twelve runs at most, and all twelve are used, so the
three new cases moved from ``round_wrap`` to the ends of three other runs
(9301fe3), each after that run's own checks: 2\ :sup:`15` - 1 to ``swap``,
2\ :sup:`15` to ``disable`` and 2\ :sup:`15` + 1 to ``windows``
(``late_swap`` in ``model/gen_cases.py``). ``round_wrap`` keeps R16. Each case
keeps its full wait and its first frame's exact start, and each run now holds
one wait. The generator's random draws for the existing parts of each run are
unchanged, since the cases are appended. In ``disable`` the counts of frames
and of broken frames include the frames that the bench cut earlier in the run,
which the model does not know, so those two registers are read with the bench's
cut counts added; the first generation read ``FRAMES`` without them and failed
(``read 01c gave 0000000c, expected 00000008``) before the change.

.. list-table::
   :header-rows: 1

   * - test
     - result
   * - the bench on the RTL of release 1.3 (6b0bd84) with the new cases
     - only ``disable`` fails: ``frame of round 8d73 came out with the old coefficients, expected the new``
       (k = 2\ :sup:`15`); ``swap`` and ``windows`` pass, as the cases at 2\ :sup:`15` - 1 and
       2\ :sup:`15` + 1 did before
   * - the bench on ``rtl/``
     - 16 of 16 items; ``swap``, ``disable`` and ``windows`` 9 to 11 s each, ``round_wrap`` 6 s
   * - ``disable`` (start 1) and ``windows`` (all ones) on run 26's final netlist, the bench binary of its
       gatesim check with the new case files, outside sign-off
     - BENCH PASS after 25 min 49 s and 26 min 6 s
   * - coverage and mutants on the new bench (``--only lock,design,bench,coverage,mutants``)
     - 99.86% of lines, 99.52% of branches; 28 of 30 and 19 of 20 mutants caught, the same survivors as run 26

faults: the box fault on the final database
-------------------------------------------

The fault ``solver_file_far_from_readers`` moved every cell of the solver's
register file 240 um east in ``4_place.odb`` and ran the box check there. Since
run 26 the ECO stage, not placement, puts ``pair_rf``'s R0 operand registers at
their file's edge, so the placed database fails the check without the fault,
and ``make signoff`` judges the boxes on ``8_eco``. The fault now plants the
same move in ``8_eco.odb`` and runs the check on it (9301fe3). On run 26's
build the faults check passed 8 of 8 before this run; in run 27 it passed 8 of
8 in both sign-off runs, and the check on ``8_eco`` without the fault passed
(all three pairs overlap).

Stage times and results
-----------------------

A fresh clone of df1d697, with ``build/`` a link to an empty folder under
``/var/cache``, ran ``make views pictures THREADS=12``, which ended with exit
status 0 after 90 min 40 s, beside the RTL bench, coverage and mutants at three
threads and two gate-level simulations of one thread. The built LEF and both
Liberty models are byte for byte those committed from run 26, the unit,
congestion and IR pictures are the same files, every stage figure below equals
run 26's, and the read-back of the views (runs/27_views.txt) differs from run
26's only in the order in which it lists two held ports. The clone then took
9301fe3 by ``git pull``, which changes no stage input, and ran ``make signoff
THREADS=14``, which rebuilt nothing.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 2 min 46 s
     - 76,779 cells (sign-off's count)
   * - floorplan and power grid
     - 54 s
     -
   * - placement
     - 9 min 9 s
     -
   * - clock tree
     - 2 min 16 s
     - 1,409 hold buffers
   * - global route
     - 2 min 49 s
     - no overflow; 60 hold buffers
   * - detailed route (DRT peak 28.8 GB, 25 min 41 s in the router)
     - 28 min 3 s
     - 0 violations, 834,108 vias
   * - finishing stage
     - 2 min 9 s
     -
   * - ECO: operand registers and two leaf clock cells moved, repair, detailed route, fill, extraction
     - 36 min 56 s
     - 144 hold buffers; 0 violations, 406,371 um, 834,919 vias (DRT peak 30.7 GB, 29 min 7 s in the router)
   * - ECO: threshold-voltage swap
     - 1 min 29 s
     - five cells to SLVT, the first ``vt swap: clone8908 BUFx8_ASAP7_75t_R to BUFx8_ASAP7_75t_SL (115.2 ps
       on a path of slack -22.893 ps)``; setup +5.2 ps, hold +8.9 ps, 0 slew, capacitance and fanout pins
       (``eco_summary.txt``)
   * - GDS, views and pictures
     - 4 min 9 s
     -
   * - ``make signoff THREADS=14``: sign-off with ``--record``
     - 59 min
     - ``SIGNOFF PASS ghaghara: 30 passed; not applicable: frozen, antenna, levels, record``; gatesim 24 of 24
       items (3,297 s), faults 8 of 8; the 23 recorded figures equal those of runs/signoff.csv, which therefore
       did not change
   * - ``make signoff``: own checks and bound checks
     - 3 min 50 s
     - all passed: floorplan (aspect 5.000, 49.33% at placement, macros in place, nine chains), four-state
       reset (1,158 core and 99 APB cycles, 0 unknown), bound checks (12 of 12 runs), and on ``8_eco`` SLVT
       7.57% of 79,354 standard cells, size, scan (nine chains, 10,913 flops), clocks (worst ``clk`` port
       register 18.0 ps from the mean at SS, clock pin slew 43.4 ps) and register-file boxes (all three pairs
       overlap); ``make`` exited 0 after 62 min 53 s
   * - ``signoff run --only drc --seed 2`` and ``--seed 3``, each with its own ``--out``
     - 10 min 26 s and 10 min 35 s, side by side
     - both PASS, 60 windows each (3 of 3 items); the draws may overlap with each other and with the default
       draw, and their union was not counted
   * - ``signoff run --release -j 14 --out build/release``
     - 1 h 4 min 43 s
     - ``SIGNOFF PASS ghaghara: 31 passed; not applicable: frozen, antenna, levels`` (runs/27_signoff.txt);
       gatesim 24 of 24 items (3,420 s), faults 8 of 8, record 25 of 25; the report marks the run as a release

Sign-off's figures of run 27 equal run 26's (runs/26_release.rst, section
Figures against release 1.3): setup +5.2 ps at SS in the functional mode and
+568.0 ps in the shift mode, hold +4.4 ps at FF, 79,354 placed cells, cell area
12,020.2 um\ :sup:`2` (51.43%), 406,372 um of wire and 834,919 vias, 43.74 mW in
the workload, 2.94% (20.6 mV) of static drop on VDD, clock latency 321.2 ps at
SS with 52.1 ps of skew and 18.0 ps at the worst port register, 43.4 ps of
clock pin slew.

What is left
------------

The placed count stays open in signoff/pending. The weaknesses that remain are
listed in the README, among them that the placed database still fails the box
check, since only the ECO stage places ``pair_rf``'s R0 operand registers.
