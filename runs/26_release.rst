Run 26: release 1.4 from a fresh clone
======================================

Release 1.3 left two cases open in its own corrections:

- The swap rule lets the advanced round decide once it has run 2\ :sup:`15`
  rounds past ``SWAP_ROUND`` since the last frame started. The input stage kept
  that condition in the register ``stale``, which rises only at the end of a
  cycle, and a start cycle clears it. A frame of round ``SWAP_ROUND`` +
  2\ :sup:`15` arriving in its slot starts in the cycle in which the prediction
  reaches that round, so it read its own round as before ``SWAP_ROUND``, kept
  the old matrices and left ``swap_pending`` set. The engine would have switched
  2\ :sup:`15` rounds (1.86 ms) after the rest of the lane. Frames one round
  earlier or later switched.
- The banks' write register reset its enables to 0 but its row and word to
  row 0's initialisation write. The core reset asserts asynchronously and is
  bounded only to one period, so a flop of the register can take it one edge
  before the others. A row flop that took it at the edge that loaded a window
  write of row 127, with the enables taking the request, wrote the word into
  row 126, and data flops that took it first mixed the word with row 0's
  initial value. The output memory's write register had the same form.

The fixes (aec0619): the tag also takes ``reached && round_diff[15]`` in the
start cycle, where ``round_now`` still holds the prediction; the row and word
registers of both write registers have no reset and load whatever the edge
loads, and the bank register loads row 0's initialisation write in the first
cycle out of reset while its enables are still low, so no reset cycle or figure
of the interface moves. Each write that meets the reset's edge is written whole
at its row or not at all, as the pilot memory's already was. The result was laid
out as a new run in the frozen outline.

Tests that fail before and pass after
-------------------------------------

.. list-table::
   :header-rows: 1

   * - test
     - on the RTL of release 1.3 (6b0bd84)
     - on the RTL of run 26
   * - bench run ``round_wrap``: engine disabled with a swap pending, first frame of round ``SWAP_ROUND`` + k
       starting exactly 38 + k slots after the last start, for k = 2\ :sup:`15` - 1, 2\ :sup:`15` + 1 and
       2\ :sup:`15`
     - k = 2\ :sup:`15` - 1 and 2\ :sup:`15` + 1 switch; k = 2\ :sup:`15` fails: ``frame of round 771d came out
       with the old coefficients, expected the new``
     - passes, each frame starting in its exact slot (32,805, 32,807 and 32,806 slots after the last start)
   * - bank unit bench: window write of row 127 loaded at the edge at which some row and data flops take the
       core reset, one edge before the enables (a second ``coef_banks`` that takes the reset one edge earlier
       gives each flop's value), for ``write_row[0]`` alone, all 71 flops, the 64 data flops and 24 random
       subsets, each with a word and its complement
     - 28 of 54 cases fail, among them ``skew write_row[0]: row 126 of bank A written at a core reset`` and
       ``row 127 holds 4000000000004000, neither its old word ... nor the written ...``
     - passes, 54 cases
   * - output unit bench: the same for the output memory's address and data halves against ``mem_wr_en``
     - 54 of 54 cases fail, for example ``row 58 written with ..., expected row 59 ... or no write``
     - passes, 54 cases

The output memory's case is not visible at the ports: every kept word is
written in its own frame before it is read. The bench's exact start kind (bit 7
of a frame command's mode) fails the run when the frame cannot start in its
cycle, which was seen once on a hand-edited slot count. Its second message,
a start that is not that many slots after the last accepted one, was never
triggered.

The mutant draws on the RTL of run 26 found a new survivor in control,
``out_stage.sv:82`` (``write_word`` stuck at 1 as the load condition of the
high half and the address). It changes only the output memory's write pins
while their enable is low, which the top-level bench cannot see. A bound check
now requires those pins to change only with a write: ``make bound-checks``
fails that mutant in 12 of 12 runs and passes on ``rtl/``.

Register-file box
-----------------

The project's own checks, run on the first build before its sign-off had
ended, found one miss. The placement of this RTL left the 24 registers that
take ``pair_rf``'s R0 read (``u_pair_path.ifft_re`` and ``ifft_im``) beside the
inverse transform's input, 25 um east of the file::

    pair_rf                                          1536   142.40    10.26   224.26    72.90
    pair_rf R0 operand registers (ifft64 input)        24   249.97    50.76   259.15    58.59
    FAIL pair_rf and pair_rf R0 operand registers (ifft64 input) do not overlap

Run 25 had passed only by the placer's choice, since no stage placed those
registers. Their paths into the inverse transform had 686 ps of setup slack,
and the read into them 5.5 ps, so the ECO stage now moves each of them that
lies east of the file's edge to 2 um inside it and legalises them alone
(617bc46), and stops unless the boxes overlap. ``make signoff`` now judges the
boxes on the final database (567ec92), where the check passes, while the placed
database still shows the registers apart. On the first build's final database
the check still fails, as it should. Only the ECO stage and those after it ran
again, on a copy of the first build (the finishing stage's database and SPEF
unchanged), and both sign-off runs on the first build were stopped.

The ECO timed the moved registers' nets on the finishing stage's parasitics,
which still had them at their old places. The clock of each now arrives later
at the end of a longer leaf wire, so the scan path into ``ifft_re[10]`` from
``u_ifft.u_stage_4.count[5]`` came out with 2.1 ps of hold at FF, against the
repair's margin of 10 ps. It is the worst hold path of the release.

Stage times
-----------

A fresh clone of aec0619, with ``build/`` a link to an empty folder under
``/var/cache``, ran ``make views pictures THREADS=12``. It ended with exit
status 0 after 91 min 6 s. Beside it ran the unit benches, the RTL bench,
coverage and mutants at up to three threads each, and CI on a clean clone at
three threads. A copy of that build folder then served a clone of each ECO
commit, where ``make views pictures THREADS=12`` ran only the ECO stage and
those after it (34 min at 617bc46, 36 min 45 s at 4f45496). The views of the
last were committed (43b38d8, no stage input changed).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 3 min 36 s
     -
   * - floorplan and power grid
     - 1 min 10 s
     -
   * - placement
     - 12 min 44 s
     - 76,046 instances
   * - clock tree
     - 2 min 36 s
     - 1,409 hold buffers; setup +0.2 ps, hold +8.1 ps after repair
   * - global route
     - 3 min 12 s
     - no overflow, 532,988 um; 60 hold buffers; setup -7.2 ps, hold +10.0 ps after repair
   * - detailed route (DRT peak 28.8 GB, 24 min 52 s in the router)
     - 27 min 50 s
     - 0 violations, 405,677 um, 834,108 vias
   * - finishing stage
     - 2 min 6 s
     - setup -26.1 ps, hold +0.2 ps on the read-back SPEF
   * - ECO of the first build: repair, detailed route, fill, extraction (DRT peak 30.6 GB)
     - 32 min 24 s
     - 159 setup and 142 hold endpoints repaired with 16 slew buffers, 3 split buffers, 5 clones, 79 cells
       resized (54 of them to another threshold voltage), 8 pin swaps and 144 hold buffers; 0 violations,
       405,941 um, 835,355 vias; setup +5.5 ps, hold +8.6 ps on its own SPEF; no threshold-voltage swap needed.
       The register-file box check failed on it (section above)
   * - ECO at 617bc46, operand registers moved alone, with swap, GDS and views
     - 34 min
     - setup +9.3 ps, hold +2.1 ps; sign-off's clocks check failed on 13 moved registers (73.37 ps of clock
       slew at TT against 60 ps), so this database was replaced
   * - ECO at 4f45496: the operand registers and their two leaf cells moved, then the same repair, detailed
       route, fill and extraction (DRT peak 30.7 GB, 23 min 37 s in the router)
     - 30 min 31 s
     - 24 registers and 2 leaf cells moved (largest displacement 5.2 um in the legalisation); the same repair
       as above, 263 cells changed; 79,022 nets routed again with 0 violations, 406,371 um, 834,919 vias;
       setup -22.9 ps, hold +8.9 ps on its own SPEF
   * - ECO: threshold-voltage swap
     - 1 min 39 s
     - five cells to SLVT, the first ``vt swap: clone8908 BUFx8_ASAP7_75t_R to BUFx8_ASAP7_75t_SL (115.2 ps
       on a path of slack -22.893 ps)``; setup +5.2 ps, hold +8.9 ps, 0 pins past the slew, capacitance and
       fanout limits
   * - GDS, views and pictures
     - 4 min 35 s
     -
   * - sign-off with ``--record``, checks with figures only
     - 9 min
     - 20 of 20 checks passed (design, bench, size, structure, placement, macros, grid, routing, power, ir,
       corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, goals); 23 figures
       written to runs/signoff.csv (72577c1)
   * - own checks and bound checks (``make -k check-floorplan check-reset bound-checks final-checks``)
     - 3 min 46 s
     - all passed: floorplan (aspect 5.000, 49.33% at placement, the four macros in place, nine chains),
       four-state reset (1,158 core and 99 APB cycles, 0 unknown), bound checks (12 of 12 runs), SLVT 7.57% of
       79,354 standard cells, size (79,354 cells, 51.4%), scan (nine chains, 10,913 flops, each arriving after
       exactly its length), clocks (worst ``clk`` port register 18.0 ps from the mean at SS, clock pin slew
       43.4 ps) and register-file boxes on ``8_eco`` (all three pairs overlap)
   * - sign-off with ``--release``
     - 1 h 34 min 43 s
     - ``SIGNOFF FAIL ghaghara (not signed off): 29 passed; failed: gatesim, faults; not applicable: frozen,
       antenna, levels`` (runs/26_signoff.txt). gatesim: ``fail final/test=round_wrap: fails from seed1, seed2,
       seed3, ones: no verdict after 20 minutes``. faults: ``error solver_file_far_from_readers: the command fails
       without the fault: bounding-box check: FAIL``. Record 25 of 25

The full ``make signoff`` was not run on this build: its sign-off run would
have repeated the ``--release`` run's checks without the bars, and the
session's time went to the two ECO rounds. Its parts ran as listed above.

Figures against release 1.3
---------------------------

Sign-off's figures (``report.json``, on extracted parasitics, both modes), against run 25's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 25)
     - release 1.4 (run 26)
   * - setup slack at SS, functional mode (ps)
     - +7.6
     - +5.2
   * - setup slack at SS, shift mode (ps)
     - +652.9
     - +568.0
   * - hold slack at FF (ps)
     - +8.65
     - +4.4
   * - synthesised cells (sign-off's count)
     - 77,536
     - 76,779
   * - placed cells
     - 79,823
     - 79,354
   * - cell area (um\ :sup:`2`), utilisation
     - 12,072.3, 51.63%
     - 12,020.2, 51.43%
   * - wire length (um), vias
     - 414,626, 847,296
     - 406,372, 834,919
   * - power in the workload (mW), of it in the memories
     - 44.02, 27.71
     - 43.74, 27.71
   * - static IR drop on VDD
     - 2.95% (20.6 mV)
     - 2.94% (20.6 mV)
   * - clock latency at SS, skew, worst port register from the mean (ps)
     - 321.9, 56.0, 25.2
     - 321.2, 52.1, 18.0
   * - clock pin slew (ps)
     - 41.8
     - 43.4
   * - SLVT share of the standard cells
     - 11.20%
     - 7.57%
   * - latency, solver cycles (bench)
     - 257, 557
     - 257, 557
   * - lines, branches covered
     - 99.86%, 99.52%
     - 99.86%, 99.52%
   * - mutants caught, default draw (all, control)
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - gate-level simulation in sign-off (s)
     - 2,012
     - 5,324, one run without a verdict

CI on a clean clone of 9ca55a6 (the RTL, tests and bound checks of this
release, before the ECO and Makefile changes), ``.ci/run`` with ``THREADS=3``
and an empty ``HOME``, passed in 10 min 40 s beside the ECO's route. A clean clone of 72577c1 passed
in 12 min 18 s at three threads beside the release run.

What is left
------------

Release 1.4 is not signed off, and both misses stand in signoff/pending:

- The run ``round_wrap`` now holds four waits of about 2\ :sup:`15` rounds
  (case R16 and the three new cases). Alone, the final netlist's run took
  98 min, against sign-off's 20 minutes for a gate-level run, and the
  synthesised netlist's run passed. Each wait must go to a run of its own,
  which the bench's twelve runs allow only by sharing them with other cases.
- The fault ``solver_file_far_from_readers`` plants its move in
  ``4_place.odb`` and runs the box check there, which now fails without the
  fault. It must plant the move in ``8_eco.odb``, where ``make signoff``
  judges the boxes. The better fix is a placement step that puts the
  operand registers at the file's edge before the clock tree, so that the
  ECO need not move them and the tree is built around them.

A further run is then needed, and drc with seeds 2 and 3.
