Runs 20 and 21: release 1.1 from one clean make signoff
=======================================================

Run 19 (runs/19_release.rst) ended with setup 2.6 ps short on one endpoint after the ECO's detailed route, and
with two items of the sign-off configuration out of date (the committed Liberty models and the electrical row of
signoff/pending). 134536f made the ECO stage swap threshold voltages on the routed and extracted database, which
keeps every cell's footprint, pins and place, so that the SPEF stays valid, and write the database again. 3d8b9df
also dropped the rebuilt row: sign-off's rebuilt check lets Liberty figures differ by 1%, and the swap moves them by
under 0.1 ps.

Run 20
------

A fresh clone of 3d8b9df, with ``build/`` a link to an empty folder and nothing changed in the working tree, ran
``make signoff THREADS=12`` from 01:04:57. Every stage and the sign-off command ran at twelve threads. A CI check at
two threads and the lowest priority ran beside synthesis and placement, and a trial of the first functional ECO at
eight threads beside the GDS, the views and sign-off. The times below are from the build's logs and databases.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result (from the stage logs)
   * - synthesis, floorplan, power grid
     - 3 min 5 s, 15 s, 45 s
     - 77,073 cells, as in runs 16 and 19
   * - placement
     - 10 min
     - as in run 19
   * - clock tree
     - 2 min 38 s
     - ``test_mode`` tree of 15 trunk and 79 leaf buffers (7 old buffers removed), 1,161 gate copies; 1,608 hold
       buffers; setup -0.6 ps and hold -3.6 ps on placement estimates
   * - global route
     - 2 min 53 s
     - no overflow, 535,047 um; setup -44.5 ps, repaired to -23.2 ps; 78 hold buffers, hold +0.2 ps
   * - detailed route
     - 30 min 51 s, of which the router's own count is 27 min 52 s; peak 28.9 GB
     - 0 violations after 24,548, 3,843, 2,500, 102 and 1; 406,685 um
   * - finishing
     - 2 min 21 s
     - on the read-back SPEF: setup -31.5 ps, TNS -433.5 ps, hold -2.1 ps
   * - ECO: repair, detailed route of 79,692 nets, fill, extraction, swap
     - 41 min 21 s, of which the router's own count is 31 min 51 s; peak 31.0 GB
     - repair: 12 slew nets (19 buffers, 3 resized), 67 cells resized and 4 buffers for setup, 111 hold buffers;
       +15.0 and +10.0 ps on estimates; route: 0 violations after 24,482, 3,838, 2,664, 84, 4, 3, 3; 406,877 um;
       on its own SPEF before the swap, setup -2.6 ps on 1 endpoint; the swap resized 1 cell (VT); then setup
       +5.6 ps, hold +8.5 ps, 0 pins past the slew, capacitance and fanout limits (``eco_summary.txt``)

Every figure up to the ECO's route equalled run 19's. Sign-off then printed, among 26 checks that passed (lock,
rebuilt, design, bench 15 of 15, coverage, size, structure, crossings, equiv, placement, mutants, grid, electrical 13
of 13, corners, slack 42 of 42, gatesim, macros, power, ir, constrained, clocks, exceptions, sdc, rtl, goals)::

   FAIL  lvs          5 of 7 items passed, 379 s
           fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 19.323 um, ...
           fail opens: 6 of 80124 nets open: net5662 (_089332_/A on M1 at 226.665 33.075 um does not reach _084000_/A), ...
   FAIL  parasitics   0 of 3 items passed, 540 s
           fail SS: 6 of 80112 loaded nets have no or partial parasitics (unrouted or open?): net3717, net5662, ...
   FAIL  drc          2 of 7 items passed, 793 s
           fail rule/M3.S.6: 1389 of 'Min. corner-to-corner spacing between two M3 : 20nm' at ...
           fail rule/V1.M2.EN.2: 17397 of 'enclosure of V1 by M2 on one side : 5nm' at ...
   FAIL  routing      4 of 20 items passed, 1324 s
           fail rules/Corner_Spacing/M3: 5702 in .../routing/violations.txt: ...

The run was stopped there, before the faults and record checks and the project's own checks. The whole-die faults
come from the order of the ECO's last steps: the stage swapped in the session that had extracted the parasitics,
and saved the database after the extraction. Extraction drops the router's patches from the database in memory: on
run 20's ``7_final.odb``, a DEF written before ``extract_parasitics`` held 138,094 ``RECT`` patches, and one written
after it 201. Run 19 saved its database before the extraction and passed lvs, parasitics, drc and routing. The six
open nets lie within 25 um of the swapped buffer; whether the lost patches alone opened them, or the resizer's
update of the global routes around the swapped cell, was not tested. The new stage does neither.

dd2b09e therefore saves the routed database (``8_eco_routed``) ahead of the extraction, and a session of its own
(``flow/eco_swap.tcl``) reads that database with the SPEF, makes the swaps on the database alone
(``flow/vt_swap.tcl``: the data-path cell with the largest delay on the worst path gets its SLVT twin, until the
worst setup slack reaches 5 ps), and writes ``8_eco`` with the ECO's timing report. On run 20's database with the
resizer's swap undone, it swapped one cell (``_137684_``, OA211x2 from RVT to SLVT): setup +5.6 ps, hold +8.5 ps,
no slew miss, and the length of every net's wire unchanged.

Run 21
------

A fresh clone of dd2b09e, with ``build/`` a link to an empty folder and nothing changed in the working tree, ran
``make signoff THREADS=12`` from 03:12:21, every stage and the sign-off command at twelve threads. Scratch sessions
at two threads ran beside synthesis and placement, and the first functional ECO up to its global route, at three
threads and the lowest priority, beside sign-off. Every figure through the ECO's detailed route equalled runs 19
and 20.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result (from the stage logs)
   * - synthesis, floorplan, power grid
     - 4 min 1 s, 20 s, 1 min 7 s
     - 77,073 cells
   * - placement
     - 13 min 40 s
     - as in runs 19 and 20
   * - clock tree
     - 3 min 26 s
     - ``test_mode`` tree of 15 trunk and 79 leaf buffers; 1,608 hold buffers; setup -0.6 ps, hold -3.6 ps
   * - global route
     - 3 min 41 s
     - no overflow, 535,047 um; setup repaired to -23.2 ps; 78 hold buffers, hold +0.2 ps
   * - detailed route
     - 39 min 20 s, of which the router's own count is 35 min 31 s; peak 29.3 GB
     - 0 violations after 24,548, 3,843, 2,500, 102 and 1; 406,685 um
   * - finishing
     - 2 min 26 s
     - setup -31.5 ps, TNS -433.5 ps, hold -2.1 ps on the read-back SPEF
   * - ECO: repair, detailed route of 79,692 nets, fill, extraction
     - 44 min 9 s, of which the router's own count is 34 min 30 s; peak 31.3 GB
     - as in run 20: 0 violations after 24,482, 3,838, 2,664, 84, 4, 3, 3; 406,877 um; setup -2.6 ps and hold
       +8.5 ps on its own SPEF before the swap
   * - ECO: threshold-voltage swaps (``flow/eco_swap.tcl``)
     - 1 min 44 s
     - ``vt swap: _137684_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_SL (65.3 ps on a path of slack -2.584 ps)``;
       then setup +5.6 ps, hold +8.5 ps, 0 pins past the slew, capacitance and fanout limits
       (``eco_summary.txt``)
   * - GDS and views
     - about 3 min
     - GDS, LEF, netlist, SPEF and Liberty at SS and FF
   * - sign-off
     - 24 min
     - ``SIGNOFF PASS ghaghara: 30 passed; not applicable: frozen, antenna, levels, record``
       (``runs/21_signoff.txt``); 23 figures written to runs/signoff.csv
   * - the project's own checks
     - 10 min
     - all passed, and make exited 0: floorplan (aspect 5.000, 49.48% at placement), bounding boxes (both
       overlaps), four-state reset (1,079 core and 92 APB cycles, 0 unknown), SLVT share 6.17%, size (79,898
       cells, 51.6%), scan (9 chains, 10,911 flops, each arriving after its length), clocks (worst port register
       15.3 ps from the mean at SS, 11.7 ps at FF; clock pin slew 45.7 ps)

Sign-off figures of run 21 (``report.json``): setup +5.6 ps at SS and hold +8.5 ps at FF in the functional mode,
setup +679.5 ps in the shift mode; register skew 69.2 ps, worst port register 15.3 ps from the mean clock arrival
(327.1 ps at SS), clock slew 45.7 ps; no pin over the slew or capacitance limits; 0 DRC violations on the 60
sampled windows; IR drop 2.94% (20.6 mV) at 43.8 mW; 79,898 placed cells, 51.6% utilisation; coverage 99.86% of
lines and 99.51% of branches; mutants 90% over all modules and 95% in control; 236 of 33,604 compare points of the
RTL comparison rest on 20,000 random cycles, as the command notes.

After the verdict, on the same build:

- ``signoff run signoff/ghaghara.toml --release -j 12 --out build/signoff/release`` gave ``SIGNOFF PASS ghaghara: 31 passed; not applicable: frozen, antenna,
  levels`` in 24 min 30 s; its report marks the run as a release, and its record check found run 21's 25 figures
  within 2% of the runs/signoff.csv just written.
- ``signoff run signoff/ghaghara.toml --only drc --seed 2 -j 2`` and ``--seed 3``, each with its own ``--out``:
  both ``PASS  drc  3 of 3 items passed`` on 60 windows each (618 s and 622 s at five threads, beside the release run).
