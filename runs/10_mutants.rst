Run 10: surviving mutants and the refusal during initialisation
================================================================

Sign-off's mutants check of run 09 caught 27 of 30 mutants over all modules and 18 of 20 in control logic. Both
bars (85% and 70%) were met, and five mutants survived. Each survivor was applied by hand to a scratch copy of the
RTL and run through all eleven bench runs, before and after the new checks below. All five pass every run, because
none of them changes what the ports show. The reason for each is given here, with the strongest check that the ports
allow.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run sees it
     - check added
   * - ``fft_twiddle.sv`` line 43, ``digits[3*k] || digits[3*k+1]`` stuck at 1
     - A Booth row whose digit is zero then adds either 0 or ``~0 << 2k`` plus 1 at bit 2k, which is 0 modulo
       2\ :sup:`29`. The carry-save compression and the split final add keep the sum modulo 2\ :sup:`29`, and the
       rounding reads only that sum. An exhaustive comparison over the 8 digit codes, 8 rows and 8,192 operands found
       no difference.
     - none; the bit-exact frames of every run are already the strongest check
   * - ``ghaghara.sv`` line 87, ``u_out_stage.busy`` stuck at 0 in ``engine_busy``
     - The output stage is never busy while the inverse transform is idle, because both busy flags fall on the same
       edge. A probe over all eleven runs counted no cycle with the output stage busy alone. A bounded proof (sby,
       depth 150 from reset, on ``ifft64`` with ``out_stage``) passed; its induction step was undecided.
     - run ``disable`` polls ``STATUS`` until ``engine_busy`` clears and checks each read against the output ports;
       a fault that holds the flag 60 cycles too long fails it
   * - ``pair_round.sv`` line 32, bit 7 of the saturation constant inverted, in ``split_fwd``
     - That saturation cannot be reached: the largest output of the forward split for any frame is about 2,607,
       against a limit of 4,095.
     - three ``numerics`` frames reach +2,607 and -2,607 and are checked bit for bit, and a model test asserts the
       bound (seen failing on a frame with its sign inverted)
   * - ``solver_recip.sv`` line 64, ``steps != 4'd0`` stuck at 1
     - The quotient is read only in solver phase 12, when both versions have taken the same nine steps. The extra
       shifts come after the read, and the next load overwrites them.
     - after the extreme solve, ``numerics`` reads back all 64 shadow rows, with pairs at norms 2,048 and 2,049 on
       either side of the reciprocal's saturation; a fault at that boundary fails it
   * - ``out_stage.sv`` line 48, ``in_first`` stuck at 0
     - Frames reach the output stage at least 64 cycles apart. A frame's last read is in cycle 57 and the next
       frame's first write in cycle 74 or later, so the order of the memory halves is never visible. A probe found no
       frame start during a pending read.
     - none; the workload's back-to-back frames are already the closest case

A design review finding (R17) asked for the refusal of accesses during the core's initialisation to be seen apart
from the reset. The run ``core_reset`` accepted ``pslverr`` from either. The new run ``init_refusal`` brackets a
trigger, an arm, each bank-write half and a bank read between two ``STATUS`` reads that show ``init`` without
``pslverr``, so that each refusal falls inside the initialisation, and then sees each access taken once it ends. A
pilot read is taken during it. This is done after power-up and after a core reset alone. At 1.125 GHz the 64 cycles
of initialisation (57 ns) are shorter than one APB transfer, so the run clocks the core at 8 ns; it relies on the
bridge working at any ratio of the clocks. The run was seen to fail on three faults planted in a scratch copy: a
trigger not refused during initialisation, a bridge that refuses until initialisation ends, and a bank read not
refused.

The check of ``engine_busy`` cannot see a flag that falls early by less than one APB transfer (about 80 core
cycles): a fault that drops the transform and output terms, 76 cycles early, passes every run.

After these changes, ``signoff run --only design,bench,coverage,mutants`` passed: 15 of 15 bench runs, 99.86% of
lines and 99.51% of branches covered, 27 of 30 mutants caught over all modules and 18 of 20 in control logic, with
the same five survivors.
