Run 25: release 1.3 from a fresh clone
======================================

Release 1.2 handed off an ECO of release 1.1 (level ``ghaghara_eco1``). Three
faults of its behaviour were then found:

- A lane that stalls resumes with the rounds at which it stopped, while each
  engine's predicted round has run on. The predicted round made a pending swap
  due and overrode the starting frame's own round, so engines on either side of
  the stall switched on different rounds (for ``SWAP_ROUND`` 100 and a stall of
  720 cycles, round 89 at one engine and round 100 at its neighbour).
- The slot timer stopped only after two registered copies of the engine-wide
  busy, which stays set while the inverse transform and the output stage pass
  the discarded samples, 3 cycles after the last output beat. A frame that
  started 1 to 5 cycles after that beat was dropped and counted in
  ``ERR_ALIGN``, and ``STATUS.engine_busy`` read 1 for 3 cycles too long.
- The banks' shared write register reset to an active write of row 0. The core
  reset asserts asynchronously and is bounded to one period, so its flops can
  take it at different edges, and enables that took it first wrote the held row
  and word into both banks, rows 64 to 127 included.

The fixes (merge ae52fb3): the starting frame's own round decides the swap
unless the prediction, with the swap pending, has reached ``SWAP_ROUND`` and run
2\ :sup:`15` rounds past it since the last frame (case R16 of the design
review); the input stage counts slots from its last frame's start, stops the
timer 280 cycles after the first beat and drives ``engine_busy`` itself; the
write enables reset to 0 and initialisation starts one cycle later. Because the
first functional ECO's patches had been folded into ``rtl/`` (09eb351), the
result was laid out as a new run in the frozen outline instead of a second ECO.

Tests that fail before and pass after
-------------------------------------

.. list-table::
   :header-rows: 1

   * - test
     - on the RTL of 09eb351 (release 1.2's level ``ghaghara_eco1``)
     - on the RTL of run 25
   * - bench run ``edges``: stalls of 700, 720 and 800 cycles at engines A and B, ``SWAP_ROUND`` 100
     - the run fails 17 of its 298 steps, among them A switching on round 89 at 720 and 800 cycles and B on
       round 88 at 800 (700 cycles, and B at 720, pass)
     - passes
   * - bench run ``edges``: restarts after idle with ``ROUND`` past ``SWAP_ROUND``
     - six steps switch on the restarting frame
     - passes
   * - bench run ``edges``: second frame at c + 281 to c + 285, ``STATUS`` reads executing in c + 279 to c + 284
     - the frame never comes out and ``ERR_ALIGN`` reads 1; ``STATUS`` reads 0x18 in c + 281 to c + 283
     - passes
   * - bench run ``edges``: initialisation cycles after ``rst_n`` rises in r
     - ``STATUS`` reads 0 in r + 131, ``in_ready`` first high in r + 131
     - passes (``init`` through r + 131, ``in_ready`` from r + 132)
   * - bench run ``round_wrap``: a pause near the wrap, and case R16 (disabled for 2\ :sup:`15` + 8 rounds)
     - fails at frame 4 (frame 0x0001 switches early); R16 alone passes
     - passes
   * - control unit bench: the same stalls, a frame 2\ :sup:`15` - 1 and 2\ :sup:`15` rounds past, restarts at 280 to 286 cycles, ``engine_busy`` every cycle
     - 3,905 mismatches (with the old input stage behind an adapter that holds busy to c + 283)
     - passes, 4,438,863 checks
   * - bank unit bench: window write to row 100, then a reset that reaches the enables one edge before the row and data flops
     - ``row 100 written at a core reset``; bank A's row 100 holds bank B's word
     - passes
   * - ``slvt_cells_among_fill`` fault on a placed database (run 24)
     - old ``check_vt.py`` passes it at 20.10%
     - fails it at 99.70%
   * - ``tests/make_test.py``
     - ``make ci``, ``make signoff`` and ``make bound-checks`` leave the bound checks of ``rtl/`` out
     - passes

The runs on the RTL of 09eb351 were made in scratch clones with the bench of
run 25. The bound checks and the unit benches had run in no automatic flow:
CI now runs both, and ``make signoff`` the bound checks.

Stage times
-----------

A fresh clone of ac2353b, with ``build/`` a link to an empty folder under
``/var/cache``, ran ``make views pictures THREADS=12``. It ended with exit
status 0 after 87 min 53 s. Beside it ran RTL simulations of up to four threads
(the bench, coverage and mutants, unit benches). Its views were then committed
(5d4263b, no stage input changed), the clone was moved to that commit, and
``make signoff THREADS=12`` ran on the same build, where it rebuilt no stage.
Sign-off's rebuilt check therefore compared the run's views with copies of
themselves: it shows that the committed views are this build's, not that
another build reproduces them.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 3 min 30 s
     -
   * - floorplan and power grid
     - 1 min 5 s
     -
   * - placement
     - 10 min 15 s
     - 76,528 instances
   * - clock tree
     - 2 min 17 s
     - 1,530 hold buffers; setup -0.4 ps, hold +7.5 ps after repair
   * - global route
     - 2 min 13 s
     - no overflow, 543,334 um; 88 hold buffers; setup 0.0 ps, hold +10.0 ps after repair
   * - detailed route (DRT peak 28.9 GB, 23 min 52 s in the router)
     - 26 min 21 s
     - 0 violations, 414,543 um, 846,608 vias
   * - finishing stage
     - 1 min 45 s
     - setup -59.0 ps, hold -1.8 ps on the read-back SPEF
   * - ECO: repair, detailed route, fill, extraction (DRT peak 30.8 GB, 26 min 39 s in the router)
     - 33 min 32 s
     - 151 setup and 124 hold endpoints repaired with 24 slew buffers, 5 split buffers, 38 cells resized and 133
       hold buffers; 0 violations, 414,625 um, 847,296 vias; setup +4.7 ps, hold +8.6 ps on its own SPEF
   * - ECO: threshold-voltage swap
     - 1 min 32 s
     - ``vt swap: _084311_ OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_SL (71.2 ps on a path of slack 4.674 ps)``;
       setup +7.6 ps, hold +8.6 ps, 0 pins past the slew, capacitance and fanout limits
   * - GDS, views and pictures
     - 5 min 23 s
     -
   * - sign-off with ``--record``
     - 37 min 55 s
     - ``SIGNOFF PASS ghaghara: 29 passed; not applicable: lock, frozen, antenna, levels, record``
       (runs/25_signoff.txt); 23 figures written to runs/signoff.csv. The clone stood where sign-off finds no
       locked set to compare, hence lock not applicable; ``signoff run --only lock`` passed (2 of 2) once it
       did, and so did the ``--release`` run
   * - own checks and bound checks
     - 3 min 37 s
     - all passed: floorplan (aspect 5.000, 49.55% at placement, the four macros in place, nine chains), bounding
       boxes (both register files overlap their readers), four-state reset (1,158 core and 99 APB cycles, 0
       unknown), bound checks (12 of 12 runs), SLVT 11.20% of 79,823 standard cells, size (79,823 cells, 51.6%),
       clocks (worst ``clk`` port register 25.2 ps from the mean at SS, clock pin slew 41.8 ps) and scan (nine
       chains, 10,913 flops, each arriving after exactly its length)

Figures against release 1.2
---------------------------

Sign-off's figures (``report.json``, on extracted parasitics, both modes), against run 23's for release 1.2's
level ``ghaghara_eco1``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 23)
     - release 1.3 (run 25)
   * - setup slack at SS, functional mode (ps)
     - +7.0
     - +7.6
   * - setup slack at SS, shift mode (ps)
     - +665.6
     - +652.9
   * - hold slack at FF (ps)
     - +9.6
     - +8.65
   * - synthesised cells (sign-off's count)
     - 77,462
     - 77,536
   * - placed cells
     - 80,139
     - 79,823
   * - cell area (um\ :sup:`2`), utilisation
     - 12,087.6, 51.69%
     - 12,072.3, 51.63%
   * - wire length (um), vias
     - 409,971, 852,253
     - 414,626, 847,296
   * - router violations, DRC violations (60 sampled windows)
     - 0, 0
     - 0, 0
   * - power in the workload (mW), of it in the memories
     - 43.82, 27.71
     - 44.02, 27.71
   * - static IR drop on VDD
     - 2.94% (20.6 mV)
     - 2.95% (20.6 mV)
   * - clock latency at SS, skew, worst port register from the mean (ps)
     - 327.4, 68.3, 13.9
     - 321.9, 56.0, 25.2
   * - clock pin slew (ps)
     - 45.9
     - 41.8
   * - SLVT share
     - 6.25% of all instances with fill (the old count)
     - 11.20% of the standard cells
   * - latency, solver cycles (bench)
     - 257, 557
     - 257, 557
   * - lines, branches covered
     - 99.86%, 99.52%
     - 99.86%, 99.52%
   * - mutants caught, default draw (all, control)
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - gate-level simulation in sign-off (s)
     - 418
     - 2,012

The gate-level simulation takes five times as long because ``round_wrap`` now
holds case R16, 2\ :sup:`15` + 8 rounds (2.1 M cycles) with the engine
disabled, run on both netlists from four starts. Each of those runs took about
21 s on the synthesised netlist when tried ahead of the run.

``runs/units.png``, ``runs/congestion.png`` and ``runs/ir.png`` are now run 25's
(``make pictures`` and ``make ir-map``). The drop peaks at the output memory's
supply pin (2.95% on VDD at 356.0, 58.8 um), as before.

Release bars
------------

``signoff run signoff/ghaghara.toml --release -j 12 --out build/release`` ran on the same build after
runs/signoff.csv had been committed (0791c0b), with nothing else running but one drc draw at three threads
(runs/25_signoff.txt)::

   SIGNOFF PASS ghaghara: 31 passed; not applicable: frozen, antenna, levels
   real 39m24.986s

Its lock check passed (2 of 2), and its record check compared runs/signoff.csv with its figures and passed 25 of
25 items. Release 1.3 is 0791c0b.

Sign-off's drc check with other draws of its 60 windows, ``signoff run signoff/ghaghara.toml --only drc --seed N
-j 3`` with its own ``--out`` on the same build, passed with seed 2 (12 min 19 s) and seed 3 (12 min 39 s). The
three draws leave 116 or more of the 296 windows unread.

Mutants with another draw
-------------------------

``signoff run signoff/ghaghara.toml --only mutants --seed 2 -j 3`` on the RTL
of run 25, in the working tree beside the run, caught 25 of 30 over all modules
(83%, under the bar of 85%) and 18 of 20 in control. Its survivors over all
modules are ``solver_subtract.sv:13``, ``solver.sv:105``, ``split_fwd.sv:57``,
``fft64.sv:292`` and ``sram_coef.sv:11``, of the kinds explained in
runs/17_mutants.rst. The same draw caught 24 of 30 on the RTL of run 17.

Not run
-------

No second build reproduced the views, so the rebuilt check compared copies of
this build's own. The views were read back as an integrator would (``python3
scripts/read_views.py build/views``) with no fault, and doc/integration.rst
gives the figures. Antennas are not checked (the kit has no rules), nor are
the views in a parent's flow. CI on a clean clone is recorded in the README.

