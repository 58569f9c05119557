Ghaghara-FDP engine specification
=================================

The engine is one frequency-domain precoder of a DAC lane. Each lane drives an
analog 2:1 selector that interleaves two half-rate sub-DACs, and the mismatch
between the two paths folds every frequency onto its image and leaks one path
into the other. The engine takes overlapped 128-sample frames of real 12-bit
samples, transforms each frame, multiplies every bin pair that the selector
folds together by a 2x2 complex matrix, transforms back, discards the overlap
and hands the even and odd samples to the two sub-DACs. A solver computes the
matrices from pilot responses written over APB.

A lane has 40 engines, and each engine takes every fortieth frame of a
67.5 GS/s lane. One frame every 64 cycles at 1.125 GHz, with 96 new samples per
frame, gives exactly the 1.5 new samples per cycle that the lane needs.

The engine is implemented and signed off flat on ASAP7 as the level
``ghaghara``, which is also the name of the top module. The port and register
behaviour is given in the interface specification. This document describes the
architecture, the arithmetic and the implementation.

Sizing
------

The transform length ``N`` is 128, and the RTL is written for that length
alone. The latency grows as about 1.5N + 61 cycles, so 256 points (about
445 cycles) cannot meet the 360-cycle limit, and the output memory holds two
frames of 16-bit samples only up to 128 points. At 64 points the pair
pipeline would have to be at most 15 cycles deep. The accepted lengths are
therefore 64 and 128. Every figure in this document is for ``N = 128``.

The plan estimated about 54,000 synthesised and 50,000 placed cells at
128 points. The engine measures far more, and by the project's own estimate a
64-point engine (about 63,000 placed cells) would come nearer the plan. The
length stays 128 all the same, because the bin-pair register file is
specified with 64 entries, and at 64 points it would hold 32 and half of
every memory would go unused. The planned size is corrected instead to the
measured one, about 77,000 synthesised and 80,000 placed cells in run 15, and
the design is neither padded nor cut. Run 09 placed 87,337 cells, most of the
difference being hold buffers of its older clock tree.

.. list-table::
   :header-rows: 1

   * - stage
     - run 09
     - run 15
   * - synthesis, flat netlist with the four macros
     - 77,185
     - 77,073
   * - placement, with taps and macros
     - 78,903
     - 79,360
   * - after the clock tree and hold repair, with taps and macros
     - 89,836
     - 82,424
   * - final database, standard cells without taps, macros and fill
     - 87,337
     - 79,695

The run 15 counts are taken from its synthesis report, the cell reports of
its placement and clock-tree stages and its final netlist.

The units were counted in a hierarchical run of the flow's synthesis script
on the frozen RTL, with the same Liberty, passes and ABC script, in which each
unit below was kept as a module of its own and everything inside it was
flattened. The script was that of run 09 with the bus ports kept, before
synthesis was set to keep arrays of registers as registers (run 11). That run
gives 83,310 standard cells, 6,125 (7.9%) more than the flat netlist of
run 09, because
no optimisation crosses a unit boundary and ABC maps each unit on its own. Its
figures therefore show where the cells are, and are not exact parts of the
flat count.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - synthesised
     - of which flops
     - ratio
   * - ``fft64``
     - 11,500
     - 15,523
     - 2,392
     - 1.35
   * - ``ifft64``
     - 11,500
     - 15,254
     - 2,541
     - 1.33
   * - ``pair_rf``
     - 6,500
     - 11,143
     - 1,536
     - 1.71
   * - ``pair_seq`` and the R0 operand register
     - not estimated
     - 573
     - 70
     -
   * - ``split_fwd``
     - 3,000
     - 4,577
     - 550
     - 1.53
   * - ``precoder``
     - 6,500
     - 11,033
     - 755
     - 1.70
   * - ``split_inv``
     - 3,000
     - 4,970
     - 530
     - 1.66
   * - ``solver`` (``solver_rf`` 4,288 of it)
     - 8,500
     - 15,570
     - 1,523
     - 1.83
   * - ``in_stage``, ``out_stage``, ``apb_regs``, ``apb_bridge``,
       ``coef_banks``, resets and top level
     - 3,200
     - 4,667
     - 1,029
     - 1.46
   * - total
     - about 54,000
     - 83,310
     - 10,926
     - 1.54

Every unit is over its estimate, and these causes account for it:

- Bit widths. The specification forms every sum and product exactly and
  rounds once, so the products run at full width (29 and 30 bits in the
  transforms' twiddle multipliers, 31 and 32 bits in the splits, 32 bits in
  the precoder and 37 bits in the solver's complex multiplier) ahead of each
  rounding and saturation stage.
- Multipliers. Each transform has two complex twiddle multipliers of four
  real Booth multipliers each. The precoder has six real multipliers (two
  complex products in the three-multiplication form) with two 9-row
  carry-save trees, each split has one complex twiddle product, and the
  solver has an 18 x 18-bit complex multiplier and a radix-4 reciprocal unit.
- Pipelining. The delay lines of the transforms account for 1,638 and
  1,764 flops, and the other 754 and 777 flops of ``fft64`` and ``ifft64``
  are the pipeline registers of the butterflies and twiddle multipliers that
  1.125 GHz needs, and their control. The precoder, the splits and the solver
  hold their carry-save vectors in registers for the same reason.
- Register files in flops. ``pair_rf`` is 1,536 flops with two 24-bit 64:1
  read trees and a choice between W0 and W1 ahead of every flop.
  ``solver_rf`` is 576 flops with four 36-bit read
  ports and two write ports.
- Control. ``apb_regs`` holds 491 flops (select and next select, marks and
  written-row flags, the staging and window registers, the counters and the
  transfer registers), and ``coef_banks`` and ``pair_seq``, which the plan
  did not count, add 1,326 cells.
- Mapping for speed. The flow maps carries with a Kogge-Stone tree, and ABC's
  speed script, which buffers and sizes after mapping and keeps more of the
  prefix adders, took the same RTL from 67,905 to 78,340 synthesised cells
  between runs 01 and 02.

Scan and clock gating add area but few cells. Each flop becomes a scan flop
one for one, and the flat netlist has 164 clock gates, of which the
hierarchical run puts 64 on the entries of ``pair_rf``.

From synthesis to the final database of run 09 the count grew by about
10,000, mostly hold buffers (8,609 after its clock tree) and the 1,403
buffers of the tree, where the plan allowed about 2,900 hold buffers and the
tree. With the clock tree described below, run 15 grew by about 2,600 cells,
with 1,608 hold buffers after the tree and 81 more at global route (see Clock
tree).

RTL freeze
~~~~~~~~~~

The RTL was frozen as of commit 0b0134e, together with the outline given
under Floorplan. A later change to the RTL needs a reason from a report, a
review or a failing test, and is recorded in runs/. The RTL has changed since
only for the corrections laid out in the frozen outline by the release run
recorded in runs/25_release.rst.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - frequency
     - use
   * - ``clk``
     - clock port
     - 1.125 GHz (888.889 ps)
     - datapath, solver, SRAMs, registers, core side of the APB bridge
   * - ``pclk``
     - clock port
     - 100 MHz
     - APB side of the bridge, asynchronous to ``clk``
   * - ``rst_n``
     - reset port, active low
     - asynchronous assertion, synchronised release
     - the core domain alone
   * - ``presetn``
     - reset port, active low
     - asynchronous assertion, synchronised release
     - the APB domain alone

The sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz with ``scan_en`` and ``test_mode`` at 1, and in ``func`` both are 0.
Uncertainty is 27 ps for setup and 8 ps for hold on every clock in every mode.
Setup is judged at SS (0.63 V, 100 C) and hold at FF, with 5% OCV.

ASAP7 scan flops have no asynchronous reset. Every control register except
the two reset synchronisers therefore uses a synchronous reset taken from its
own domain's synchroniser. Data registers that a frame or a solve always writes
before their value is used (delay lines, operand and pipeline registers) have
no reset. The core reset is stretched to 64 core cycles after the
synchroniser releases it (see Resets).

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``in_stage``
     - port registers, slot timer, frame round, swap tag, complex packing
   * - ``fft64``
     - 64-point complex DIF radix-2\ :sup:`2` SDF, natural order in, bit-reversed out
   * - ``pair_rf``
     - bin-pair register file, 64 x 24-bit flops, two write and two read ports
   * - ``pair_seq``
     - slot schedule of the register file ports and the pair pipeline
   * - ``split_fwd``
     - real-FFT split of ``Z[k]``, ``Z[64-k]`` into ``X[k]``, ``X[64-k]``
   * - ``precoder``
     - ``Y[k] = a_k X[k] + b_k conj(X[64-k])``, two complex multipliers, one row a cycle
   * - ``split_inv``
     - inverse split of ``Y[k]``, ``Y[64-k]`` into ``Z'[k]``, ``Z'[64-k]``
   * - ``ifft64``
     - 64-point complex DIT radix-2\ :sup:`2` SDF, bit-reversed in, natural order out
   * - ``out_stage``
     - output memory, overlap discard, rounding to 8 bits, saturation, even/odd split
   * - ``coef_banks``
     - coefficient banks A and B, initialisation, write arbitration, APB window
   * - ``solver``
     - pair inversion with a complex multiplier, a reciprocal unit and a 16-entry 4R2W register file
   * - ``apb_bridge``, ``apb_regs``
     - APB slave, clock-domain crossing, registers, bank select and swap

A frame occupies one slot of 64 cycles at each stage. The datapath never stalls,
so the latency is the same for every frame. Every unit is driven by the
``first`` strobe of the unit before it, and a unit that holds no frame stops
its registers, so that synthesis gates its clock.

Input and packing
~~~~~~~~~~~~~~~~~

A frame is 64 beats on consecutive cycles. Beat ``n`` carries samples
``x[2n]`` (``in_data[11:0]``) and ``x[2n+1]`` (``in_data[23:12]``) as signed
12-bit integers, and the first beat has ``in_sof`` set and the frame's lane
round on ``in_frame``. The input stage packs each beat into one complex sample
``z[n] = x[2n] + j x[2n+1]``. A beat missing from a frame (``in_valid`` low) is
taken as two zero samples, so the frame still fills its slot.

Numbers and rounding
~~~~~~~~~~~~~~~~~~~~

All arithmetic is on signed integers. Every rounding in the datapath and the
solver uses one operation, written ``rs(v, s, w)``: divide ``v`` by 2\ :sup:`s`,
round to the nearest integer with ties to even, then saturate to a ``w``-bit
signed range. With ``s = 0`` it only saturates. Complex values are rounded
component by component. Exact sums and products are formed before the one
rounding that each formula shows.

Twiddle factors are 16-bit signed with 14 fraction bits. ``W64^e`` is
``(c, s)`` with ``c = round(cos(2 pi e / 64) * 2^14)`` and
``s = round(-sin(2 pi e / 64) * 2^14)``, and ``W128^k`` likewise with 128. No
entry is a tie. A conjugate twiddle is the conjugate of the table entry, never
a second rounding. The tables are generated by ``model/tables.py`` into
``rtl/twiddle_pkg.sv``.

Forward transform
~~~~~~~~~~~~~~~~~

``fft64`` computes ``Z = DFT64(z) / 64`` on 13-bit data. It is specified as an
in-place algorithm on an array ``v[0..63]`` loaded with ``z`` (sign-extended to
13 bits) in natural order. Index bits are numbered 5 (MSB) to 0. The steps, in
order:

1. butterfly with span 32
2. multiply ``v[i]`` by ``-j`` where bits 5 and 4 of ``i`` are both set
3. butterfly with span 16
4. twiddle ``v[i] *= W64^e``, ``e = (i mod 16) * (b5 + 2 b4)``
5. butterfly with span 8
6. multiply by ``-j`` where bits 3 and 2 are both set
7. butterfly with span 4
8. twiddle ``v[i] *= W64^e``, ``e = 4 (i mod 4) * (b3 + 2 b2)``
9. butterfly with span 2
10. multiply by ``-j`` where bits 1 and 0 are both set
11. butterfly with span 1

A butterfly with span ``h`` replaces each pair ``v[i]``, ``v[i+h]`` with
bit ``h`` of ``i`` clear by ``rs(v[i] + v[i+h], 1, 13)`` and
``rs(v[i] - v[i+h], 1, 13)``. Multiplying by ``-j`` maps ``(r, q)`` to
``(q, -r)`` and saturates to 13 bits. A twiddle step forms the exact complex
product with the table entry and rounds it with ``rs(p, 14, 13)``. After the
last step ``v[p]`` holds ``Z[bitrev6(p)]``, and the transform emits ``v[p]``
at output cycle ``p``, saturated to 12 bits with ``rs(v, 0, 12)``. The SDF
pipeline performs exactly these operations, whatever its register placement.

Inverse transform
~~~~~~~~~~~~~~~~~

``ifft64`` computes the unnormalised ``z'[n] = sum Z'[k] W64^-nk`` on 14-bit
data. The array ``u[p]`` is loaded with ``Z'[bitrev6(p)]`` (sign-extended to
14 bits), which is the order in which the register file delivers it. The
steps are the conjugate transpose of the forward ones:

1. butterfly with span 1
2. multiply by ``+j`` where bits 1 and 0 are both set
3. butterfly with span 2
4. twiddle by the conjugate of ``W64^e``, ``e = 4 (i mod 4) * (b3 + 2 b2)``
5. butterfly with span 4
6. multiply by ``+j`` where bits 3 and 2 are both set
7. butterfly with span 8
8. twiddle by the conjugate of ``W64^e``, ``e = (i mod 16) * (b5 + 2 b4)``
9. butterfly with span 16
10. multiply by ``+j`` where bits 5 and 4 are both set
11. butterfly with span 32

Here a butterfly gives ``rs(a + b, 0, 14)`` and ``rs(a - b, 0, 14)``,
multiplying by ``+j`` maps ``(r, q)`` to ``(-q, r)`` with saturation, and a
twiddle rounds with ``rs(p, 14, 14)``. After the last step ``u[n]`` holds
``z'[n]`` in natural order, emitted at output cycle ``n``. Intermediate values
of an unnormalised DIT transform are bounded by the largest output, so
saturation acts only when the output itself saturates.

Pair processing
~~~~~~~~~~~~~~~

Bin ``k`` of the 128-point real transform pairs with bin ``64-k``, the bin
that the selector folds onto it. ``Z[k]`` and ``Z[64-k]`` give both ``X[k]``
and ``X[64-k]`` of the real transform, scaled by 1/64. Entry 0 and entry 32
pair with themselves. The three stages use these formulas for a pair
``(k, m)`` with ``m = 64 - k``:

.. list-table::
   :header-rows: 1

   * - stage
     - formula
   * - ``split_fwd``
     - ``A = Zk + conj(Zm)``, ``B = Zk - conj(Zm)``, ``T = (-j W128^k) B``,
       ``Xk = rs(A 2^14 + T, 15, 13)``, ``Xm = rs(conj(A 2^14 - T), 15, 13)``
   * - ``precoder``
     - ``Yk = rs(a_k Xk + b_k conj(Xm), 14, 13)``,
       ``Ym = rs(a_m Xm + b_m conj(Xk), 14, 13)``
   * - ``split_inv``
     - ``C = Yk + conj(Ym)``, ``D = Yk - conj(Ym)``, ``U = (j conj(W128^k)) D``,
       ``Z'k = rs(C 2^14 + U, 15, 12)``, ``Z'm = rs(conj(C 2^14 - U), 15, 12)``

In ``Xm`` and ``Z'm`` the conjugate is taken before rounding, that is, the
imaginary part is ``rs(-(Im), 15, w)``. ``-j W128^k`` is ``(s, -c)`` and
``j conj(W128^k)`` is ``(s, c)`` for the table entry ``(c, s)``.

The self-paired entries use the same formulas with these inputs:

- Entry 0: the split takes ``(Z[0], Z[0])`` with ``k = 0`` and gives
  ``X[0] = Re Z[0] + Im Z[0]`` as ``Xk`` and ``X[64] = Re Z[0] - Im Z[0]`` as
  ``Xm``, both real. Coefficient word 0 holds a real 2x2 matrix, and the
  precoder forms ``Y[0] = rs(m00 X[0] + m01 X[64], 14, 13)`` and
  ``Y[64] = rs(m10 X[0] + m11 X[64], 14, 13)``. The inverse split takes
  ``(Y[0], Y[64])`` with ``k = 0`` and writes ``Z'k`` back to entry 0.
- Entry 32: the split takes ``(Z[32], Z[32])`` with ``k = 32`` and gives
  ``X[32] = conj(Z[32])`` exactly. The precoder uses word 32 with
  ``Xm = X[32]``, and the inverse split takes ``(Y[32], Y[32])`` and writes
  ``Z'k = conj(Y[32])``, saturated to 12 bits, back to entry 32.

With every matrix at identity (``a = 1``, ``b = 0``, and word 0 at
``m00 = m11 = 1``), ``Z'`` equals ``Z`` up to rounding, and the output equals
the input up to the rounding of both transforms and the final rounding to
8 bits.

Coefficient words
~~~~~~~~~~~~~~~~~

Coefficients are 16-bit signed with 14 fraction bits (range -2 to just under 2).

.. list-table::
   :header-rows: 1

   * - word
     - bits 63:48
     - bits 47:32
     - bits 31:16
     - bits 15:0
   * - 0
     - ``m11``
     - ``m10``
     - ``m01``
     - ``m00``
   * - 1 to 63
     - ``Im b``
     - ``Re b``
     - ``Im a``
     - ``Re a``
   * - 64 to 127
     - unused
     -
     -
     -

The pass-through value written at initialisation is ``0x4000_0000_0000_4000``
for word 0 and ``0x0000_0000_0000_4000`` for words 1 to 63.

Output
~~~~~~

``z'[n]`` gives ``y[2n] = Re z'[n]`` and ``y[2n+1] = Im z'[n]``. The output
stage keeps samples ``y[16]`` to ``y[111]`` and drops 16 samples at each end of
the frame, which are the ones that the 32-sample overlap duplicates in the
neighbouring frames. Consecutive frames therefore join without a gap. Each kept
sample is rounded to 8 bits with ``rs(y, 4, 8)``, which keeps the input's
scale, so a pass-through frame of 12-bit input gives its top 8 bits. Beat
``j`` (0 to 23) of a frame carries
``out_even_data = {o(y[16+4j+2]), o(y[16+4j])}`` and
``out_odd_data = {o(y[16+4j+3]), o(y[16+4j+1])}``. The 24 beats of a frame
leave on 24 consecutive cycles.

Slot schedule
-------------

Times in this section are cycles of ``clk`` relative to the cycle in which the
frame's first beat is on the input ports (cycle 0). The slot timer is started
by the first accepted ``in_sof`` when no frame is in the engine, and counts
0 to 63 from then on. A frame must start on a slot boundary while the timer
runs. The timer stops after cycle 280 of the last frame that started, the
cycle of that frame's last output beat.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0 to 63
     - beats on the ports
   * - 3 to 66
     - ``z[n]`` into ``fft64``
   * - ``S`` = 3 + ``L_fft``
     - write port W0 writes ``Z[bitrev6(p)]`` into entry ``bitrev6(p)`` at ``S + p``
   * - ``S + 17`` to ``S + 80``
     - read port R1 reads the pair sequence, one entry a cycle
   * - ``S + 17 + D`` to ``S + 80 + D``
     - write port W1 writes ``Z'`` back, ``D`` cycles after the read of the same entry
   * - ``S + 64 + p``
     - read port R0 reads entry ``bitrev6(p)`` for ``ifft64``, in the cycle in which W0 writes it for the next frame
   * - ``S + 65`` onwards
     - ``ifft64`` input, then the output stage

R1 reads the pairs in this fixed sequence, entry ``k`` then entry ``64-k``:

(0,32) (16,48) (8,56) (24,40) (4,60) (28,36) (20,44) (12,52) (2,62) (30,34)
(18,46) (14,50) (10,54) (22,42) (26,38) (6,58) (3,61) (19,45) (11,53) (27,37)
(7,57) (23,41) (15,49) (31,33) (1,63) (17,47) (9,55) (25,39) (5,59) (21,43)
(13,51) (29,35).

At each step the sequence takes the pair with the earliest R0 deadline among
the pairs whose two entries W0 has already written. A schedule model
(``model/schedule.py``) checks every read and write of this sequence. It meets
every deadline for a pipeline of up to 31 cycles from the first read of a pair
to the write-back of its second entry, where a write-back must land in a cycle
before R0 reads the entry. Taken strictly in the order of the earlier write,
the bound would be 18. The pipeline is built with ``D`` = 20, counted from the
read of an entry to its write-back, which is a depth of 21 in the model's
terms. R1 reads step ``i`` of the sequence at ``S + 17 + i``, the coefficient
row is requested at ``S + 23 + i``, and W1 writes the entry back at
``S + 37 + i``.

Under this schedule W0 and W1 never address the same entry in one cycle, R1
never reads an entry before W0 has written it, and W1 always lands before R0
reads. Assertions in ``pair_seq`` check all three. If W0 and W1 did meet on one
entry, W0 would win, since it carries the newer frame.

Each entry is busy for exactly one slot, so R1's reads of one frame run past
the slot boundary. The swap tag therefore travels with the frame and not with
the slot.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input registers and packing
     - 3
   * - ``fft64`` (63 for the delay lines, 13 pipeline)
     - 76
   * - register file slot and R0 read register
     - 65
   * - ``ifft64`` (63 plus 13)
     - 76
   * - output memory, overlap discard, rounding, output register
     - 37
   * - total, first beat in to first beat out
     - 257, against the limit of 360

The output stage writes the kept words 4 to 27 of each frame and starts reading
them 34 cycles after its first input, the earliest cycle at which the read of
word 27 (beat 23) still follows its write. The read address of the output
memory is loaded only with a read, so outside a core reset its address inputs
change only in the cycles in which the memory is read. Every bench run
measures the latency and its spread over all frames (``latency_cycles``,
``latency_spread_cycles``).


Coefficient banks and swap
--------------------------

Two 1R1W 128x64 memories hold banks A and B. The precoder reads one row a cycle,
so 64 rows fill the 64-cycle slot exactly. Row ``r`` belongs to pair
``p = min(r, 64 - r)`` for ``r`` in 0 to 63, and a 33-bit select register names
the bank that holds each pair's active rows (0 for A). The solver and the APB
window write the other bank, the shadow.

A bank memory is read only for a word that is used. The precoder reads the 64
rows of a frame in cycles ``S + 23`` to ``S + 86`` of the slot schedule
(102 to 165 after the frame's first beat is on the ports), each row from the
bank that its pair's select bit names, so the two memories are never read in
the same cycle. Outside these cycles a bank memory is read only for a window
read, one word each.

Marks name the pairs whose shadow rows hold a complete new matrix. A solve
clears all marks and sets the mark of every pair that it finds well
conditioned. A window write that completes the last missing row of a pair
since the last solve or swap also sets its mark. Arming a swap freezes the
marks, since while the swap is pending both the solver and window writes are
refused. When the tagged frame's first row reaches the precoder, the select
bit of every marked pair flips, the marks clear and the swap is no longer
pending. An unmarked pair, such as an ill-conditioned one, keeps its bit and
so its previous matrix without a copy, and a second swap with no new solve
changes nothing.

The swap applies to the first frame whose round ``R`` satisfies ``(R -
SWAP_ROUND) mod 2^16 < 2^15``. The distributor gives the same round to the
frames of one round at every engine, so every engine of the lane switches on
the same round, even after a core reset, a dropped frame or a stall of the
lane. While no frame arrives, the engine's round advances by one every 64
cycles from the last frame's round. An arm is judged against this round, and a
swap for a round already passed is refused, except before the first frame after
a core reset, when the engine does not know the round. The advanced round never
tags a frame in place of the frame's own round, except when, with the swap
pending, it has reached ``SWAP_ROUND`` and run 2\ :sup:`15` rounds or more past
it since the last frame started, counting the next frame's start cycle, in which
``ROUND`` still shows the prediction. The next frame's 16-bit round can then no longer be judged, and the swap applies to
that frame.

After a core reset every select bit names bank A and both banks are written
with the pass-through matrix in 64 cycles, during which ``in_ready`` stays low
and solver triggers and the bank windows are refused. The pilot memory is not
touched by initialisation, so its window stays open.

Solver
------

The solver runs on a trigger from APB, latches ``THRESHOLD`` at the trigger,
and visits the 33 pairs: pair 0 (DC and
Nyquist, word 0), pairs 1 to 31 (words ``k`` and ``64-k``) and pair 32
(word 32). Pilot word ``w`` holds ``H0_w`` in bits 31:0 and ``H1_w`` in bits
63:32, each as ``{Im, Re}``, 16-bit signed with 14 fraction bits. For a pair
``(k, m)`` the pilot response is
``[[H0_k, H1_k], [conj(H1_m), conj(H0_m)]]``, and the precoder matrix is its
inverse. Pilot word 0 holds four real values, ``h00`` (bits 15:0), ``h01``
(31:16), ``h10`` (47:32) and ``h11`` (63:48), and is taken as
``H0_k = h00``, ``H1_k = h01``, ``H0_m = h11``, ``H1_m = h10`` with zero
imaginary parts. Pair 32 uses word 32 as both ``k`` and ``m``.

The solver's values are 18-bit signed with 14 fraction bits. For each pair:

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - determinant
     - ``d1 = rs(H0_k conj(H0_m), 14, 18)``, ``d2 = rs(H1_k conj(H1_m), 14, 18)``,
       ``det = rs(d1 - d2, 0, 18)``
   * - norm
     - ``n = rs(Re(det)^2 + Im(det)^2, 14, 18)``
   * - condition
     - ill when ``n < THRESHOLD`` or ``n = 0``
   * - reciprocal
     - ``r = 131071`` if ``n <= 2048``, else ``floor(2^28 / n)``
   * - scale
     - ``s = rs(conj(det) r, 14, 18)``
   * - coefficients
     - ``a_k = rs(conj(H0_m) s, 14, 16)``, ``b_k = rs(-(H1_k s), 14, 16)``,
       ``a_m = rs(conj(H0_k) conj(s), 14, 16)``, ``b_m = rs(-(H1_m conj(s)), 14, 16)``

A well-conditioned pair writes word ``k`` as ``{b_k, a_k}`` and word ``m`` as
``{b_m, a_m}`` into its shadow bank, and sets its mark. Pair 0 writes word 0 as
``{Re a_m, Re b_m, Re b_k, Re a_k}``, that is ``m11``, ``m10``, ``m01``,
``m00``. Pair 32 writes word 32 as ``{b_k, a_k}`` alone. An ill-conditioned
pair writes nothing.

The solver's intermediate values live in a 16-entry register file with four
read and two write ports, in flops. The four read ports feed the complex
multiplier's two operands and the adder. One write port takes the multiplier's
result, and the second is shared by the adder, the reciprocal unit and the
pilot read register. Each pair takes eight multiplier operations, and two pairs
are interleaved to hide the multiplier and reciprocal latency. All 33 pairs
finish 557 cycles after the trigger (every solving run of the sign-off bench,
runs 09 and 15), against the limit of 1,200.

Register files
--------------

Both register files are built from standard-cell flops, following the notes on
standard-cell memory in "A Construction Kit for Efficient Low Power Neural
Network Accelerator Designs", section V.C.6 (Standard-cell memory). A read of
either file reaches its operand register in the same cycle, with no register
between the array and the operand register. Their read multiplexers therefore
sit on the critical path of the strip, and each file is placed among the units
that read it.

Resets
------

``rst_n`` resets the core domain alone. Its synchroniser releases the reset on
the second ``clk`` edge after ``rst_n`` rises, and the core then stays in
reset for another 64 cycles. The APB side samples a core-domain flag that is
set throughout this time, so it sees even the shortest core reset, ends a
transfer to the core with ``pslverr`` and withdraws its request before the core
leaves reset. The core then initialises both banks in the 64 cycles that follow
its first cycle out of reset. The core reset can reach the flops of the bank
write register at different edges, so only its write enables reset. Its row
and word have no reset and load the initialisation write of row 0 in the first
cycle out of reset, while the enables are still low. A window or solver write
that the register loads in the reset's edge is therefore written whole at its
row or not at all. The output memory's write register has the same form, with
only its enable reset.

``presetn`` resets the APB side of the bridge alone. After it the bridge waits
until the core has withdrawn any acknowledge of a transfer that the reset cut
short, so that no transfer is answered by an older one's acknowledge.

Floorplan
---------

The outline is a 5:1 strip, west to east, with sibling engines abutting both
long edges. Frame input and APB enter on the west edge, and sub-DAC outputs
leave on the east edge.

The outline is fixed at RTL freeze from run 05, the first run through clock
tree and hold repair, which placed 13,752 um\ :sup:`2` of cells and macros. At
53% utilisation that needs a core of 25,947 um\ :sup:`2`, which at 5:1 is
360.2 x 72.0 um. Rounded to whole pairs of 0.27 um rows and to the 0.054 um
site, the core is 359.10 x 71.82 um (25,791 um\ :sup:`2`, 53.3% for the cells
of run 05). With a 1.08 um margin on every side the die is 361.26 x 73.98 um
(26,726 um\ :sup:`2`).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 361.26 x 73.98 um, 26,726 um\ :sup:`2`
   * - core
     - 359.10 x 71.82 um, 25,791 um\ :sup:`2`, 266 rows
   * - cell and macro area of run 05
     - 13,752 um\ :sup:`2` (macros 1,157 um\ :sup:`2`)

Runs 01 to 05 used an outline computed from the synthesised area with a growth
allowance (core 364.50 x 72.90 um in runs 02 to 05).

.. list-table::
   :header-rows: 1

   * - region, west to east
     - contents
   * - west edge
     - input registers, APB bridge, reset synchronisers
   * - west
     - ``fft64`` stages in order eastward, ``solver`` and ``u_pilot_mem`` beside it
   * - centre
     - ``pair_rf`` at mid-height, ``split_fwd``, ``precoder``, ``split_inv``
       around it, banks A and B against the north and south edges with their
       pins facing the precoder
   * - east
     - ``ifft64`` stages in order eastward
   * - east edge
     - ``u_out_mem`` with its pins facing west, output stage and output registers

The registers that take ``pair_rf``'s R0 read for the inverse transform lie at
the file's east edge, so that the file's box overlaps the boxes of its
readers. Placement alone can leave them beside the inverse transform's input,
so the ECO stage moves them there, with the leaf clock cells that serve only
them.

Macro pins are all on one edge on M4, so macros are placed R0 or MY. Each has
a halo for the hold buffers on its inputs.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only power. Rails on M1 and M2
meet strap pairs on M5 (2.7 um pitch) and M6 (5.4 um), and M7 pairs (10.8 um)
join them to the M8 and M9 straps, whose M9 shapes are the block's supply pins.
M5 and M7 are vertical and carry little signal wiring, so their pitch was
halved when the drop at default activity on run 09's placement reached 3.5%
beside the coefficient memories, whose halos cut the M5 and M6 straps. Each
SRAM is taken as 1.5 mW, and the static drop must stay within 3% on VDD and on
VSS. The signed figures are given in the integration notes, section Static IR
drop.

Clock tree
----------

Every register hangs exactly one cell below a single balanced trunk. The cell is
a copy of the register's clock gate when it is gated and a buffer when it is
not, placed at the centre of a leaf group of up to 20 registers of one clock
branch within about 20 um. Leaf groups are cut along the scan chains, which
order each branch's flops west to east within their band, so neighbours on a
chain and on the transforms' delay lines share a leaf and their shift paths
see almost no skew. Leaf cells are sized by their load (ICGx2 to ICGx5, BUFx4
or BUFx6f), and each memory has a BUFx12f leaf 2 um in front of its clock pins.
The tree builder then builds only the two port nets over these leaves on
BUFx6f, BUFx12f and BUFx16f, with the 60 ps clock slew limit set before it
starts, so gated registers, ungated port registers and the memories share one
insertion delay. On run 09's placement this took the hold buffers after the
tree from 8,609 to 1,469 and the register skew at SS from 162 to 76 ps
(run 12). Run 15, the first routed run of this tree, has 1,202 leaf cells
(1,161 clock-gate copies, 37 buffers and the 4 memory buffers), 1,608 hold
buffers after the tree and 81 more at global route. On its routed database
the project's clock check puts the ``clk`` register skew at 29.5 ps at SS and
17.4 ps at FF.

Scan and clock gating
---------------------

Every register is scanned except the two reset synchronisers and the first
stages of the clock-domain synchronisers. Eight core chains run from
``scan_in[7:0]`` on the west edge to ``scan_out[7:0]`` on the east edge,
stitched by placement with the flops of each clock gate kept together, and the
``pclk`` registers form their own chain from
``scan_apb_in`` to ``scan_apb_out``. Clock gates are ICG cells inferred from
register enables, with their test pin driven by ``test_mode``.

Clock gating saves power only where the enables are narrow. A transform that
holds no frame keeps every register of its butterfly stages and twiddle
multipliers, and ``split_fwd`` loads its first-entry register only on the
first entry of each pair.

Because the tree copies each clock gate for every leaf group, ``test_mode``
drives the test pins of 1,161 gate copies along the whole strip. The clock-tree
stage builds this distribution itself. The copies are cut into columns 24 um
wide, the copies of each column share BUFx6f leaf buffers of at most 16 loads,
taken south to north, and a BUFx12f trunk buffer at the centre of each column's
leaves drives them and the next column's trunk, from the port on the west edge
eastwards (15 trunk and 79 leaf buffers). These buffers and nets are
dont_touch, so that no repair rebuilds them from estimates. Each later stage
sizes up a tree buffer whose loads pass 250 ps, which is the 320 ps limit
divided by 1.22, the ratio between the extracted and the global-route slew of
the worst ``test_mode`` pin on run 16 (378.6 and 310.5 ps). ``scan_en`` reaches
the 10,911 scan flops through the 425 BUFx16f that placement's repair inserts,
and its worst pin stays under 140 ps at every stage of run 16.

Unit interfaces
---------------

Every core unit has ``clk`` and the active-high synchronous core reset
``rst``. Strobes are one cycle wide. A unit's ``busy`` output is high while
it holds any part of a frame. Data buses are signed two's complement.

.. list-table::
   :header-rows: 1

   * - unit
     - inputs
     - outputs
     - timing
   * - ``in_stage``
     - ``in_valid``, ``in_sof``, ``in_frame[15:0]``, ``in_data[23:0]`` (raw ports),
       ``enable``, ``core_ready``, ``swap_pending``, ``swap_round[15:0]``,
       ``arm``
     - ``in_ready`` (port register), ``fft_valid``, ``fft_first``,
       ``fft_re[11:0]``, ``fft_im[11:0]``, ``fft_tag``, ``frame_start``,
       ``err_align``, ``err_broken``, ``round_now[15:0]``, ``round_known``,
       ``round_reached``, ``engine_busy``
     - ``z[n]`` leaves at cycle 3 + n; ``fft_tag`` is valid with ``fft_first``
   * - ``fft64``
     - ``in_valid``, ``in_first``, ``in_re[11:0]``, ``in_im[11:0]``, ``in_tag``
     - ``out_valid``, ``out_first``, ``out_re[11:0]``, ``out_im[11:0]``,
       ``out_tag``, ``busy``
     - output ``p`` (``Z[bitrev6(p)]``) ``L_fft + p`` cycles after input 0;
       ``out_tag`` is the ``in_tag`` of the same frame, valid with ``out_first``
   * - ``pair_path`` (``pair_rf``, ``pair_seq``, ``split_fwd``, ``precoder``, ``split_inv``)
     - ``fft_valid``, ``fft_first``, ``fft_re``, ``fft_im``, ``fft_tag``,
       ``coef_rd_data[63:0]``, ``select[32:0]``, ``select_next[32:0]``
     - ``ifft_valid``, ``ifft_first``, ``ifft_re[11:0]``, ``ifft_im[11:0]``,
       ``coef_rd_en``, ``coef_rd_bank``, ``coef_rd_row[6:0]``,
       ``swap_apply``, ``busy``
     - W0 writes at the ``fft_valid`` cycles; ``ifft_first`` 65 cycles after
       ``fft_first``; ``coef_rd_data`` arrives 2 cycles after ``coef_rd_en``
   * - ``ifft64``
     - ``in_valid``, ``in_first``, ``in_re[11:0]``, ``in_im[11:0]``
     - ``out_valid``, ``out_first``, ``out_re[13:0]``, ``out_im[13:0]``, ``busy``
     - output ``n`` (``z'[n]``) ``L_ifft + n`` cycles after input 0
   * - ``out_stage``
     - ``in_valid``, ``in_first``, ``in_re[13:0]``, ``in_im[13:0]``, output
       memory read data
     - ``out_even_valid``, ``out_odd_valid``, ``out_even_data[15:0]``,
       ``out_odd_data[15:0]`` (port registers), output memory ports, ``busy``
     - 24 consecutive beats per frame at a fixed offset
   * - ``coef_banks``
     - ``rd_en``, ``rd_bank``, ``rd_row[6:0]``; ``sol_wr_en``,
       ``sol_wr_bank``, ``sol_wr_row[6:0]``, ``sol_wr_data[63:0]``;
       ``win_req``, ``win_write``, ``win_bank``, ``win_row[6:0]``,
       ``win_wdata[63:0]``; bank memory read data
     - ``rd_data[63:0]``, ``win_ack``, ``win_rdata[63:0]``, ``init_busy``,
       bank memory ports
     - ``rd_data`` is registered and valid 2 cycles after ``rd_en``;
       initialisation writes rows 0 to 63 of both banks in the 64 cycles
       after the first cycle out of reset
   * - ``solver``
     - ``trigger``, ``threshold[15:0]``, ``select[32:0]``; ``pil_req``,
       ``pil_write``, ``pil_row[6:0]``, ``pil_wdata[63:0]``; pilot memory
       read data
     - ``busy``, ``done``, ``mark_valid``, ``mark_pair[5:0]``,
       ``coef_wr_en``, ``coef_wr_bank``, ``coef_wr_row[6:0]``,
       ``coef_wr_data[63:0]``, ``pil_ack``, ``pil_rdata[63:0]``, pilot
       memory ports
     - writes each well pair's rows into bank ``!select[p]`` and then pulses
       ``mark_valid``; ``done`` at the end
   * - ``apb_regs``
     - core-side request of the bridge, the status inputs above
     - core-side response, ``enable``, ``swap_pending``, ``swap_round``,
       ``select``, ``select_next``, ``trigger``, ``threshold``, window
       requests
     - applies the swap on ``swap_apply``
   * - ``apb_bridge``
     - APB ports, ``pclk``, ``presetn`` synchronised, ``clk``, core reset
       state, core-side response
     - ``prdata``, ``pready``, ``pslverr``, core-side request
     - four-phase request and acknowledge, two-flop synchronisers

``select_next`` is a register that follows ``select`` with the bits of the
marked pairs inverted, one cycle behind. The marks are frozen while a swap is
pending, so the lag never shows at a swap.
``pair_path`` chooses the bank of each row from ``select_next`` in the cycle in
which it raises ``swap_apply`` (the first row request of a tagged frame) and
from ``select`` otherwise, and ``apb_regs`` loads ``select`` from
``select_next`` at the end of that cycle. ``in_stage`` tags at most one frame
for each pending swap.

The memory wrappers are instantiated at the top as ``u_pilot_mem``
(``sram_pilot``), ``u_coef_mem_a`` and ``u_coef_mem_b`` (``sram_coef``) and
``u_out_mem`` (``sram_out``), each holding its macro as ``u_macro``. Their read
data is valid in the cycle after the read and is registered by the user before
any logic. The macros' simulation models are in ``rtl/sim/``, because the
kit's models are empty or have other ports. The kit gives the macros an
abstract and a typical-only Liberty model and no layout, so their paths carry a
10% derate and every timing, power and drop figure that rests on them is an
estimate.
