Run 23: release 1.2, both levels from a fresh clone
====================================================

A fresh clone of 0301af0, with ``build/`` a link to an empty folder under ``/var/cache`` and nothing changed in
the working tree, ran ``make signoff THREADS=12``. It built the frozen design from synthesis to its GDS and
views, ran sign-off on it with ``--record`` and the project's own checks, then built the first functional ECO
(``make eco1``) on that database, ran its sign-off with ``--record`` and its own checks. Every stage and both
sign-off runs used 12 threads. Nothing else ran beside it until its verdicts, apart from editing of text. It
ended with exit status 0 after 178 min 9 s::

   SIGNOFF PASS ghaghara: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS ghaghara_eco1: 31 passed; not applicable: antenna, levels, record
   release: 178m9s
   rc=0

runs/23_signoff.txt has every check line of both runs. runs/signoff.csv is this run's ``--record``, with rows
for ``ghaghara`` and ``ghaghara_eco1``; the rows of ``ghaghara`` equal run 21's.

Stage times
-----------

From the times of the stage databases and logs in the build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 3 min 19 s
   * - floorplan and power grid
     - 1 min 7 s
   * - placement
     - 11 min 18 s
   * - clock tree
     - 2 min 55 s
   * - global route
     - 3 min 26 s
   * - detailed route (DRT peak 29.0 GB)
     - 27 min 2 s
   * - finishing stage
     - 2 min
   * - ECO on ``7_final`` with its detailed route, and the swap
     - 34 min 39 s
   * - GDS, views and pictures
     - 4 min 11 s
   * - sign-off of ``ghaghara``
     - 18 min 14 s
   * - own checks of ``ghaghara``
     - 3 min 50 s
   * - ECO 1: patched copy and its synthesis
     - 3 min 4 s
   * - ECO 1: copy, repair and incremental global route (``8_eco1_groute``)
     - 4 min 30 s
   * - ECO 1: detailed route (DRT peak 30.7 GB, 26 min 46 s in the router)
     - 29 min 23 s
   * - ECO 1: fill, extraction, timing, swap and GDS
     - 3 min 29 s
   * - ECO 1: views
     - 3 min 41 s
   * - sign-off of ``ghaghara_eco1``
     - 17 min 36 s
   * - own checks of ``ghaghara_eco1``
     - 4 min 26 s
   * - all
     - 2 h 58 min 9 s

The frozen level took 1 h 52 min with its own checks, against 2 h 34 min in run 21, which had scratch sessions
beside it at times.

Frozen level
------------

The frozen design rebuilt as in run 21: its detailed route ended with 0 violations, its ECO swapped the same cell
(``vt swap: _137684_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_SL (65.3 ps on a path of slack -2.584 ps)``), and
on its own SPEF it gave::

   eco on its own SPEF, setup: worst slack 5.6 ps, 0 endpoints below 0
   eco on its own SPEF, hold: worst slack 8.5 ps, 0 endpoints below 0
   eco on its own SPEF, slew: 0 pins over the limit
   eco on its own SPEF, capacitance: 0 pins over the limit
   eco on its own SPEF, fanout: 0 pins over the limit

Sign-off's figures for ``ghaghara`` equal run 21's in every row of runs/signoff.csv. The own checks passed:
four-state reset (1,079 core and 92 APB cycles, 0 unknown), bounding boxes, floorplan (5.000, 49.48% at
placement), SLVT 6.17%, size 79,898 cells (1.60 of the plan), scan (9 chains, 10,911 flops) and clocks.

ECO 1
-----

``eco/eco1.tcl`` on this run's ``8_eco`` printed the same lines as in run 22 (runs/22_eco1.rst)::

   kept at its footprint: place5033, resized by the repair from BUFx3_ASAP7_75t_SL to BUFx4f_ASAP7_75t_SL, now BUFx3_ASAP7_75t_SL
   kept at its footprint: place5020, resized by the repair from BUFx6f_ASAP7_75t_SL to BUFx10_ASAP7_75t_SL, now BUFx6f_ASAP7_75t_SL
   [INFO RSZ-0049] Cloned 2 instances.
   cells added: 757, removed: 516, resized: 6, released cells moved: 0
   [INFO DRT-0199]   Number of violations = 0.
   routed and extracted:
   worst slack max -10.3
   worst slack min 9.0
   tns max -19.0
   vt swap: _077524_ XOR2x2_ASAP7_75t_R to XOR2x2_ASAP7_75t_SL (54.9 ps on a path of slack -10.295 ps)
   vt swap: _077566_ AO221x1_ASAP7_75t_L to AO221x1_ASAP7_75t_SL (35.6 ps on a path of slack -8.557 ps)
   vt swap: _077544_ AND2x2_ASAP7_75t_R to AND2x2_ASAP7_75t_SL (35.1 ps on a path of slack -8.451 ps)
   vt swap: _077502_ NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_SL (34.5 ps on a path of slack 0.489 ps)
   eco1 on its own SPEF, setup: worst slack 7.0 ps, 0 endpoints below 0
   eco1 on its own SPEF, hold: worst slack 9.0 ps, 0 endpoints below 0
   eco1 on its own SPEF, slew: 0 pins over the limit
   eco1 on its own SPEF, capacitance: 0 pins over the limit
   eco1 on its own SPEF, fanout: 0 pins over the limit

On the global routes, before the detailed route, setup was +17.9 ps, with hold at -23.6 ps on the 74 memory
write pins that the script holds (they read about 20 ps short on global routes, runs/eco1_groute.rst), and
+9.0 ps once routed and extracted. Sign-off counts 10 cells resized: the 6 threshold-voltage twins of the repair
and the 4 of the swap, all in place.

Figures against release 1.1
---------------------------

Sign-off's figures (``report.json`` of each level, on extracted parasitics, both modes).

.. list-table::
   :header-rows: 1

   * - figure
     - ``ghaghara``, release 1.1 (run 21, equal in run 23)
     - ``ghaghara_eco1`` (run 23)
   * - setup slack at SS, functional mode (ps)
     - +5.6
     - +7.0
   * - setup slack at SS, shift mode (ps)
     - +679.5
     - +665.6
   * - hold slack at FF (ps)
     - +8.5
     - +9.6
   * - synthesised cells (sign-off's count)
     - 77,069
     - 77,462 (the patched copy's netlist)
   * - placed cells
     - 79,898
     - 80,139
   * - cell area (um\ :sup:`2`), utilisation
     - 12,068.4, 51.61%
     - 12,087.6, 51.69%
   * - cells added, removed, resized, moved
     -
     - 757, 516, 10, 0
   * - nets routed again
     -
     - 36,668
   * - wire length (um), vias
     - 406,877, 844,946
     - 409,971, 852,253
   * - router violations, DRC violations (60 sampled windows)
     - 0, 0
     - 0, 0
   * - power in the workload (mW), of it in the memories
     - 43.83, 27.71
     - 43.82, 27.71
   * - static IR drop on VDD
     - 2.94% (20.6 mV)
     - 2.94% (20.6 mV)
   * - clock latency at SS, skew, worst port register from the mean (ps)
     - 327.1, 69.2, 15.3
     - 327.4, 68.3, 13.9
   * - clock pin slew (ps)
     - 45.7
     - 45.9
   * - latency, solver cycles (bench)
     - 257, 557
     - 257, 557
   * - lines, branches covered
     - 99.86%, 99.51%
     - 99.86%, 99.52%

The ECO's own checks passed: four-state reset of the patched copy (1,158 core and 99 APB cycles, 0 unknown),
SLVT 6.25% of 504,861 cells, bounding boxes, size 80,139 cells at 51.7%, floorplan (5.000, 51.69% in the final
database), scan (9 chains, 10,911 flops, each arriving after its length) and clocks (worst port register 13.9 ps
from the mean at SS and 11.3 ps at FF, clock pin slew 45.9 ps).

The ECO's views were read back (runs/23_views.txt): no faults; smallest hold margin 22.4 ps on ``paddr``, and
37.4 ps and 38.0 ps on ``psel`` and ``penable``, which now reach the copied response logic behind their input
buffers.

Release bars
------------

``signoff run --release`` ran on run 23's build for each level, with its own ``--out``, the two side by side at
seven threads each (runs/23_signoff.txt)::

   SIGNOFF PASS ghaghara: 31 passed; not applicable: frozen, antenna, levels
   release ghaghara: 26m42s
   SIGNOFF PASS ghaghara_eco1: 32 passed; not applicable: antenna, levels
   release eco1: 22m15s

The release runs' record check compared runs/signoff.csv with their figures and passed 25 of 25 items on each
level.

Sign-off's drc check with other draws of its 60 windows, ``signoff run signoff/ghaghara_eco1.toml --only drc --seed
N -j 6`` with its own ``--out`` on the same build, passed with seed 2 (7 min 24 s) and seed 3 (7 min 11 s)::

   PASS  drc          3 of 3 items passed, 442 s
           note: 50975 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 430 s
           note: 49481 markers lie in 18 rules that stock blocks break too, and are not judged
