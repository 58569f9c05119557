ECO bench: arm and core reset placed to the core cycle
======================================================

Revision ``ghaghara_eco1`` changes two orderings that no bench run of the frozen design meets: an arm that takes
effect within a cycle or two of the swap frame's start, and a core reset while a transfer's acknowledge crosses to
``pclk``. ``eco/bench.patch`` changes the bench and adds the run ``eco1/edges`` to the bench of the patched copy,
whose inputs ``tests/gen_edges.py`` writes into ``tests/cases/eco1/edges/``. The run has 276 steps, each of which
places one APB transfer to the core cycle and compares what the ports show with the outcome tables of the interface
specification, section First functional ECO. The frozen bench and its eleven runs are unchanged.

Sign-off allows twelve bench runs, so the arm sweep and the reset sweep share one run. With them as two runs the
design check failed::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 13 runs (at most 12)

Placing a transfer
------------------

The APB side takes a request at the rising ``pclk`` edge after ``penable`` is set, in core cycle L. The bench places
that edge at least 100 ps from a ``clk`` edge and computes L from the two clock generators. The execute cycle E is a
fixed number of cycles after L, which ten calibration steps find from the ports: each reads ``ROUND`` against a
frame that restarts in cycle L + d, and the read returns the frame's own round only when E comes after the frame's
start cycle S. The reads change from the own round to the prediction at d = 5, so E = L + 5 and A = L + 2::

    eco1/edges step 6, calibration, S = L+4: as specified, ROUND predicts 1c04 in S, ROUND read 12000 (own round)
    eco1/edges step 7, calibration, S = L+5: as specified, ROUND predicts 2004 in S, ROUND read 12004
    eco1/edges calibration: a transfer taken at the pclk edge in core cycle L executes in L+5

The frames of an arm step are then started in their cycles against E, and the core reset of a reset step falls in
its cycle against A. The bench judges only the ports, and it reports the cycle reached in each step from this
placement, since sign-off's bench may not refer into the design. A probe of the register sequencer's states and
the input stage's start strobe, built in a scratch copy of the patched RTL and not committed, found E - S equal to
the step's offset in all 54 arm steps, and ``rst_n`` falling in A + m in all 205 reset steps with m of 0 or more
(with m = -1 the core never takes the request).

Steps
-----

.. list-table::
   :header-rows: 1

   * - steps
     - placement
     - checked at the ports
   * - 2
     - a ``STATUS`` read with ``presetn`` released 70 core cycles into the power-up reset, and one 29 cycles after
       ``rst_n`` rises, inside the stretch
     - ``pslverr`` with 0, and no unknown on ``pready``, ``pslverr`` or ``prdata`` in any ``pclk`` cycle
   * - 10
     - calibration, ``ROUND`` read with S = L to L + 9
     - one change from the own round to the prediction
   * - 6 x 9
     - arm with E = S - 4 to S + 4: round known (frames in consecutive slots), round unknown after a core reset,
       restart after a disable and enable with ``ROUND`` below the frame's round, and restart after idle with
       ``ROUND`` at ``SWAP_ROUND`` from S, S - 1 and S - 2 (S the restarting frame's start, its round
       ``SWAP_ROUND`` - 3)
     - ``pslverr`` of the arm; every output beat of every frame, against the beats with the old and with the new
       coefficients (pairs 0 and 32 swapped in), so the log names the round that switches; ``SELECT0``,
       ``SELECT1``, ``MARKS0`` and ``MARKS1`` afterwards
   * - 2 x 42
     - ``THRESHOLD`` read, core reset in A - 1 to A + 40, at two phases of ``pclk`` against ``clk``
     - ``pslverr`` with 0 up to A + 4, the whole value from A + 5
   * - 42
     - ``THRESHOLD`` write, the same cycles
     - ``pslverr`` up to A + 4, none from A + 5; ``THRESHOLD`` back at its reset value afterwards, so a write
       performed again after the reset would show
   * - 42
     - write to the unmapped 0x200, the same cycles
     - ``pslverr`` with 0 in every step
   * - 42
     - pilot read, the same cycles
     - ``pslverr`` with 0 up to A + 3; from A + 4 either that or the whole word, but never a refusal after a whole
       word at an earlier reset, because the specification gives a window's acknowledge cycle only as later than a
       register's

The arm outcomes of the restarts follow the corrected restart table, judged by ``ROUND`` in E - 2: with
``ROUND`` at ``SWAP_ROUND`` from S - 1, an arm in S - 2 or earlier tags the restarting frame, one in S - 1 or S
tags the frame of ``SWAP_ROUND``, one in S + 1 is refused and one in S + 2 tags the frame of ``SWAP_ROUND``. The
table in ``tests/gen_edges.py`` was also compared with the reference model's ``swap_arm_at`` for all 54 arm steps,
and they agree.

Frozen RTL against the patched copy
-----------------------------------

Both were run with the patched bench, through ``signoff run signoff/ghaghara.toml --only design,bench`` on a
scratch copy whose ``design.json`` carries the bench patch. The frozen RTL fails 120 of the 276 steps, exactly where
its revision differs in the interface tables, and the patched copy passes all of them.

.. list-table::
   :header-rows: 1

   * - steps
     - frozen RTL, steps that differ
     - patched copy
   * - power-up and stretch accesses
     - none
     - 2 of 2 as specified
   * - arm, round known
     - E = S and S + 1 (the frame of R + 1 switches)
     - 9 of 9
   * - arm, round unknown after a core reset
     - S to S + 2 (R + 1 switches; at S + 2 accepted instead of refused)
     - 9 of 9
   * - arm, restart after disable and enable
     - S to S + 2, as above
     - 9 of 9
   * - arm, restart, ``ROUND`` at ``SWAP_ROUND`` from S
     - S - 4 to S - 1 (R - 2 switches, two rounds early) and S + 2 (refused)
     - 9 of 9
   * - arm, restart, from S - 1 and from S - 2
     - S - 1 (R - 2 switches) and S + 2 (refused), each
     - 9 of 9 each
   * - register read
     - A + 5 to A + 8 (``pslverr`` with 0) and A + 9 to the cycle before ``pready`` (0 without ``pslverr``), 53
       steps
     - 84 of 84
   * - register write
     - A + 5 to A + 8 (``pslverr``), 4 steps
     - 42 of 42
   * - refused write
     - A + 9 to A + 31 (no ``pslverr``), 23 steps
     - 42 of 42
   * - pilot read
     - A + 9 to A + 31 (0 without ``pslverr``), 23 steps
     - 42 of 42; whole from A + 9
   * - whole run
     - ``BENCH FAIL eco1/edges: 120 of 276 steps differ from the specification``
     - ``276 steps as specified``, ``BENCH PASS``

Lines from the frozen RTL's run::

    BENCH FAIL eco1/edges: step 16, arm, round known, E = S+0: frame of round 2100 came out with the old
        coefficients, expected the new (cycle 11688)
    eco1/edges step 16, arm, round known, E = S+0: differs, ROUND predicts 2100 in S, arm accepted, coefficients
        switch at round 2101
    BENCH FAIL eco1/edges: step 27, arm, round unknown after a core reset, E = S+2: write 014: pslverr 0,
        expected 1 (cycle 28744)
    BENCH FAIL eco1/edges: step 39, arm, restart after idle, ROUND reaches SWAP_ROUND in S-0, E = S-4: frame of
        round 26be came out with the new coefficients, expected the old (cycle 52150)
    BENCH FAIL eco1/edges: step 54, arm, restart after idle, ROUND reaches SWAP_ROUND in S-1, E = S+2: write 014:
        pslverr 1, expected 0 (cycle 90453)
    BENCH FAIL eco1/edges: step 75, register read, core reset in A+8: read 00c: pslverr 1, expected 0, prdata
        00000000 (cycle 125020)
    BENCH FAIL eco1/edges: step 84, register read, core reset in A+17: read 00c gave 00000000, expected 0000a5c3
        (mask ffffffff) (cycle 130318)
    BENCH FAIL eco1/edges: step 156, register write, core reset in A+5: write 00c: pslverr 1, expected 0
        (cycle 169644)
    BENCH FAIL eco1/edges: step 222, refused write, core reset in A+29: write 200: pslverr 0, expected 1
        (cycle 196573)
    BENCH FAIL eco1/edges: step 246, pilot read, core reset in A+11: read 448 gave 00000000, expected 96e1875a
        (mask ffffffff) (cycle 205302)

and from the patched copy's::

    eco1/edges step 16, arm, round known, E = S+0: as specified, ROUND predicts 2100 in S, arm accepted,
        coefficients switch at round 2100
    eco1/edges step 53, arm, restart after idle, ROUND reaches SWAP_ROUND in S-1, E = S+1: as specified, ROUND
        predicts 2a40 in S, arm refused, coefficients unchanged
    eco1/edges step 75, register read, core reset in A+8: as specified, pready in A+31, prdata 0000a5c3

In every reset step ``pready`` came in A + 31 or A + 32, so p1, two ``pclk`` periods earlier, fell in A + 9 or
A + 10. The rows of the reset table from A + 5 to the cycle before p1 therefore have four cycles in this run; at
other clock ratios they are longer.

Faults the run was seen to catch
--------------------------------

- The patched copy with ``due`` judged from ``ROUND`` as in the frozen revision, the fault of the design review's
  finding F1, fails 6 steps: the restarts with ``ROUND`` at ``SWAP_ROUND`` from S (E = S - 4 to S - 1), S - 1 and
  S - 2 (E = S - 1 each), in which frame R - 2 switches.
- A pilot sweep written in descending order of the reset cycle fails 5 steps with ``pslverr with 0, but a reset
  in A+40 gave the whole response``, which shows the order rule of the window read.
- Calibration steps that all execute before S fail the run with ``calibration: the reads never changed from the
  frame's own round to the prediction``.
- Sign-off's mutants check on the patched copy (12 runs) caught 27 of 30 mutants over all modules and 19 of 20 in
  control logic. Its four survivors are among the five of run 10. Mutant 102, ``!round_diff[15]`` inverted in the
  late tag of the input stage, was caught by ``eco1/edges`` alone.

Four-state reset check
----------------------

The design review's finding F2 showed that the four-state check could not see an acknowledge left unknown through
the power-up reset. The bench patch changes ``tests/xcheck_tb.sv`` so that ``presetn`` is released 80 core cycles
into the power-up reset, ``STATUS`` is read with ``rst_n`` still low and again in the stretch cycles, and both reads
must end with ``pslverr`` and 0. ``scripts/xcheck_reset.py`` then gives:

.. list-table::
   :header-rows: 1

   * - RTL
     - check before the patch
     - check after the patch
   * - frozen
     - PASS, 1079 core and 92 APB cycles, 0 unknown
     - PASS, 1158 core and 99 APB cycles, 0 unknown
   * - patched copy
     - not run
     - PASS, 1158 core and 99 APB cycles, 0 unknown
   * - patched copy, bridge taking the acknowledge ahead of the reset flag for a new access
     - PASS, 1079 core and 92 APB cycles, 0 unknown
     - FAIL, ``apb control unknown at 123000 ps`` and ``prdata unknown``, 960 unknown, both reads never end

The two-state bench cannot show an unknown. Built with random initial values (``--x-initial unique``), the faulty
bridge fails ``eco1/edges`` from an all-ones start (``APB transfer at 004 never ends``, the power-up read waiting on
the held acknowledge) and passes from two random starts, while the patched copy passes from all ones and from two
random starts. A third random start stops on the frozen assertion at line 157 of ``rtl/pair_path.sv`` before reset,
on the frozen RTL as well.

Run times
---------

Simulated 192 us. Wall times on this machine, Verilator 5.046, one thread:

.. list-table::
   :header-rows: 1

   * - run
     - frozen RTL
     - patched copy
   * - ``eco1/edges``
     - 1.49 s
     - 1.87 s
   * - the eleven runs of the frozen bench, together
     - 1.3 s
     - 1.7 s
   * - sign-off's bench check, twelve runs with the build
     - 32 s
     - 35 s

On the patched copy, sign-off's coverage check reached 99.86% of lines and 99.52% of branches, and its mutants
check took 766 s at two threads.

Not run
-------

Gate-level simulation of the patched netlists, the ``ghaghara_eco1`` sign-off configuration and its make targets,
which were not yet in the repository: every sign-off check above ran on a scratch copy with the frozen
configuration and the patched ``design.json``. That copy held ``tests/xcheck_tb.sv``, which the bench patch changes,
and the four-state check read the patched bench from it.
