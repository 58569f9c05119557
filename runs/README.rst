Runs
====

Each row is one run of the flow on the full-size engine, named by the commit of the RTL and flow scripts that it
used. A run that decided something has a record beside this table. WNS and TNS are setup at SS with the functional
SDC (27 ps uncertainty, 5% derates), from placement parasitics unless the stage says otherwise. Hold is at FF.
runs/signoff.csv holds the figures that sign-off wrote for run 09 (``--record``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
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
     - 78,258 placed (77,189 synthesised)
     - 12,559
     - 04_place_repair.rst
   * - 05
     - 3afb4fa (flow), 0b0134e (RTL), clock-tree script of the working tree
     - clock tree, hold repair
     - -0.5
     - -1.2
     - -85.7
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
     - 78,856 placed (77,189 synthesised)
     - 12,708
     - 07_clean_checkout.rst
   * - 08
     - a8e0d9b (floorplan), e5c3e84 (routing), 0b0134e (RTL)
     - detailed route, stopped in its second pass
     - -1.8 (global route, repaired)
     - -1.8
     - +9.6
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
     - 0
     - 0 (router and sign-off DRC)
     - 87,337 placed (77,185 synthesised)
     - 12,550
     - 09_first_route.rst, 09_signoff.txt
