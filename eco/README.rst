First functional ECO
====================

The ECO's changes have been part of ``rtl/`` and ``tb/`` since commit 09eb351,
and run 25 laid them out with the later corrections in the frozen outline. The
patches, ``eco/eco1.tcl``, ``eco/eco1_swap.tcl``, the make targets in
``eco/eco1.mk`` and ``signoff/ghaghara_eco1.toml`` are kept as they ran at
release 1.2: they build and sign off level ``ghaghara_eco1`` at commit
64546b1, where ``rtl/`` is still the frozen RTL, and neither the build nor CI
uses them.

Level ``ghaghara_eco1`` is the released engine with two orderings corrected:
an arm that the core performs as the swap frame starts, and a core reset while
a transfer's acknowledge crosses to ``pclk``. The behaviour of both revisions
is specified in the interface document, section First functional ECO. The
frozen RTL, flow, constraints and ``signoff/ghaghara.toml`` stay as they are,
so make still rebuilds the released database. ``eco/rtl.patch`` is applied
with ``patch -p1`` to a copy of ``rtl/`` in ``build/eco1/`` (``make
eco1-rtl``), together with a patch of the bench when there is one. This text
gives the changes that the patch makes and how they reach the database.

Changes by file
---------------

No register is added. Two nets join the input stage and the registers.

.. list-table::
   :header-rows: 1

   * - file
     - register or net
     - change
   * - ``rtl/in_stage.sv``
     - ``tag`` (start cycle, combinational)
     - takes an arm performed in the start cycle
   * -
     - ``tag_q``, ``fft_tag``, ``tag_done``
     - late tag in the cycle after the start, tag held for it
   * -
     - ``round_reached`` (new output, combinational)
     - the round against which an arm is judged, compared with ``SWAP_ROUND``
   * -
     - ``due``
     - judged from ``round_reached``, so the prediction in a start cycle no longer makes the swap due
   * - ``rtl/apb_regs.sv``
     - ``arm`` (new output, the existing ``arm_accepted``)
     - the arm in its execute cycle, to the input stage
   * -
     - ``round_passed``
     - loaded from ``round_reached`` in the decode cycle
   * -
     - ``ack_rdata[31:0]``, ``ack_err``
     - no core reset, so the response words hold through it
   * -
     - ``ack``
     - held through a core reset, cleared once the core sees the request withdrawn
   * - ``rtl/apb_bridge.sv``
     - ``prdata[31:0]``, ``pslverr``
     - an acknowledge is taken ahead of the reset flag
   * - ``rtl/ghaghara.sv``
     - ``arm``, ``round_reached``
     - connects the two nets

``rtl/core_reset.sv`` keeps its stretch, flag and reset unchanged.

The registers whose next state changes are found by comparing, register by
register name, the gated next state in the two synthesised netlists. It is
``ENA ? D : Q`` for a register behind a clock gate and ``D`` for one on a
free clock, each as a function of registers and inputs. A structural
comparison does not serve, because the synthesis of the patched copy groups
some unchanged registers under other clock gates, with enables that are
functionally the same. The comparison must find exactly these 72 registers:
``ack_rdata`` (32), ``ack_err``, ``ack``, ``round_passed``, ``prdata`` (32),
``pslverr``, ``tag_q``, ``fft_tag``, ``tag_done`` and ``due``. Any other
register is a fault of the patch or of the comparison. Only the fan-in cones
of these registers are taken from the patched netlist.

``scripts/eco1_diff.py`` makes this comparison (``make eco1-diff``), with the
plan's list in ``eco/registers.txt``. Cones built alike from the same cells
are equal. The others are told apart by 1,024 random patterns, and those that
agree on every pattern are decided one by one by ABC's SAT solver. Memory
inputs and output ports are compared too and must not change. It fails when
a register changes that the list does not name, or a listed one does not.

.. list-table::
   :header-rows: 1

   * - figure of ``make eco1-diff``
     - value
   * - registers, frozen and patched
     - 10,918 and 10,918
   * - clock gates, frozen and patched
     - 164 and 162
   * - registers with cones built alike
     - 2,237
   * - registers built otherwise and equal on every pattern
     - 8,612
   * - of these, found different by SAT
     - 3 (``tag_q``, ``fft_tag``, ``tag_done``)
   * - memory inputs and output ports changed
     - 0 of 581
   * - registers with a changed gated next state
     - 72, exactly the list

The two clock gates fewer are ``u_fft.hold[6:0]`` and ``u_ifft.hold[6:0]``,
which the patched synthesis puts behind the first-strobe gate of their
transform (67 and 66 registers behind it), with an enable of the same
function. The three registers that only SAT tells apart change only when an
arm meets a frame start, which no random pattern reaches. A copy of the
patched netlist in which ``u_apb_regs.threshold[0]`` takes its own inverted
output fails the comparison with 73 registers, that one named as not
expected.

Next-state equations
--------------------

``start`` is the frame start of the input stage (cycle S), ``first_q`` is
``start`` one cycle later, and "reached" is ``(x - swap_round) mod 2^16 <
2^15``. ``frame_q`` holds the starting frame's own round in S only, and
``round_now`` holds it from S + 1.

.. list-table::
   :header-rows: 1

   * - signal
     - frozen
     - ECO
   * - pending (in the input stage)
     - ``swap_pending``
     - ``swap_pending | arm``
   * - ``tag``
     - ``start & swap_pending & !tag_done & (due | reached(frame_q))``
     - ``start & pending & !tag_done & (due | reached(frame_q))``
   * - late tag (S + 1)
     -
     - ``first_q & arm & reached(round_now)``
   * - ``tag_q``
     - ``tag``
     - ``tag``
   * - ``fft_tag``
     - ``tag_q``
     - ``tag_q | late``
   * - ``tag_done``
     - ``swap_pending & (tag_done | tag)``
     - ``pending & (tag_done | tag | late)``
   * - ``round_reached``
     -
     - ``start ? reached(frame_q) : round_known & reached(round_now)``
   * - ``round_passed`` (decode)
     - ``round_known & reached(round_now)``
     - ``round_reached``
   * - ``due``
     - ``swap_pending & (due | round_known & reached(round_now))``
     - ``swap_pending & (due | round_reached)``

An arm can only be accepted with no swap pending, so ``tag_done`` is 0 when
``arm`` is high, and the late tag never meets a tag already made in S.

The response registers, by state of the transfer sequence:

.. list-table::
   :header-rows: 1

   * - register
     - core reset
     - execute
     - wait, memory answers a read
     - done
     - other states
   * - ``ack_rdata`` frozen
     - 0
     - read word or 0
     - that half
     - hold
     - hold
   * - ``ack_rdata`` ECO
     - as in the state
     - read word or 0
     - that half
     - hold
     - hold
   * - ``ack_err`` frozen
     - 0
     - ``refuse``
     - hold
     - hold
     - hold
   * - ``ack_err`` ECO
     - as in the state
     - ``refuse``
     - hold
     - hold
     - hold
   * - ``ack`` frozen
     - 0
     - hold
     - hold
     - ``req``
     - hold
   * - ``ack`` ECO
     - hold
     - hold
     - hold
     - ``req``
     - 0 when ``req`` is low

In reset the sequence is forced to idle, so the response words can change in
a reset cycle only when the reset meets an execute step, or a wait step in
which the memory answers a read. Neither transfer has an acknowledge yet, so
both end with ``pslverr``. In the bridge, a pending request takes ``core_rdata`` and
``core_err`` when ``ack_seen`` is set, and 0 with ``pslverr`` only when
``in_reset_seen`` is set alone. ``pready`` and ``req`` see the same two cases
and do not change.

Clock gates
-----------

Synthesis makes one clock gate for every register enable shared by at least
four bits (``clockgate -min_net_size 4`` in ``flow/synth.tcl``), with the
synchronous reset folded into the enable. A register whose enable fewer bits
share keeps a hold multiplexer on the free clock. The table gives each changed
register as the frozen synthesis script groups it up to ``clockgate``. The
clock tree then copies each gate once for each leaf group of up to 20
registers (``<gate>_leafN``, with ``CLK``, ``ENA`` and ``SE`` on the gate's own
nets), so the 32 response flops may sit behind more than one copy.

.. list-table::
   :header-rows: 1

   * - registers
     - clock today
     - enable today
     - ECO enable
     - database
   * - ``u_apb_regs.ack_rdata[31:0]``
     - one gate on ``clk``, copied by leaf group
     - core reset, or execute, or wait with ``pil_ack`` or ``win_ack`` on a read
     - execute, or wait with ``pil_ack`` or ``win_ack`` on a read
     - new data cones, and ``ENA`` of the gate and of every copy to the new enable
   * - ``u_apb_bridge.prdata[31:0]``
     - one gate on ``pclk``, copied by leaf group
     - ``presetn`` reset, or a pending request with ``ack_seen`` or ``in_reset_seen``, or a new access with ``in_reset_seen``
     - unchanged
     - new data cones, the gates keep their enable
   * - ``u_apb_regs.round_passed``
     - the decode gate on ``clk``, shared with ``is_reg``, ``is_pilot``, ``is_bank``, ``mapped``, ``pair``, ``partner`` and ``self_paired``
     - core reset, or decode
     - unchanged
     - new data cone
   * - ``u_apb_regs.ack``, ``u_apb_regs.ack_err``
     - free ``clk``, hold multiplexer
     -
     -
     - new data cones
   * - ``u_apb_bridge.pslverr``
     - free ``pclk``
     -
     -
     - new data cone
   * - ``u_in_stage.tag_q``, ``fft_tag``, ``tag_done``, ``due``
     - free ``clk``
     -
     -
     - new data cones

Only the response data gate changes its enable. Its copies are found from the
``CLK`` pins of the 32 ``ack_rdata`` flops, not by name, and every flop behind
them must be an ``ack_rdata`` bit. The new enable drops only the reset term,
so the gate keeps its registers and the frozen clock tree stays as built.

The patched synthesis builds the ``prdata`` gate's enable differently: it is
``presetn`` reset, a pending request or a new access, and the data cones hold
the value otherwise. The released enable with the patched data cones gives
the patched gated next state, which was checked exhaustively over the
bridge's ten inputs for ``prdata[0]``. The database therefore keeps that
gate's enable and takes only the data cones, and the patched netlist's
enable for it is not copied.

Database steps
--------------

The patched copy is synthesised with the frozen synthesis script, and the
registers whose next state changes are found by comparing the two netlists as
above. ``flow/eco.tcl`` cannot be run on the released database as it stands,
because it opens ``7_final`` and reads ``7_final.spef`` by name, and
``8_eco`` is filled. The ECO therefore has a script of its own, which takes
the repair and route steps of ``flow/eco.tcl`` in this order:

#. open a copy of ``8_eco`` and remove its fillers, so that new cells find
   free sites;
#. start an incremental global route, so that the nets made in the next step
   get guides;
#. copy the changed registers' fan-in cones from the patched netlist (register
   names match, gate and net names do not), connect the enable pin of the
   response data gate and of each copy to the new enable, remove the cells
   left without a load, and place the new cells next to the logic that they
   join, with every released cell locked;
#. run two repair rounds as ``flow/eco.tcl`` does, on the released SPEF, in
   which the new nets have no parasitics (EST-0027) and the margins of
   15 ps of setup, 10 ps of hold and 10% of slew stand for their wires;
#. end the incremental route and repair the copies once more on the global
   routes of every net, with every other cell and every net that meets no
   copy held, because the global routes misjudge the released clock tree
   (hold at the memories reads about 20 ps short on them);
#. save ``build/eco1/8_eco1_groute.odb``, then route every signal net again
   along the kept guides, fill, extract, stream and write the views as for
   the frozen design.

Released cells keep their places: they stay locked through every
legalisation, and the repair removes no buffer. A released cell that the
repair resizes to its threshold-voltage twin keeps its footprint and pins, so
the swap stands. One that it resizes to another footprint (a wider buffer)
is taken back to its released size, in the threshold voltage chosen, and
held dont_touch, and the repair runs again, buffering or cloning in its
stead; on release 1.1's database that held two buffers (runs/22_eco1.rst).
Every cell that the ECO adds is named ``eco1_*``.

``signoff/ghaghara_eco1.toml`` holds the same limits, a ``[frozen]`` table
from the released ``8_eco``, and goals on the cells added and the released
cells moved. The table's exceptions are the removed cells alone, because
added cells and cells resized in place change nothing that it keeps. The
script writes their names into ``build/eco1/frozen_except.toml``, and ``make
eco1-except`` copies that into ``signoff/ghaghara_eco1_except.toml``, which
the configuration includes. The committed list comes from release 1.1's
database (run 21, 516 cells). The names of the frozen repair's buffers among
them can differ between builds, so a release run that builds the frozen
design again must give the same list, which sign-off's frozen check judges.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make eco1-rtl``
     - copies ``rtl/``, ``tb/`` and ``tests/cases/eco1/`` (as ``tests/cases/``) into ``build/eco1/`` with
       ``design.json``, applies ``eco/rtl.patch`` and ``eco/bench.patch`` (when it exists) with ``patch -p1``, and
       then points the copy's ``design.json`` at the copy's RTL and bench
   * - ``make eco1-bench``
     - ``signoff run signoff/ghaghara_eco1.toml --only lock,design,bench,coverage,mutants`` on the copy, the checks
       set by ``ECO1_CHECKS``
   * - ``make eco1-synth``
     - the frozen ``flow/synth.tcl`` on the copy's file list, into ``build/eco1/1_synth.v``
   * - ``make eco1-diff``
     - ``scripts/eco1_diff.py`` on ``build/flow/1_synth.v`` and ``build/eco1/1_synth.v`` against
       ``eco/registers.txt``
   * - ``make eco1-check-reset``
     - ``scripts/xcheck_reset.py --rtl build/eco1/rtl``, the four-state reset check of the copy
   * - ``make eco1-groute``
     - ``eco/eco1.tcl`` on the released ``build/flow/8_eco.odb`` and its SPEF, up to
       ``build/eco1/8_eco1_groute.odb``
   * - ``make eco1-equiv``
     - ``signoff run signoff/ghaghara_eco1.toml --only equiv`` on ``8_eco1_groute``, before the detailed route
   * - ``make eco1``
     - the whole script, into ``build/eco1/8_eco1.odb`` with its DEF, netlist and SPEF, then its GDS and the
       views in ``build/eco1/views/``
   * - ``make eco1-except``
     - copies the script's list of removed cells into ``signoff/ghaghara_eco1_except.toml``
   * - ``make eco1-signoff``
     - ``make eco1`` and then every check of ``signoff/ghaghara_eco1.toml``
   * - ``make eco1-checks``
     - the project's own checks on ``build/eco1/8_eco1.odb`` side by side (floorplan, bounding boxes, SLVT share,
       size, scan, clocks) and ``make eco1-check-reset``
   * - ``make eco1-views-commit``
     - copies the ECO's LEF and its SS and FF Liberty models into ``views/eco1/``, which the ECO's rebuilt check
       compares with the ones just built

The bench reads its cases from ``tests/cases/`` at the repository's root. The
reference model gives both revisions (``Engine(revision)`` in
``model/engine.py``), and ``model/gen_cases.py --revision eco1`` writes
``tests/cases/eco1/``. These cases equal the frozen ones apart from their
first line, because no existing run meets either changed ordering. A bench
patch that adds runs adds them to the copy's ``design.json`` and reads their
cases from the copy.

Worked case: arm around a frame start
-------------------------------------

Frames arrive in consecutive slots, and the frame of round R = ``SWAP_ROUND``
starts in S. ``ROUND`` reads R - 1 up to S - 1 and R from S, by prediction in
S and as the frame's own round from S + 1. The decode cycle of an arm that
takes effect in E is E - 2.

.. list-table::
   :header-rows: 1

   * - E
     - round judged, frozen
     - round judged, ECO
     - frozen
     - ECO
   * - S - 4 to S - 1
     - R - 1
     - R - 1
     - ``swap_pending`` high in S, tags R
     - the same
   * - S
     - R - 1
     - R - 1
     - ``swap_pending`` rises in S + 1, R untagged, ``due`` from S + 2, tags R + 1
     - ``arm`` meets ``start`` in S, tags R
   * - S + 1
     - R - 1
     - R - 1
     - ``swap_pending`` rises in S + 2, tags R + 1
     - late tag in S + 1 (``fft_tag`` in S + 2), tags R
   * - S + 2
     - R (predicted)
     - R (own, ``frame_q`` in S)
     - ``pslverr``
     - ``pslverr``
   * - S + 3, S + 4
     - R
     - R
     - ``pslverr``
     - ``pslverr``

With the round unknown (the frame of round R is the first after a core reset)
or predicted behind the frame's own round (a restart after idle, ``ROUND``
below R in S):

.. list-table::
   :header-rows: 1

   * - E
     - round judged, frozen
     - round judged, ECO
     - frozen
     - ECO
   * - S - 4 to S - 1
     - none, or below R
     - none, or below R
     - tags R
     - tags R
   * - S, S + 1
     - none, or below R
     - none, or below R
     - tags R + 1
     - tags R, as above
   * - S + 2
     - none, or below R (``ROUND`` in S)
     - R (own, ``frame_q`` in S)
     - accepted, ``due`` from S + 4, tags R + 1
     - ``pslverr``
   * - S + 3, S + 4
     - R
     - R
     - ``pslverr``
     - ``pslverr``

A restart after idle in which ``ROUND`` has predicted R from S - 1, while the
restarting frame has the own round R - 3 (R = 100, the lane runs 86 to 88,
stops, and resumes with 97 to 100 in consecutive slots):

.. list-table::
   :header-rows: 1

   * - E
     - round judged, frozen
     - round judged, ECO
     - frozen
     - ECO
   * - S - 2 or earlier
     - R - 1 or before
     - R - 1 or before
     - ``due`` from S, tags 97
     - the same
   * - S - 1
     - R - 1
     - R - 1
     - ``due`` from S + 1 by the prediction in S, tags 98
     - ``round_reached`` is 0 in S, tags 100
   * - S
     - R - 1
     - R - 1
     - tags 100
     - the same
   * - S + 1
     - R (predicted)
     - R (predicted)
     - ``pslverr``
     - ``pslverr``
   * - S + 2
     - R (predicted, ``ROUND`` in S)
     - R - 3 (own, ``frame_q`` in S)
     - ``pslverr``
     - tags 100

Worked case: core reset during a read
-------------------------------------

A register read that the core takes in cycle A, with a core reset in cycle c
(``rst_n`` falls in c, registers reset at the edge that ends c). p1 is the
first rising ``pclk`` edge at which the acknowledge's synchroniser takes it,
and p3 the edge two ``pclk`` periods later at which the bridge sets
``pready``. The reset flag crosses through its own synchroniser two to three
``pclk`` edges after the edge that ends c.

.. list-table::
   :header-rows: 1

   * - c
     - frozen, at the edge that ends c
     - frozen, APB side
     - ECO, at the edge that ends c
     - ECO, APB side
   * - A to A + 3
     - sequence to idle, nothing performed
     - reset flag, ``pslverr``, 0
     - the same
     - the same
   * - A + 4
     - sequence to idle, ``ack`` not raised, words to 0
     - reset flag, ``pslverr``, 0
     - ``ack`` not raised, words kept
     - reset flag, ``pslverr``, 0
   * - A + 5 to before p1
     - ``ack`` and words to 0 before any ``pclk`` edge took ``ack``
     - reset flag, ``pslverr``, 0
     - ``ack`` and words held
     - ``ack_seen`` no later than the flag, taken first, value whole
   * - p1 to before p3
     - words to 0 while ``ack`` crosses
     - ``ack_seen`` first, takes 0 without ``pslverr`` (a mix where the clear meets p3)
     - ``ack`` and words held
     - value whole
   * - p3 and later
     - response already taken
     - value whole
     - ``ack`` held until the core, out of reset, sees ``req`` low
     - value whole

For a refused write (an unmapped address) the frozen revision gives the same
rows with ``pslverr`` in place of the value, so between p1 and p3 the refusal
is lost. In the ECO every row from A + 5 on ends with ``pslverr`` for it.

Checks run
----------

These checks were run on the patch. The bench runs that the plan names for
the ECO (``arm_edge``, ``reset_edge``) are the two sweeps of the bench patch's
run ``eco1/edges`` (runs/eco1_bench.rst), which fails on the frozen RTL and
passes on the patched copy; in the ECO's sign-off of run 22 the bench check
passed 16 of 16 items with it. The checks of the routed database are recorded
in runs/22_eco1.rst.

.. list-table::
   :header-rows: 1

   * - check
     - frozen RTL
     - patched copy
   * - sign-off's bench, the frozen bench's eleven runs (``--only lock,design,bench``)
     - pass
     - pass (``make eco1-bench``)
   * - coverage and mutants with the frozen bench
     - not run here
     - pass: lines 99.9%, branches 99.5%, mutants 27 of 30 and 18 of 20
   * - four-state reset check (``scripts/xcheck_reset.py``)
     - pass
     - pass (``make eco1-check-reset``)
   * - register comparison (``make eco1-diff``)
     -
     - 72 registers, exactly the list
   * - bench run ``eco1/edges`` of the bench patch, 276 steps against the interface tables
     - fails 120 of 276 steps, exactly where the revisions differ
     - 276 steps as specified (runs/eco1_bench.rst)
   * - scratch sweep of an arm around a frame start, internals probed, against the reference model
     - 694 steps, all as the model
     - 694 steps, all as the model
   * - scratch sweep of a core reset in every core cycle of a register read, a refused write and a pilot read
     - ``prdata`` 0 without ``pslverr`` for a reset from A + 10 to A + 31, and a refused write answered without
       ``pslverr`` from A + 9 to A + 30
     - ``pslverr`` and 0 up to A + 4 and the read value from A + 5 (pilot read: up to A + 8, from A + 10), the
       refused write always with ``pslverr``

The arm sweep moved the frame start one core cycle at a time against a fixed
transfer, at five ``pclk`` phases, with frames in consecutive slots, with the
round unknown, on a restart with ``ROUND`` below the frame's round, and on
restarts in which ``ROUND`` reached ``SWAP_ROUND`` 0 to 3 cycles before the
start. It reached every E from S - 4 to S + 4 except S + 1 on the restart with
``ROUND`` below, S + 1 and S + 3 with the prediction reaching ``SWAP_ROUND``
in S, S + 4 two cycles before, and S + 3 and S + 4 three cycles before. The
one new mutant that survives the frozen bench, ``round_diff[15]`` inverted in
the late tag of ``in_stage``, changes only an arm in the cycle after a start,
which only ``arm_edge`` reaches.

Hazards
-------

- The held acknowledge must fall before the core takes a new request. The
  core reset lasts at least 66 cycles (58.7 ns). The APB side takes an
  acknowledge and withdraws its request within four ``pclk`` edges of its
  rise (about 40 ns), when the synchroniser misses the first, so the request
  is gone 18.7 ns before the core leaves reset. The frozen bridge already
  relies on the same margin for the reset flag.
- The acknowledge has no reset value in the first reset after power-up and is
  unknown until the first cycle after it. The APB side reads the reset flag
  first for a new access, so the unknown value does not reach ``prdata``,
  ``pready`` or ``pslverr``. The four-state reset check as it stands cannot
  show this, because its first access comes 400 core cycles after ``rst_n``
  rises, when the acknowledge is already 0. The bench patch adds to it a
  ``STATUS`` read with ``presetn`` released 80 core cycles into the power-up
  reset and ``rst_n`` still low, and one in the 64 stretch cycles. A bridge
  that reads the acknowledge first for a new access must fail them. In a
  scratch copy of the four-state bench with these two reads, the patched copy
  passed, and a copy whose bridge reads the acknowledge first failed with
  ``prdata`` unknown from 163 ns and every read left without ``pready``, while
  it still passed the committed bench.
- Like every core register, the acknowledge sees ``rst_n`` fall asynchronously.
  A fall in the setup time of the edge that ends A + 4 may or may not raise
  it, and either outcome is a whole answer.
- The arm and the judged round now cross between ``apb_regs`` and
  ``in_stage`` combinationally, both at the west edge. The paths are short but
  new, and setup at SS is checked after the repair rounds.
- A bench sees neither E nor S at the ports. The planned runs move the frame
  start, or the fall of ``rst_n``, one core cycle at a time against a fixed
  APB transfer, over more cycles than the window. Each step is compared from
  the ports with the outcome tables of the interface document: accepted or
  refused, and which frame switches, or the response and ``pslverr``. A check
  only that no arm applies one round late would pass a swap two rounds early.
  The arm runs include restarts in which ``ROUND`` reaches ``SWAP_ROUND`` 0, 1
  and 2 cycles before the start. The cycle reached in each step is reported
  from the bench's view of the engine's start and execute strobes, for
  coverage only.
