Runs
====

Each row is one run of the flow on the full-size engine, named by the commit of the RTL and flow scripts that it
used. A run that decided something has a record beside this table. WNS and TNS are setup at SS with the functional
SDC (27 ps uncertainty, 5% derates), from placement parasitics unless the stage says otherwise. Hold is at FF.
runs/signoff.csv holds the figures that sign-off wrote for the release run (``--record``). Hold buffers are those
that timing repair added after the clock tree and at global route.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - hold buffers
     - overflow
     - DRC
     - cells
     - area (um\ :sup:`2`)
     - record
   * - 01
     - b781eff to d85fa7d (working tree), flow before ca66572
     - placement
     - -423.1
     - -81,488
     - not run
     - not run
     - not run
     - not run
     - 76,663 placed (67,905 synthesised)
     - 12,022
     - 01_first_place.rst
   * - 02
     - bd3fc88 RTL, ABC speed script of ca66572
     - placement
     - -58.5
     - -702
     - not run
     - not run
     - not run
     - not run
     - 80,399 placed (78,340 synthesised)
     - 12,560
     - 02_abc_speed.rst
   * - 03
     - 0b0134e RTL, ca66572 flow
     - placement
     - -183.6
     - -2,662
     - not run
     - not run
     - not run
     - not run
     - 78,616 placed (77,189 synthesised)
     - 12,601
     - 03_pipelined_rtl.rst
   * - 04
     - 3afb4fa (flow), 0b0134e (RTL)
     - placement
     - +15.1
     - 0
     - not run
     - not run
     - not run
     - not run
     - 78,258 placed (77,189 synthesised)
     - 12,559
     - 04_place_repair.rst
   * - 05
     - 3afb4fa (flow), 0b0134e (RTL), clock-tree script of the working tree
     - clock tree, hold repair
     - -0.5
     - -1.2
     - -85.7
     - not counted
     - not run
     - not run
     - 91,232 with taps and macros
     - 13,752
     - 05_clock_tree.rst
   * - 06
     - 0f23ab5 (flow), 0b0134e (RTL), run 05 database
     - global route
     - -27.8
     - -1,092
     - -73.2
     - not counted
     - 0
     - not run
     - 91,232 with taps and macros
     - 13,752
     - 06_global_route.rst
   * - 07
     - a4a9421, clean checkout
     - placement
     - +11.4
     - 0
     - not run
     - not run
     - not run
     - not run
     - 78,856 placed (77,189 synthesised)
     - 12,708
     - 07_clean_checkout.rst
   * - 08
     - a8e0d9b (floorplan), e5c3e84 (routing), 0b0134e (RTL)
     - detailed route, stopped in its second pass
     - -1.8 (global route, repaired)
     - -1.8
     - +9.6
     - not counted
     - 0
     - 14,613 at 50% of the second pass
     - 90,909 with taps and macros
     - 13,879 after the tree
     - 08_pin_access.rst
   * - 09
     - 5d67714 (placement, tree), f224b87 (routing), 0b0134e (RTL)
     - GDS and a full sign-off (OPEN); the ECO did not converge
     - +8.5 (sign-off, extracted)
     - 0
     - -21.2 (3 endpoints)
     - 8,609 after the tree, 405 at global route
     - 0
     - 0 (router and sign-off DRC)
     - 87,337 placed (77,185 synthesised)
     - 12,550
     - 09_first_route.rst, 09_signoff.txt
   * - 10
     - 6f86581 (bench and cases), 0b0134e (RTL)
     - sign-off checks design, bench, coverage and mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 10_mutants.rst
   * - 11
     - c959863 (synthesis), 0b0134e (RTL)
     - synthesis and floorplan, sign-off rtl only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 77,073 synthesised
     - not run
     - 11_rtl_comparison.rst
   * - 12
     - 40f744a (clock tree), run 09's placement
     - global route with repair (scratch, no detailed route)
     - -0.9 (global route, repaired)
     - not given
     - +3.2
     - 1,469 after the tree, 86 at global route
     - 0
     - not run
     - not counted
     - 13,196 after the tree
     - 12_clock_tree.rst
   * - 13
     - CI path of ab21b2c (working tree copy)
     - CI: global placement, ``signoff --early``
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not run
     - not counted
     - not counted
     - 13_ci.rst
   * - 14
     - 3464f3f (ECO), run 09's final database
     - ECO detailed route, stopped (DRT-1231)
     - +8.5 (before the ECO)
     - 0
     - -21.2 (before the ECO)
     - 50 hold buffers in the ECO
     - not given
     - 706 after the first pass
     - not counted
     - not counted
     - 14_eco.rst
   * - 15
     - 3464f3f (clean build through detailed route), 208fd3e (finishing stage), 908d502 (sign-off)
     - GDS, views and a full sign-off in both modes
     - -33.2 (sign-off, extracted)
     - -417
     - +0.2
     - 1,608 after the tree, 81 at global route
     - 0
     - 0 (router and sign-off DRC)
     - 79,695 placed (77,073 synthesised)
     - 12,050
     - 15_release.rst, 15_signoff.txt, 15_views.txt
   * - 16
     - fd77272 (clean build through the finishing stage), 53333f8 (ECO), 92b3478 (sign-off)
     - ECO on the routed database, GDS, views and a full sign-off in both modes
     - +1.9 (sign-off, extracted)
     - 0
     - +7.8
     - 1,608 after the tree, 81 at global route, 134 in the ECO
     - 0
     - 0 (router, also after the ECO, and sign-off DRC)
     - 79,857 placed (77,073 synthesised)
     - 12,063
     - 16_eco.rst, 16_signoff.txt
   * - 17
     - 599c79d (bench, cases and bound checks), 0b0134e (RTL)
     - sign-off checks design, bench, coverage and three draws of mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 17_mutants.rst
   * - 18
     - 6c06c89 (flow), on run 16's placement
     - clock tree and global route; detailed route stopped after its second pass
     - -23.2 (global route, after repair)
     - -78.8
     - +0.2
     - 1,608 after the tree, 78 at global route
     - 0
     - 3,843 after the second pass (stopped)
     - not counted
     - not counted
     - 19_release.rst
   * - 19
     - 6c06c89, fresh clone, ``make signoff THREADS=12``
     - ECO, GDS, views and sign-off up to its faults and record checks (then the machine was replaced)
     - -2.6 (sign-off, extracted: -2.584 on 1 endpoint)
     - -2.6 (ECO's own SPEF)
     - +8.5 (ECO's own SPEF)
     - 1,608 after the tree, 78 at global route, 111 in the ECO
     - 0
     - 0 (router, also after the ECO, and sign-off DRC on three samples of 60 windows)
     - not read
     - not read
     - 19_release.rst
   * - 20
     - 3d8b9df, fresh clone, ``make signoff THREADS=12``
     - ECO with the resizer's swap after extraction, GDS, views; sign-off stopped after routing
     - +5.6 (ECO's own SPEF); sign-off slack passed
     - 0
     - +8.5
     - 1,608 after the tree, 78 at global route, 111 in the ECO
     - 0
     - router 0; sign-off drc, lvs, routing and parasitics failed on a database saved after extraction
     - not read
     - not read
     - 20_release.rst
   * - 21
     - dd2b09e, fresh clone, ``make signoff THREADS=12``
     - ECO with the swaps in a session of their own, GDS, views, full sign-off (``SIGNOFF PASS``) and ``--release``
     - +5.6 (sign-off, extracted)
     - 0
     - +8.5
     - 1,608 after the tree, 78 at global route, 111 in the ECO
     - 0
     - 0 (router, also after the ECO, and sign-off DRC on 60 sampled windows)
     - 79,898 placed (77,073 synthesised)
     - 12,068
     - 20_release.rst, 21_signoff.txt
   * - 22
     - 2df878e and 0301af0 (ECO 1), on run 21's ``8_eco``
     - ECO 1 routed, swapped, GDS, views, own checks; its full sign-off cut short with the machine
     - +7.0 (ECO's own SPEF)
     - 0
     - +9.0
     - not counted
     - 0
     - 0 (router)
     - 80,139 in the final database
     - not read
     - 22_eco1.rst
   * - 23
     - 0301af0, fresh clone, ``make signoff THREADS=12``
     - both levels: ``ghaghara`` as in run 21, then ECO 1 (``ghaghara_eco1``) routed, swapped, GDS, views; both
       signed off (``SIGNOFF PASS``), ``--release`` on each
     - +5.6 (``ghaghara``), +7.0 (``ghaghara_eco1``), sign-off, extracted
     - 0
     - +8.5, +9.6
     - 1,608 after the tree, 78 at global route, 111 in the ECO; the functional ECO's not counted
     - 0
     - 0 (router, after both ECOs, and sign-off DRC on 60 sampled windows of each; on the ECO also with seeds 2 and 3)
     - 79,898 and 80,139 placed
     - 12,068 and 12,088
     - 23_release.rst, 23_signoff.txt, 23_views.txt
   * - 24
     - 09eb351 RTL (the first ECO's patches folded in), scripts of c22eda7, working tree, ``THREADS=6``
     - global route (trial)
     - +0.2 (after repair at global route)
     - 0
     - +10.0
     - not counted
     - 0
     - not run
     - 76,525 standard cells placed
     - not read
     - 24_trial.rst
   * - 25
     - ac2353b, fresh clone, ``make views pictures THREADS=12``; views committed as 5d4263b, then ``make signoff
       THREADS=12`` and ``--release`` on the same build
     - release 1.3: routed, ECO, swap, GDS, views, sign-off, own checks
     - +7.6 (sign-off, extracted)
     - 0
     - +8.65
     - 1,530 after the tree, 88 at global route, 133 in the ECO
     - 0
     - 0 (router, after the ECO, and sign-off DRC on 60 sampled windows; also with seeds 2 and 3)
     - 79,823 placed (77,536 synthesised)
     - 12,072
     - 25_release.rst, 25_signoff.txt, 25_views.txt
   * - 26
     - aec0619, fresh clone, ``make views pictures THREADS=12``; ECO stage again at 617bc46 and 4f45496 on a
       copy of that build; views committed as 43b38d8, then ``--record`` of the figure checks and ``--release``
     - release 1.4: routed, ECO with the operand registers moved, swap, GDS, views, sign-off, own checks
     - +5.2 (sign-off, extracted)
     - 0
     - +4.4
     - 1,409 after the tree, 60 at global route, 144 in the ECO
     - 0
     - 0 (router, after the ECO, and sign-off DRC on 60 sampled windows); sign-off FAIL on gatesim and faults
     - 79,354 placed (76,779 synthesised)
     - 12,020
     - 26_release.rst, 26_signoff.txt, 26_views.txt
   * - 27
     - df1d697, fresh clone, ``make views pictures THREADS=12``; then 9301fe3 (bench and fault only, no stage
       input), ``make signoff THREADS=14`` and ``--release`` on that build
     - release 1.4: routed, ECO, swap, GDS, views, sign-off (SIGNOFF PASS), own checks; equal to run 26
     - +5.2 (sign-off, extracted)
     - 0
     - +4.4
     - 1,409 after the tree, 60 at global route, 144 in the ECO
     - 0
     - 0 (router, after the ECO, and sign-off DRC on 60 sampled windows; also with seeds 2 and 3)
     - 79,354 placed (76,779 synthesised)
     - 12,020
     - 27_release.rst, 27_signoff.txt, 27_views.txt
