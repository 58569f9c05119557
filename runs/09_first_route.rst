Run 09: scan chains by clock branch, buffered memory clocks, first detailed route
==================================================================================

Flow of 5d67714 (placement and clock tree) and f224b87 (routing split into ``groute`` and ``route``), RTL of
0b0134e, in ``build/flow``. Synthesis and the floorplan are those of run 08. Placement ran with six threads, the tree
with six, global routing with six and detailed routing with fourteen; the global-route stage ran as the first part of
the routing script of e5c3e84, which ``groute.tcl`` now holds unchanged. ``make`` then took the stages up to the
detailed route as built.

Two changes against run 08. Within its band each scan chain takes the flops of one clock gate together (25 to 75
clock branches a chain instead of a new branch at almost every link), and each memory takes a BUFx12 of its own in
front of its pins. Figures from the stages' own reports::

    placement               worst slack max 26.5, tns 0, 49% utilization, 78,903 cells with taps and macros
    clock tree, before      worst slack max -168.9, min -74.1
    clock tree, after       worst slack max -1.2, min -47.3, 8,609 hold buffers, 53% utilization
    global route            0 overflow, 542,963 um, worst slack max -31.6, min -44.9
    global route, repaired  worst slack max -2.6, min 6.7, 51 setup and 405 hold buffers
    detailed route          43 min, 0 violations after the seventh pass (20,721 after the first), 409,530 um
    routed, extracted       worst slack max 53.8, min -80.3 (OpenROAD's extraction, finish.tcl)

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - hold after the tree (ps)
     - -130.7
     - -47.3
   * - hold buffers after the tree
     - 10,339
     - 8,609
   * - clock skew at SS after the tree (report_clock_skew, clk)
     - 278.0 ps
     - 274.6 ps
   * - port registers against the mean arrival at SS
     - -13.8 to +102.6 ps
     - -12.1 to +86.8 ps
   * - slew violations on clock pins after global route
     - up to 419 ps against 320 ps
     - none

The scan shift simulation (``scripts/check_scan.py``) passes on this run's tree database: all nine chains arrive after
exactly their length. ``signoff --early`` passes on its placement, as do the floorplan, bounding-box and SLVT checks
(10.9%).

After routing, the worst hold paths end at bank A's inputs (-80.3 ps at FF): the memory's own hold time is 50 ps,
and its clock buffer hangs on a register-tree leaf 43.8 um away. The late port registers (+86.8 ps) are ungated
output registers at the east edge behind a long-wire buffer on a sparse leaf of the register tree.

Finish, ECO and GDS
-------------------

``finish.tcl`` placed filler of all three threshold voltages and wrote 7_final. The scripted ECO (``eco.tcl``) on it
repaired hold to -18.5 ps with its own extraction, but restoring the global routes of the routed database failed for
many nets (GRT-0304) and the incremental global route stopped on congestion (GRT-0116). Run again with the congestion
allowed, its detailed route stood at 2,345,091 markers after the first pass, and it was stopped. One likely cause,
not yet tested, is that the ECO extracts parasitics before it routes, and extraction drops the router's patches. The
final database is therefore 7_final, and the ECO stays open (``eco_stage`` in signoff/pending). The GDS was written
from 7_final by ``make signoff`` (``make gds``).

Sign-off
--------

``signoff run signoff/ghaghara.toml --record -j 10`` on 7_final and its GDS, in both modes, with the configuration and
pending list of the commit that records this run. Verdict::

    SIGNOFF OPEN ghaghara (not signed off)

The same run had been made once before with a pending list that still held rows for routing and DRC, which both
passed, so that run ended FAIL on those two rows alone; the rows were removed and the run repeated. Figures from
``report.json``::

    setup_slack_ns=0.008479   hold_slack_ns=-0.021165   timed_endpoints=44732
    die_area_um2=26726   core_area_um2=25791   cell_area_um2=12550   wire_length_um=4.0953e+05
    synth_cells=77185   bench_latency_cycles=257   bench_solver_cycles=557   frame_interval_ratio=1

Passed: lock, design, bench, coverage, mutants, size, structure, equiv, crossings, placement, macros, grid, routing,
lvs, drc, parasitics, corners, sdc, constrained, exceptions and goals. Not applicable: antenna (the kit has no antenna
rules), frozen, rebuilt, levels, faults and record (the figures were written to runs/signoff.csv). Open, each with its
row in signoff/pending:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - gatesim, power, ir
     - both netlists fail to bind the bench
     - synthesis split the bus ports into bits (``splitnets -ports``)
   * - rtl
     - 343 of 11,103 registers' next states differ from the RTL
     - not yet examined
   * - slack
     - hold -21.2 ps at FF on 3 of 22,284 endpoints, both modes; setup +8.5 ps
     - one scan input (``u_pair_path.u_pair_seq.swap_apply/SI``) and two more; the ECO did not converge
   * - electrical
     - slew 344 ps against 320 ps on 8 pins at SS
     - buffers of the scan-enable and test-mode trees, which repair skips under case analysis
   * - clocks
     - port register 73 ps after the mean at SS against 44.4 ps; clock slew 214 ps against 60 ps at TT on 32 pins
     - ungated output register behind a long-wire buffer on a sparse leaf

The project's own checks on 7_final (``make signoff``, then ``check_clocks.py`` by hand): floorplan, bounding boxes,
four-state reset (1,079 core and 92 APB cycles, no unknown), scan shift (all nine chains, 10,911 flops) and size
(87,337 placed cells, 53.5% utilisation) pass. SLVT is 8.83% of all cells, fill included (10.9% of the placed cells
at placement). The clock check fails at SS: its own estimate puts ``u_out_stage.out_odd_valid`` 47.0 ps after the
mean arrival of 245.5 ps (44.4 ps allowed); at FF it is 32.4 ps. Its figures come from OpenROAD's extraction and
differ from sign-off's.

A scratch synthesis without ``splitnets -ports`` kept the bus ports. ``signoff --only gatesim`` on it and on its
floorplan database passed every bench run on both netlists (20 of 20 items).

Hand-off views
--------------

``make views`` wrote every view from a copy of 7_final and its GDS in 3 min 19 s (four threads, three jobs): GDS,
LEF, netlist, SDC, SPEF and Liberty for SS and FF, each Liberty and SPEF in a session with one corner loaded. The
Liberty models give ``out_even_valid`` a clock-to-output of 657 ps at SS and 402 ps at FF (first table entry, clock
insertion included). The two SPEF files are the same size, because one set of RC rules serves both corners.

ECO with parasitics from SPEF
-----------------------------

A scratch run of the ECO on a copy of 7_final read the SPEF of the views in place of its own extraction. With the
same parasitics as sign-off it read setup +8.5 ps and hold -21.2 ps, repaired hold on 42 endpoints with 50 buffers,
routed 105 nets again, and its incremental global route ended without congestion and without GRT-0304. Its detailed
route had 97 markers at 90% of the first pass (against 2.3 million with the extraction), and then stopped on
DRT-1231: ``u_ifft.u_stage_6.delay_re[246]/SE`` had no access point, on a scan-enable net that the ECO had not
touched. The finishing stage now writes its SPEF and the ECO reads it; destroying the wires of such nets too and
routing again is the next step, and has not been run.
