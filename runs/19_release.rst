Runs 18 and 19: the test-mode distribution, and release 1.1 from one clean make signoff
=======================================================================================

Run 16 left one sign-off check open, electrical: 25 pins at SS, 16 at TT and 26 at FF over the 320 ps slew limit,
worst 355.9 ps, every one the test pin of a clock-gate copy on three ``test_mode`` nets whose buffers the ECO had
inserted. The clock tree copies each clock gate for every leaf group, so ``test_mode`` fans out to 1,161 gate copies
along the whole strip, and nothing in the flow designed that fan-out: placement's repair built it for 164 gates, the
tree stage's repair rebuilt it for the copies from placement estimates, and the ECO's repair inserted buffers on a
routed database, where the new nets have no parasitics until they are routed (``EST-0027``).

The test-mode distribution
--------------------------

The same report, added to every stage as ``report_test_nets`` (``flow/test_tree.tcl``), was first run in scratch
sessions on run 16's databases. It gives the worst slew over the load pins of the ``test_mode`` and ``scan_en``
trees, lifting no case analysis, with each stage's parasitics (sign-off's SPEF for the last two):

.. list-table::
   :header-rows: 1

   * - run 16, stage
     - ``test_mode``: buffers, worst pin
     - pins over 250 / 320 ps
     - ``scan_en``: worst pin
   * - clock tree (placement estimate)
     - 21, 268.1 ps
     - 105 / 0
     - 86.1 ps
   * - global route
     - 24, 310.5 ps
     - 88 / 0
     - 132.0 ps
   * - finishing (extracted)
     - 24, 378.6 ps
     - 195 / 50
     - 102.1 ps
   * - ECO (extracted)
     - 28, 355.9 ps
     - 206 / 32
     - 98.7 ps

The worst ``test_mode`` pin read 22% more once extracted than on the global routes (378.6 against 310.5 ps), so
the distribution is built for a target of 250 ps, the limit divided by 1.22 and rounded down. The clock-tree stage
now removes the old ``test_mode`` buffers once the gate copies are placed, cuts the copies into columns 24 um wide,
gives the copies of each column BUFx6f leaf buffers of at most 16 loads at their centres, and drives each column's
leaves from a BUFx12f trunk buffer that also drives the next column's trunk, from the port on the west edge
eastwards: 15 trunk and 79 leaf buffers in place of 7. The buffers and their nets are dont_touch, so that no later
repair rebuilds them from estimates. Each later stage sizes up a tree buffer whose loads pass the target
(``hold_test_target``); a resized buffer keeps its wires, so the stage's parasitics still describe it. None had to
be resized in runs 18 and 19. ``scan_en`` keeps the 425 buffers of placement's repair, because its worst pin stayed
under 140 ps at every stage of run 16.

Two smaller changes went with it. The tree stage now names each ungated leaf buffer's net apart from the buffer
(``clkleaf_N_clk_out``), so the finishing stage and the ECO no longer rename nets; both stop with an error if a net
and a cell share a name. The ECO times its result on its own SPEF, read once for each corner as sign-off reads it,
and writes the worst setup and hold slack with the count of endpoints below zero and the count of pins past the
slew, capacitance and fanout limits to ``build/flow/reports/eco_summary.txt`` ahead of the GDS and the views.

Run 18
------

Run 18 ran ``make groute THREADS=12`` and ``make eco THREADS=12`` in the working build folder, on run 16's
placement (unchanged inputs), with the flow of 6c06c89. The detailed route was stopped after its second pass
(3,843 violations, as expected at that point) to free the machine for run 19, because both runs build the same
stages from the same inputs. Its tree and global route gave exactly run 19's figures below.

Run 19: how it ran
------------------

A fresh clone of 6c06c89, with ``build/`` a link to an empty folder and nothing changed in the working tree, ran
``make signoff THREADS=12``. Every stage and the sign-off command ran at twelve threads. Other jobs used
two to four more cores beside it during the placement and the detailed routes.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, power grid
     - 8 min
     - 77,073 cells, as in run 16
   * - placement
     - 20 min
     - 49% utilisation
   * - clock tree
     - 6 min
     - 1,161 gate copies and 37 leaf buffers; the ``test_mode`` tree of 94 buffers; 1,608 hold buffers; setup -0.6
       ps and hold -3.6 ps on placement estimates, as in run 16
   * - global route
     - 6 min
     - no overflow, 535,047 um (run 16: 534,224); setup -44.5 ps, repaired to -23.2 ps (run 16: -24.7); hold +0.2
       ps with 78 hold buffers (run 16: 81)
   * - detailed route
     - 1 h 4 min, of which the router's own count is 57 min 31 s; 29.0 GB
     - 0 violations after 24,548, 3,843, 2,500, 102 and 1; 406,685 um
   * - finishing
     - 4 min
     - on the read-back SPEF: setup -31.5 ps, TNS -433.5 ps, hold -2.1 ps; 55 pins over 320 ps, none on
       ``test_mode``
   * - ECO repair (two rounds)
     - 9 min
     - 12 slew nets (19 buffers, 3 resized), 113 setup endpoints (67 resized, 4 buffers), 107 hold endpoints (111
       hold buffers); 196 changed cells; the second round found 1 slew violation and changed nothing
   * - ECO detailed route of 79,692 nets
     - 1 h 4 min, of which the router's own count is 58 min 1 s; 31.0 GB
     - 0 violations after 24,482, 3,838, 2,664, 84, 4, 3 and 3; 406,877 um
   * - ECO fill, writing and extraction
     - 4 min
     - 52% utilisation; on its own SPEF (``eco_summary.txt``): setup -2.6 ps on 1 endpoint, hold +8.5 ps on
       none, 0 pins past the slew, capacitance and fanout limits
   * - GDS and views
     - about 10 min
     - GDS, LEF, netlist, SPEF and Liberty at SS and FF
   * - sign-off
     - started 3 h 8 min after the start
     - the results below; the faults and record checks, the verdict line and the project's own checks had not ended
       when the session stopped, and the machine that held the build was then replaced, so they were not read

The ``test_mode`` and ``scan_en`` trees in run 19, from the stage logs:

.. list-table::
   :header-rows: 1

   * - run 19, stage
     - ``test_mode``: buffers, worst pin
     - pins over 250 / 320 ps
     - ``scan_en``: worst pin
   * - clock tree (placement estimate)
     - 94, 55.2 ps
     - 0 / 0
     - 86.1 ps
   * - global route, after its repair
     - 94, 58.3 ps
     - 0 / 0
     - 132.0 ps
   * - finishing (extracted)
     - 94, 57.8 ps
     - 0 / 0
     - 98.7 ps
   * - ECO (extracted)
     - 94, 60.7 ps
     - 0 / 0
     - 98.1 ps

Why the ECO's repair leaves a counted slew violation
----------------------------------------------------

In both ECO runs, and in run 16's scratch second round on ``net9243``, ``repair_design`` counted slew violations
in its second round and changed nothing. Scratch sessions on run 19's ``8_eco_repaired`` (the repaired database
before its route) found why. With the finishing stage's SPEF read for both corners and the case analysis lifted,
one pin stays over the limit::

   _101691_/A                            320.00  325.37   -5.37 (VIOLATED)

It is one of 37 loads of ``net3350``, driven by ``place3350`` (BUFx10), after the first round moved other loads
behind ``load_slew9285``. ``repair_design -verbose`` on that state ended::

   final |     +0.0% |       0 |       0 |             6 |         0
   [INFO RSZ-0034] Found 6 slew violations.

so it visited six nets, repaired them with no buffer and no resized cell, and left the pin at 325.37 ps. The timer
takes the net's wire from the SPEF (36.9 to 46.7 fF), and ``report_parasitic_annotation`` lists ``place3350/Y``
among 280 drivers whose nets are only partly annotated, because the repair changed their pins. The repair designs
its buffering on its own estimate of the net, and a session of the same database with placement estimates gives
the net 8.3 fF of wire and the pin 72.2 ps. Seen from that estimate there is nothing to repair, so the count and the
repair disagree. The same estimate sizes every buffer that the ECO inserts, which is why its 10% slew margin does
not hold on new nets once they are routed (``EST-0027``).

Run 19: sign-off
----------------

What ``signoff run signoff/ghaghara.toml --record -j 12`` printed before the session stopped, as noted then; the
log itself was lost with the machine, so no excerpt of it is committed:

- FAIL slack: setup at SS in the functional mode -2.584 ps on 1 of 23,265 endpoints, from
  ``u_pair_path.u_pair_seq.slot[1]`` to ``coef_rd_bank``, the endpoint that the ECO's own report gave at -2.6 ps.
- FAIL electrical: no pin failed; the check failed only because ``signoff/pending`` still held the electrical row,
  and a pending row under which nothing fails is itself a failure. The row is removed.
- FAIL rebuilt: the Liberty models committed in ``views/`` were run 16's. Run 19's models were then committed.
- N/A lock, frozen, antenna and levels. The clone had no copy of the locked files beside it; run again with them,
  ``--only lock`` passed 2 of 2.
- PASS: design, bench (15 of 15 runs), coverage, size, structure, placement, grid, equiv, macros, crossings,
  mutants, parasitics, corners, lvs, power, gatesim, ir, exceptions, constrained, clocks, sdc, drc, routing, rtl
  (236 of 33,604 random points) and goals.

The drc check reads a sample of 60 of the die's 296 windows. Run again on the same build with ``--seed 2`` and
``--seed 3``, each with its own ``--out``, it passed on 60 windows each (1,934 s and 1,928 s).

A threshold-voltage swap repairs the setup miss without new routing. In a scratch session on run 19's
``8_eco`` with its SPEF, after ``global_route -start_incremental`` (without it the swap crashes with signal 11 in
``GlobalRouter::addDirtyNet``), ``repair_timing -setup -sequence vt_swap -setup_margin 5`` swapped one buffer on the
path (``place3717``, BUFx2 from LVT to SLVT): setup +5.6 ps, hold +8.5 ps, no slew, setup or hold miss. The Liberty
models written from that copy differ from run 19's by under 0.1 ps. ``flow/eco.tcl`` makes that swap after its
route from 134536f on; run 20 is the release run of that flow.
