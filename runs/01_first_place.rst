Run 01: first placement at 888.889 ps
=====================================

The first synthesis of the full engine gave 67,905 cells (10,544 flops, 161 clock gates, 10,653 um\ :sup:`2`
without macros), against the 50,000 of the plan. Placement on a 345 x 70.7 um die (core 342.9 x 68.6 um, 5:1) with
scan flops swapped in reached 76,663 cells and 51% utilisation, and missed the 888.889 ps period by 423 ps::

    worst slack max -423.1
    tns max -81488.4
    Design area 12022 um^2 51% utilization.

The worst endpoints, grouped by unit (worst slack, failing endpoints among the worst 400):

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ps)
     - failing
   * - ``u_solver.u_cmul``
     - -423
     - 107
   * - ``u_solver.u_recip``
     - -399
     - 19
   * - ``u_pair_path.u_precoder``
     - -302
     - 26
   * - ``u_pair_path.u_split_fwd``
     - -168
     - 31
   * - ``u_solver.u_solver_rf``
     - -163
     - 161
   * - ``u_pair_path.u_split_inv``
     - -160
     - 27

The paths had two causes. First, the adders were mapped as chains of ``MAJx2`` cells, seven to fifteen in a row,
although synthesis had built Kogge-Stone carries: ABC restructures them for area while its delay target, which
leaves out wires, clock-to-output, setup and derates, looks met. Second, several stages held a carry-save reduction
and a carry-propagate add together (solver multiplier, the splits' twiddle product), a sum of four products with its
rounding and saturation (precoder), or two chained restoring steps (reciprocal).

Fixes: the multipliers stop at carry-save form and add in the next stage, the precoder and both splits take one
more stage each (pair pipeline 17 to 20 cycles, inside the schedule model's 31), the reciprocal takes one radix-4
digit a cycle against ``n``, ``2n`` and ``3n`` in parallel, and the solver's register file reads through one-hot
selects (commits 67efce7 and 0b0134e). Data registers lost their synchronous reset (a677f0e, 0b0134e), which removes
about 5,000 gates and most of the reset fan-out. ABC maps with the speed script (run 02).

Not checked in this run: hold, the clock tree, routing.
