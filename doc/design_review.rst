Design review
=============

The plan of the engine was reviewed before any design work against the
requirements alone, by working concrete cases through it. A second review of
the plan added cases R14 to R19. The plan of the first functional ECO (level
``ghaghara_eco1``) was reviewed in the same way against the released RTL and
run records, which added cases E1 to E5. A second review of the ECO plan, which
also simulated its own reading of the patch, added cases F1 to F6. Each finding
below gives the failing case, its severity, the fix now in the specification
(or the reason for none) and the test or run that covers it. Bench runs are
named as in ``design.json``. The planned bench runs ``arm_edge`` and
``reset_edge`` became the two sweeps of one run, ``edges`` (sign-off allows
twelve runs), first written as a patch of the ECO's bench together with the
four-state reset reads of F2 (runs/eco1_bench.rst). Both are part of the bench
and of ``tests/xcheck_tb.sv`` since the ECO's changes joined the RTL (run 25).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Pairs read in the order of their earlier write start R1 at cycle 31, so the last pair's write-backs land at
       112 and 113, after R0 has sent entries 61 and 3 to the inverse transform. That order allows 18 cycles of
       pipeline.
     - high
     - Fixed 32-step sequence, earliest deadline first among written pairs, from slot cycle 17. It allows 31 cycles,
       and the pipeline uses 20 or less.
     - ``model/schedule.py`` (fails at 32); assertions in ``pair_seq`` on R1 after W0, W1 before R0 and W0 against W1,
       active in every bench run
   * - R2
     - The swap count matches at frame K's first beat, but K's first row reaches the precoder about 97 cycles later,
       halfway through frame K-2's rows, so flipping at the input switches two frames early and in mid-frame.
     - high
     - A swap tag travels with the frame, and the select bits flip at its first row at the precoder. Triggers stay
       refused until then.
     - bench run ``swap``: every sample of frames K-1, K and K+1 against the model, and a trigger between arm and
       application
   * - R3
     - A core reset of one engine, or a dropped frame, shifts a local frame count, so the engine switches on another
       lane round than its siblings. An equality compare missed behind the bridge waits a full wrap.
     - high
     - The frame's lane round on ``in_frame``, a compare modulo 2\ :sup:`16` at or after the count, and ``pslverr``
       on an arm whose round has passed.
     - bench runs ``core_reset`` (core reset alone in mid-traffic, then a solve and a swap) and ``swap`` (arm of a passed round)
   * - R4
     - With every select bit on bank A and frames back to back, bank A's read port is busy in every cycle, so a
       window read either hangs APB or corrupts one row of a live frame. Window writes meet the solver.
     - medium
     - Window reads of a bank get ``pslverr`` while the engine is enabled or busy. Window writes go to shadow rows
       and get ``pslverr`` while the solver runs or a swap is pending.
     - bench run ``windows``: every window in each state, with response and output checked
   * - R5
     - After a core reset alone the select register names bank A while the banks keep older rows, so a pair runs on
       an unarmed matrix, and an ill pair keeps random coefficients after power-up. A second swap flips every pair
       back.
     - medium
     - Both banks are written with the pass-through matrix for 64 cycles after a core reset, with ``in_ready`` low.
       Marks clear when a swap is applied.
     - bench run ``core_reset`` (pass-through after reset, an ill pair in the first solve) and ``swap`` (second swap
       without a solve)
   * - R6
     - The centre third held the register file, both splits, the precoder, the solver and three macros, about
       5,030 um\ :sup:`2` in 97% of its area while each transform third was 33% full.
     - medium
     - Solver and pilot memory move west beside the APB side. The centre keeps the register file, the splits, the
       precoder and the two banks.
     - placed layout and bounding-box report of runs 01 to 04 (runs/); both register files overlap their readers
   * - R7
     - 53,600 synthesised cells fill a 290 x 58 um core to 53%, but scan, hold buffers and the clock tree bring it
       to at least 56.6%.
     - medium
     - The outline is sized from a run through hold repair, and the cell count is judged after placement.
     - run 05 through clock tree and hold repair (52% utilisation in the run 04 outline); outline fixed at RTL freeze in doc/spec.rst
   * - R8
     - At 256 points the latency is about 445 cycles, the output memory cannot hold two frames and the solver needs
       about 1,190 cycles. At 64 points pair (1,31) leaves 15 cycles of pipeline.
     - medium
     - The accepted lengths are 64 (with a pipeline of at most 15 cycles) and 128.
     - placed count of run 04 (75,259 cells at 128 points); the 64-point engine is not built (README, signoff/pending)
   * - R9
     - A latency goal that reads only the workload run passes a reset run whose first frame leaves one slot late,
       and the worst solver run is not bound.
     - medium
     - The goals bind the largest latency over all runs, the spread between runs and within runs, and the largest
       solver time.
     - locked goals, in every full sign-off run
   * - R10
     - With ``x[n] = 1`` for even ``n`` only, entry 0 holds 64 + j0 while DC and Nyquist are both 64, so the entry
       holds the even and odd sums.
     - low
     - The split forms ``X[0] = Re Z[0] + Im Z[0]`` and ``X[64] = Re Z[0] - Im Z[0]``, ``X[32] = conj(Z[32])``, and
       the inverse split writes back the matching forms.
     - model self-test and bench run ``numerics`` (DC alone, Nyquist alone, a tone at bin 32)
   * - R11
     - The pilot memory has no write mask, so a second 32-bit transfer of a word destroys the first half.
     - low
     - A 32-bit staging register holds the low half, and the word is written with the high half.
     - bench run ``windows``: a word written in two halves and read back, and a high half written alone
   * - R12
     - A pair needs 14 writes into the solver's register file, but the two write ports served only the multiplier
       and the reciprocal unit.
     - low
     - The second write port is shared by the adder, the reciprocal unit and the pilot read register.
     - every bench run that solves prints ``solver_cycles`` (557)
   * - R13
     - The ceiling of 100,000 cells lets synthesis hold 150,000 cells against about 50,000.
     - medium
     - No change. The ceiling is twice the estimate because synthesis settings alone move the count by half. The
       size is held by the sizing parameter and by the placed cell count.
     - ``scripts/check_size.py`` on every placed database (75,259 cells in run 04)
   * - R14
     - A frame is in the engine when software disables it. A window read accepted because the engine is disabled
       would take the read port from the precoder, and a re-enable would restart the slot timer under the old
       frame.
     - medium
     - ``engine_busy`` stays set until the last frame's last output beat, counted by the input stage from that
       frame's start. Window reads are refused while it is set, and the slot timer keeps its phase until then.
     - bench run ``disable``; bench run ``edges`` (a second frame 280 to 286 cycles after the first, with ``STATUS``
       reads in each cycle around the last output beat); control unit bench
   * - R15
     - The pass-through value ``a = 1``, ``b = 0`` in word 0 gives ``m00 = 1`` and ``m11 = 0``, which removes the
       Nyquist bin.
     - medium
     - Word 0 is initialised to ``m00 = m11 = 1``.
     - bench run ``numerics`` (Nyquist alone through pass-through, against the input)
   * - R16
     - An engine disabled for more than 2\ :sup:`15` rounds sees a pending swap round as still ahead, and after a
       reset an arm for a future round is refused against round 0.
     - medium
     - The round advances every 64 cycles while no frame arrives. The starting frame's own round decides the swap,
       except once the advanced round has reached ``SWAP_ROUND`` with the swap pending and run 2\ :sup:`15`
       rounds past it, counting the next frame's start cycle, when that frame switches whatever its round. The
       passed-round check is skipped until the first frame after reset.
     - bench runs ``round_wrap`` (a pause near the wrap, and an engine disabled for 2\ :sup:`15` + 8 rounds
       with a swap pending); the last cases of ``swap``, ``disable`` and ``windows`` (first frames
       2\ :sup:`15` - 1, 2\ :sup:`15` and 2\ :sup:`15` + 1 rounds past ``SWAP_ROUND``, each starting in its
       slot after a disable; the one of ``disable`` fails on the RTL of release 1.3); each wait of about
       2\ :sup:`15` rounds has a run of its own, so that every run reaches its verdict on the final netlist;
       ``short_reset`` (arm before the first frame after reset) and ``edges`` (lane stalls of 700, 720 and 800
       cycles at two engines); control unit bench (2\ :sup:`15` - 1 and 2\ :sup:`15` rounds past)
   * - R17
     - A trigger or window write during the 64-cycle bank initialisation meets the initialisation writes on the
       same port.
     - medium
     - Initialisation is a busy state in ``STATUS``, and triggers and window accesses are refused during it.
     - bench run ``init_refusal`` (core clock 8 ns): a trigger, an arm, each bank-write half and a bank read, each refused
       between two reads that show ``init`` without ``pslverr`` and taken once initialisation ends, and a
       pilot read taken during it
   * - R18
     - A matrix written through the window is never activated, because only the solver sets marks.
     - medium
     - A window write that completes the last row of a pair sets its mark.
     - bench run ``windows`` (window-written matrix activated by a swap)
   * - R19
     - A core reset shorter than a ``pclk`` period is not seen by the APB side, so a transfer is performed and yet
       answered with ``pslverr``, or performed twice.
     - medium
     - The core reset is stretched by 64 cycles and flagged to the APB side, which ends the transfer and withdraws
       its request before the core leaves reset.
     - bench run ``short_reset`` (3 ns core reset during an APB write and during a pilot write)
   * - E1
     - An engine's arm takes effect in the start cycle of the first frame of round R = ``SWAP_ROUND`` (its decode one
       cycle before that frame's first beat is on the ports), so ``swap_pending`` rises a cycle after the tag is
       decided. The frozen revision applies it one round late. Refusing it, as first planned, leaves that engine on
       its old matrix at R while the other 39 switch, and software cannot withdraw their pending swaps, since a
       ``SWAP_ROUND`` write is refused while one is pending, so the lane mismatches for three rounds or more.
     - high
     - An arm that takes effect in the frame's start cycle tags it there, and one in the next cycle adds the tag
       ahead of the transform. An arm is refused only when a frame at or after ``SWAP_ROUND`` has already started
       untagged or the predicted round has passed.
     - bench run ``edges`` (runs/eco1_bench.rst), whose arm sweep takes the place of the planned
       ``arm_edge``: with frames running, the arm takes effect in every core cycle from S - 4 to S + 4. The run
       fails 120 of its 276 steps on the frozen RTL and passes all of them on the patched copy, and it passed in the
       ECO's sign-off bench of run 22 (16 of 16 items)
   * - E2
     - On the first frame after a core reset the round is unknown, and on a restart after idle ``ROUND`` holds a
       predicted round whatever the frame's start. A refusal judged from ``ROUND`` misses the late arm in both, and the
       arm applies one round late as before (in the frozen revision up to an arm that takes effect in S + 2).
     - high
     - Lateness is judged from the starting frame's own round in every state: the round read in the arm's decode cycle
       is the own round of a frame that starts in that cycle.
     - bench run ``edges`` (runs/eco1_bench.rst), the same sweep with the round unknown and on a restart after idle
   * - E3
     - ``rst_n`` falls 6 ns before the APB side takes a response. The reset flag reaches ``pclk`` two to three cycles
       later, so the held response is returned without ``pslverr`` although the core is in reset, and a promise of
       ``pslverr`` for every transfer reset before its response is taken cannot be met. The frozen revision also
       clears the response words as they are taken, so a read returns 0 without an error.
     - high
     - The boundary is the core's acknowledge. The response words and the acknowledge hold through a core reset, and
       the APB side takes an acknowledge ahead of the reset flag. A transfer acknowledged before the reset returns its
       response whole, and one not acknowledged ends with ``pslverr`` and 0.
     - bench run ``edges`` (runs/eco1_bench.rst), whose reset sweep takes the place of the planned ``reset_edge``: a
       core reset in every core cycle from the request's arrival in the core to ``pready``, for a register read, a
       register write, a refused write and a pilot read. Its steps fail on the frozen RTL and pass on the patched
       copy
   * - E4
     - Synthesis puts the 32 response flops behind one clock gate whose enable holds the core reset, and the clock
       tree has copied that gate by leaf group. Copying only the new data cones leaves the old enable, so the words
       still change during a reset, and moving the flops to a new gate breaks the frozen clock tree.
     - medium
     - The enable pin of the released gate and of each copy, found from the flops' clock pins, is connected to the
       new enable logic. No other changed register changes its enable.
     - ``equiv`` (6 of 6) and ``frozen`` (7 of 7) of the ``ghaghara_eco1`` sign-off passed on the global route and
       on the routed database of run 22 (runs/22_eco1.rst)
   * - E5
     - Run 14 routed only the changed nets again three ways (105, 279 and 885 nets), and each stopped with DRT-1231 on
       scan-flop pins away from any change, so a goal on the nets routed again would fail on the method that
       converged.
     - medium
     - The ECO uses the repair rounds of ``flow/eco.tcl`` and its route along the kept global routes, and its goals
       bound the cells added and the released cells moved.
     - runs/22_eco1.rst: 757 cells added, 516 removed, 6 resized in place, 0 released cells moved (the
       ``cells_moved`` goal passed on the global route); every signal net routed again with 0 violations
   * - F1
     - ``SWAP_ROUND`` is 100, the lane runs rounds 86 to 88, stops, and resumes with 97 in S while ``ROUND`` has
       predicted 100 from S. An arm that takes effect in S - 1 or earlier is accepted, the swap turns due from the
       prediction in S, and frame 98 is tagged, two rounds early, although the plan promised that an accepted arm
       always applies to the first frame at or after ``SWAP_ROUND``.
     - medium
     - The ECO judged ``due`` from the same round as the arm, which still let the prediction tag the restarting
       frame. Since run 25 the starting frame's own round decides the swap (R16), so an accepted arm applies to the
       first frame at or after ``SWAP_ROUND``, and the restart table gives the arm's refusal by ``ROUND`` in E - 2.
     - bench run ``edges`` with restarts in which ``ROUND`` reaches ``SWAP_ROUND`` 0, 1 and 2 cycles before the
       start, every step compared with the table (accepted or refused, and which frame switches); six of these
       steps fail on the RTL of release 1.2 (runs/25_release.rst)
   * - F2
     - The four-state reset check makes its first access 400 core cycles after ``rst_n`` rises, when the acknowledge,
       which has no reset, is already 0. A bridge that reads the acknowledge ahead of the reset flag for a new access
       passes it, although it returns unknown ``pready``, ``pslverr`` and ``prdata`` while the core is in its first
       reset.
     - medium
     - The bridge keeps the reset flag first for a new access. The four-state check makes a ``STATUS`` read with ``presetn``
       released 80 core cycles into the power-up reset, and one in the 64 stretch cycles.
     - four-state check with those reads (``make check-reset``): it passed on the ECO's patched copy and failed on a
       copy with that bridge (``prdata`` unknown, both reads never end; runs/eco1_bench.rst), and passes on the RTL
       of run 25
   * - F3
     - The database steps cannot run as written. ``flow/eco.tcl`` opens ``7_final`` and reads its SPEF by name,
       ``8_eco`` is filled, nets made outside an incremental global route get no guides, and the new nets have no
       parasitics in the SPEF of ``8_eco`` (EST-0027).
     - medium
     - The ECO has a script of its own: a copy of ``8_eco``, fillers removed, an incremental global route around the
       inserted and placed cones and the repair rounds, then the route, fill and extraction.
     - runs/eco1_groute.rst and runs/22_eco1.rst: the script ran through its detailed route, fill, extraction,
       swap, GDS and views on release 1.1's database
   * - F4
     - "Exactly 71 registers" fails under a structural comparison of the netlists, because the patched synthesis has
       two clock gates fewer: ``u_fft.hold[6:0]`` and ``u_ifft.hold[6:0]`` join the first-strobe gate of their
       transform, whose enable is functionally the same.
     - low
     - Each register's gated next state (``ENA ? D : Q``) is compared by name, and only the changed registers' cones
       are taken from the patched netlist.
     - ``make eco1-diff`` (``scripts/eco1_diff.py``): exactly the 72 registers of the plan on the two synthesised
       netlists, and a failure on a patched netlist with ``u_apb_regs.threshold[0]`` changed as well
   * - F5
     - The request's withdrawal after a held acknowledge was given as three ``pclk`` periods (30 ns). With a
       synchroniser edge missed it takes about 40 ns.
     - low
     - 40 ns is stated, against the 66-cycle core reset (58.7 ns), a margin of 18.7 ns.
     - bench run ``edges`` (runs/eco1_bench.rst): every transfer of the reset sweep ends, and each step's outcome is
       compared with the interface tables
   * - F6
     - The plan said that the response words change at a core reset only when it meets an execute step. A pilot read
       whose reset meets the wait step in which the memory answers loads the read word at that edge as well.
     - low
     - Reworded. That transfer has no acknowledge yet either, so it ends with ``pslverr``.
     - bench run ``edges`` (runs/eco1_bench.rst), whose reset sweep includes a pilot read
