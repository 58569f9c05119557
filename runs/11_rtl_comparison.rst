Run 11: registers that did not match the RTL
=============================================

Sign-off's RTL comparison of run 09 proved every output and every register's clock and reset equal to the RTL, but
not the next states of 343 of 11,103 registers::

   343 of 11103 registers' next states differ from the RTL: u_pair_path.u_precoder.im_carry[10], ...
   36 registers of the final netlist have no partner: u_solver.u_solver_rf.entry[0][36], ...

The 288 that differed were the precoder's carry-save registers (``product_carry``, ``re_sum``, ``re_carry``,
``im_sum``, ``im_carry``) and ``u_solver.u_solver_rf.entry[1]``. The 55 without a partner were the operand registers
of the solver's complex multiplier.

Cause
-----

Yosys inferred a memory from every unpacked array of registers, and its memory passes then changed the registers'
identity before ``memory_map`` turned them back into flops. The synthesis log of run 09 shows both steps::

   ghaghara.u_pair_path.u_precoder.product_carry: removing const-0 lane 0
   Widening base width of memory u_solver.u_solver_rf.entry in module ghaghara by factor 8.

The solver's register file (16 words of 36 bits) became two words of 288 bits, named ``entry[0]`` and ``entry[1]``.
The precoder's six carry vectors lost bit 0, which is always zero, and the remaining bits were numbered again. In a
synthesis of the precoder alone, the flop named ``product_carry[0][10]`` takes its D input from bit 171 of the
flattened ``carry_next`` array, which is bit 11 of a 32-bit word. The registers that read these vectors then
differed as well, and the multiplier's operand registers were drawn into the register file's read port.

Fix
---

Synthesis reads the RTL with ``read_slang --no-implicit-memories``, so that arrays of registers stay registers with
the RTL's bit numbering. Both register files are specified in flops, so no memory is lost.

Result
------

A synthesis and floorplan with that change alone (commit of this record), judged by ``signoff run --only rtl`` on
its floorplan database, passed every item. The pending row for ``rtl`` was then removed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 11
   * - registers whose next states differ
     - 288
     - 0
   * - registers without a partner
     - 55 in the RTL, 36 in the netlist
     - 0
   * - compare points left to 20,000 random cycles
     - 432 registers undecided
     - 271 of 33,604 (twiddle partial products of both transforms)
   * - synthesised cells
     - 77,185
     - 77,073

The 271 points that rest on random cycles are the partial-product registers of the transforms' twiddle multipliers,
whose next states the proof does not decide in its time. Sign-off passes them on 20,000 random cycles, which is not a
full proof.
