Run 17: survivors of the mutant draws with seeds 2 and 3
========================================================

Sign-off's mutants check draws 30 mutants over all modules and 20 in control logic, and ``--seed`` gives another
draw. On a clean build of 4e1e617, ``--seed 2`` caught 24 of 30 over all modules (80%, under the bar of 85%) and 18
of 20 in control, and ``--seed 3`` caught 26 of 30 (and proved one more equivalent) and 17 of 20. The default draw
had caught 27 and 18 (run 10), so it overstated the bench. The two draws left fifteen survivors. Each was applied
by hand to a scratch copy of the RTL (a mutant of one instance to a renamed copy of its module, used by that
instance alone) and run through the eleven bench runs of 4e1e617. Thirteen passed every run. The other two were
stopped only by an assertion in the RTL, which sign-off's mutants check removes.

Three rules of sign-off decide what its bench can catch. Its design check refuses any ``bind`` in the bench, one
to a memory model included::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 5 places where the bench reaches inside the design: tb/memory_checks.sv:41 bind
            fakeregfile_128x64, tb/memory_checks.sv:46 bind fakeregfile_64x64, tb/unit_checks.sv:26 bind fft_stage, ...

Its mutants check simulates a flattened copy of the RTL in which no unit is left to bind to, and it reads the RTL
without assertions. A mutant that changes only a memory pin, a register enable or a state that an RTL assertion
guards can therefore fail no run that sign-off counts. Such checks were written all the same, bound to the memory
models and units in ``tb/bound/``, and ``make bound-checks`` (``scripts/bound_checks.py``) repeats the eleven runs
with them on the RTL as written.

Survivors and their answers
---------------------------

In the table, "bench" is a check of sign-off's bench at the ports, which sign-off counts, and "bound" a check of
``make bound-checks``, which it does not. Each check was seen to fail on the hand-applied mutant in the runs named,
and every run passes on the RTL.

.. list-table::
   :header-rows: 1

   * - draw, number
     - mutant
     - what it changes
     - answer
   * - 2, 0
     - ``solver_subtract.sv`` line 13, bit 0 of 131071 inverted in ``u_subtract_im``
     - ``Im det`` saturates upward at 131070 instead of 131071
     - equivalent, proof below
   * - 2, 1
     - ``solver.sv`` line 105, ``iteration[4]`` stuck at 1 in ``iteration >= 6'd1``
     - ``live_1`` is also set in iteration 0 of a solve, so ``ill[1]``, register file entries 12 and 15 and the
       multiplier take one extra operation
     - equivalent, proof below
   * - 2, 11
     - ``split_fwd.sv`` line 57, the enable of ``first_im`` stuck at 1
     - the register loads on every cycle; the pair sums are unchanged
     - bound: ``u_first_check`` in all eleven runs
   * - 2, 18
     - ``fft64.sv`` line 292, ``window == 6'd63`` stuck at 0
     - ``fft64`` keeps its output valid after a frame, so W0 writes ``pair_rf`` in every cycle, and the next
       frame's writes replace what it wrote before any read
     - the assertion ``fft_valid == (fft_first || (current && slot != 6'd0))`` of ``pair_seq`` fails in all eleven
       runs; nothing at the ports
   * - 2, 25
     - ``ghaghara.sv`` line 87, ``u_out_stage.busy`` stuck at 0
     - run 10's survivor: the output stage is never busy alone
     - undecided, below; run ``disable`` still checks ``engine_busy``
   * - 2, 27
     - ``sram_coef.sv`` line 11, the read enable of ``u_coef_mem_a`` stuck at 1
     - bank A is read in every cycle, and its data register takes only the reads that were due
     - bound: a bank read outside a frame's rows and the window reads, in all eleven runs
   * - 2, 99
     - ``out_stage.sv`` line 127, ``read_word`` stuck at 1 as the enable of ``mem_rd_addr``
     - the output memory's read address moves in cycles without a read
     - bound: the read address changed without a read, in all eleven runs
   * - 2, 106
     - ``fft_stage.sv`` line 186, ``run`` stuck at 1 in the frame control of ``u_fft.u_stage_2``
     - the stage counts while ``fft64`` holds no frame; the next ``in_first`` restarts the count
     - bound: ``u_hold_check`` of ``u_fft.u_stage_2`` in all eleven runs
   * - 3, 3
     - ``solver.sv`` line 528, ``phase == 4'd10`` inverted in ``mark_valid``
     - marks are set in the other 15 phases of a well pair's iteration, and in the first pair's ``mark_pair``
       still names the last well pair of the solve before
     - bench: run ``round_wrap`` now solves with pair 32 ill after a solve that marked it last, and reads
       ``MARKS1`` = 1 against 0 (seen with the RTL's assertions off); the assertion ``!(mark_valid && !solving)`` of
       ``apb_regs`` fails in seven runs
   * - 3, 4
     - ``fft_stage.sv`` line 50, ``scaled < BOTTOM`` stuck at 0 for ``late_re`` of ``u_ifft.u_stage_2``
     - the lower clamp of the span-2 difference of ``ifft64``
     - equivalent, proof below
   * - 3, 14
     - ``split_fwd.sv`` line 123, ``pair_valid`` stuck at 1 in ``special_line``
     - the first entry of step (0, 32) also shifts a 1 into ``special_line``
     - equivalent, proof below
   * - 3, 28
     - ``reset_sync.sv`` line 11, ``u_clk_reset_sync.stage2`` never reset
     - the core's registers reset one ``clk`` edge later after ``rst_n`` falls
     - bench: ``in_ready`` high after a ``clk`` edge with ``rst_n`` low, in runs ``core_reset`` and ``short_reset``
   * - 3, 99
     - ``fft_twiddle.sv`` line 89, ``run`` stuck at 1 as the enable of ``partial_re`` in ``u_fft.u_twiddle_coarse``
     - the partial products load while ``fft64`` holds no frame
     - bound: ``u_hold_check`` of ``u_fft.u_twiddle_coarse`` in all eleven runs
   * - 3, 104
     - ``apb_bridge.sv`` line 91, the value of ``in_reset_seen`` stuck at 1 for ``pslverr``
     - ``pslverr`` rises for one cycle as each transfer starts, without ``pready``
     - bench: ``pslverr`` high without ``pready``, in all eleven runs
   * - 3, 107
     - ``pair_seq.sv`` line 124, ``slot < COEF_START - 6'd1`` stuck at 1
     - after a frame with no successor, the rows of steps 0 to 41 are read again in its last slot
     - bound: a bank read outside a frame's rows and the window reads, in all eleven runs

The specification now states each intent that a check needs, as the RTL already behaves. The interface says that
``in_ready``, the valids and the output data are low after the first rising edge of ``clk`` at which ``rst_n`` is
low, and that ``pslverr`` is high only in the cycle in which ``pready`` ends a transfer. The engine specification
says that a bank memory is read only for a used word (the rows of a frame in cycles 102 to 165 after its first beat,
one bank at a time, and one word for each window read), that the output memory's read address is loaded only with a
read, that a transform holding no frame keeps every register of its stages and twiddle multipliers, and that
``split_fwd`` loads its first-entry register only on a first entry. The bound checks of the two ``fft64`` mutants
were seen failing with the same check modules bound to the renamed copies as well.

Proofs
------

Bit 0 of the upward saturation of ``Im det`` (draw 2, number 0) shows nowhere. Once ``Im det`` saturates, the norm
saturates at 131071 whatever ``Re det`` is, so the reciprocal is 2048 in both versions, and the scale
``rs(conj(det) r, 14, 18)`` gives ``Im s`` = -16384 both from 131071 (-16383.875) and from 131070 (-16383.75). The
determinant is read only for the norm and the scale. An exhaustive comparison of the model's norm, reciprocal and
scale over all 262,144 values of ``Re det`` found no difference.

The extra ``live_1`` of iteration 0 (draw 2, number 1) writes three things, each of which the solver writes again
before reading it: ``ill[1]`` (phase 3), which pair 1 writes in phase 3 of iteration 2 before it is next read;
entry 12 (phase 12, when ``ill[1]`` is clear), which is pair 1's ``d1``, written in phase 10 of iteration 1 before
its first read in phase 12; and entry 15 from the extra product (iteration 1 phase 1), which is read only in
phases 2 to 5 of an iteration whose phase 1 wrote it. The extra operand selects are overwritten by the issue of
phase 14. A copy of ``solver`` that takes the condition flag as a free input, so that every pattern of well and
ill pairs is covered, proved the three facts as assertions on the original schedule (sby, ``abc pdr``, 4 s), and it
failed when the interval of entry 12 was stretched by two phases. That these writes and the extra product are all
that the mutant changes was decided by reading the sequencer's tables, and all eleven runs, which read back every
shadow row of an extreme solve, pass with it.

The clamp of ``u_ifft.u_stage_2`` (draw 3, number 4) is never reached by frame data. Stage 1 takes 12-bit inputs,
so its sums lie in -4,096 to 4,094 and its differences, rotated or not, in -4,095 to 4,095. The span-2 difference of
two such values is at least -8,191, above the bottom of -8,192. A miter of the input register and stage 1 of
``ifft64`` feeding stage 2 and its mutant, with free data, ``run`` and ``in_first`` from a start of zeros, proved
every output of stage 2 equal (sby, ``abc pdr``, 10 s), and it was seen to fail with the clamp moved to 0. Values
left in the delay lines from before a reset were not covered, since no valid output sees them.

The bit shifted into ``special_line`` off ``pair_valid`` (draw 3, number 14) never reaches ``out_special``, because
``special_line`` and the valid pipeline of ``pair_twiddle`` shift on the same ``active`` cycles and
``round_valid`` five of them later implies ``pair_valid`` then. A miter of ``split_fwd`` against the mutant, with
free inputs from reset, proved ``out_special`` and ``out_valid`` equal (sby, ``abc pdr``, 1 s). It was seen to fail
with the shifted bit inverted. ``special_line`` feeds nothing else.

The engine-busy survivor (draw 2, number 25) is run 10's, whose bounded proof left its induction undecided. A proof
with ``abc pdr`` on ``pair_path``, ``ifft64`` and ``out_stage`` from reset with free inputs, of
``!out_busy || pair_busy || ifft_busy``, had not converged after 11 min (frame 84) and was stopped, and one of
``!out_busy || ifft_busy`` on ``ifft64`` and ``out_stage`` alone, fed with frames as ``pair_seq`` gives them, was
still undecided after 25 min. It stays a survivor.

Figures
-------

.. list-table::
   :header-rows: 1

   * - draw
     - before (4e1e617), all / control
     - after, all / control
     - survivors after
   * - default
     - 27 of 30 / 18 of 20 (run 10)
     - 27 of 30 / 18 of 20
     - run 10's five
   * - ``--seed 2``
     - 24 of 30 (80%) / 18 of 20
     - 24 of 30 (80%) / 18 of 20
     - numbers 0, 1, 11, 18, 25, 27 and 99, 106
   * - ``--seed 3``
     - 26 of 30 / 17 of 20
     - 28 of 30 (93%) / 18 of 20
     - numbers 4, 14 and 99, 107

The draws were run as ``signoff run signoff/ghaghara.toml --only mutants [--seed N] -j 2 --out FOLDER``, one
folder each, in 12 min 50 s (default), 13 min 44 s (seed 2) and 12 min 17 s (seed 3) at two threads. The default
draw also proved one mutant of each kind equivalent, and the draw with seed 3 one in ``core_reset``.

With ``--seed 2`` the bench still catches 24 of 30, under the bar. Of its six survivors over all modules, three
are equivalent or undecided and three change only what sign-off's bench may not see (a register enable, an idle
write of ``pair_rf`` and a memory pin). No check within sign-off's rules for the bench can catch them, so that draw
stays under the bar. Sign-off would replace the two equivalent mutants with others only if its own proof of them
finished, which it did not within its time.

Not run
-------

``signoff run --only lock,design,bench,coverage -j 2`` passed in 1 min 4 s: 15 of 15 bench items (59.5 s, almost all
of it the build), 99.86% of lines and 99.51% of branches covered, the same as in run 10. The eleven runs simulate in
1.27 s together against 0.90 s before, most of the difference being the second solve of ``round_wrap``. With the
default draw of mutants (12 min 50 s) the sign-off part of CI takes about 14 min at two threads. The lock check was
not applicable in the working copy. The gate-level simulations (gatesim) were not run, because they need the
netlists of a flow run. ``make bound-checks`` passes on the RTL in about 1 min, and CI does not run it.
