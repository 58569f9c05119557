Run 08: memory pins on the track grid, clock tree, global route and a stopped detailed route
=============================================================================================

Flow of a8e0d9b (floorplan) with the routing script of e5c3e84, RTL of 0b0134e, eight threads. The run was made
stage by stage in a scratch folder.

Run 06's detailed route had stopped on three pilot-memory nets (DRT-0255). Two causes were found in the database.
Every memory pin lies 0.012 um above a multiple of the M4 pitch (0.048 um) from the memory's origin, and the memories
stood at y = 1.080, 40.380 and 45.980 um, so their pins lay between M4 tracks (the router warned with DRT-0419 on
418 pins of banks A and the output memory). Second, an M5 strap pair of the core grid ran 0.9 um in front of the
pilot memory's pin edge, where every pin's M4 lane must drop to M5. The floorplan now puts each memory's origin on
the M4 grid in y and moves it by whole sites until no strap pair lies within 1.2 um in front of its pins (pilot
memory at 15.822, 1.104 um; bank A 162.270, 39.264; bank B 190.026, 1.104; output memory 351.810, 44.880).

Figures from the stages' own reports (placement parasitics up to the tree, then global-route parasitics)::

    placement               worst slack max 27.2, tns 0, 49% utilization
    clock tree, before      worst slack max -168.9, min -191.5
    clock tree, after       worst slack max -2.7, min -130.7, 10,339 hold buffers, 54% utilization
    global route            0 overflow, 535,858 um, worst slack max -36.2, min -174.0
    global route, repaired  worst slack max -1.8, min 9.6, 53 setup and 128 hold buffers

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
   * - clock skew at SS (report_clock_skew, clk)
     - 278.0 ps
   * - port registers against the mean arrival at SS
     - -13.8 to +102.6 ps
   * - slew violations after global-route repair
     - clock pins of the gates behind ``delaybuf_9_clk``, up to 419 ps against 320 ps
   * - detailed route, first pass
     - 23.5 min, 19,976 violations, peak 27.2 GB
   * - detailed route, second pass
     - 14,613 violations at 50% after 11 min, then stopped

The first pass of the detailed route ran through the pilot memory's pins without DRT-0255. The route was stopped in
its second pass, not for a fault: at 27 GB it left no memory for the detailed route of run 09, whose tree is better
(see 09). The clock pins of the output memory hung 70 um away on ``delaybuf_9_clk``, a net that also fed clock gates;
its 101 fF gave 94 ps of slew, made the gates 150 ps slow and their output-stage registers the latest of the design.
Hold repair after the tree stopped at -130.7 ps on scan inputs between the fast transform-twiddle branch (348 ps)
and that slow branch (570 ps).
