Ghaghara-FDP engine interface
=============================

This document gives what is seen at the ports and registers of ``ghaghara``,
fully enough to verify the engine from. The arithmetic that turns input frames
into output samples is in the engine specification, and the bit-exact
reference is the model in ``model/``.

Ports
-----

The outside driver of every input is ``BUFx4_ASAP7_75t_L`` and every output
drives 10 fF. Frame input and APB are on the west edge, sub-DAC outputs on the
east edge, and the north and south edges have no pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - west
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - west
     - ``clk``
     - beat valid
   * - ``in_sof``
     - in
     - 1
     - west
     - ``clk``
     - first beat of a frame
   * - ``in_frame``
     - in
     - 16
     - west
     - ``clk``
     - lane round of the frame, valid with ``in_sof``
   * - ``in_data``
     - in
     - 24
     - west
     - ``clk``
     - two signed 12-bit samples, earlier in bits 11:0
   * - ``in_ready``
     - out
     - 1
     - west
     - ``clk``
     - engine accepts beats
   * - ``out_even_valid``, ``out_odd_valid``
     - out
     - 1
     - east
     - ``clk``
     - output beat valid (both equal)
   * - ``out_even_data``, ``out_odd_data``
     - out
     - 16
     - east
     - ``clk``
     - two signed 8-bit samples, earlier in bits 7:0
   * - ``pclk``
     - in
     - 1
     - west
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - west
     - async
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - west
     - ``pclk``
     - byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - west
     - ``pclk``
     - APB control
   * - ``pwdata``
     - in
     - 32
     - west
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - west
     - ``pclk``
     - read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - west
     - ``pclk``
     - transfer end and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - west
     -
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in``
     - in
     - 8
     - west
     - ``clk``
     - core scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - ``clk``
     - core scan chain outputs
   * - ``scan_apb_in``, ``scan_apb_out``
     - in, out
     - 1
     - west
     - ``pclk``
     - ``pclk`` scan chain

Frame input
-----------

A beat is accepted in a cycle in which ``in_valid`` and ``in_ready`` are both
high. ``in_ready`` is high while the engine is enabled, out of reset and not
initialising its banks. It is registered, so it changes one cycle after the
condition that moves it. ``in_sof`` and ``in_frame`` are seen only on an
accepted beat. Without one, ``in_sof`` starts no frame and is not counted in
``ERR_ALIGN``.

A frame is 64 accepted beats on consecutive cycles, the first with ``in_sof``
high. When no frame is in the engine, an accepted beat with ``in_sof`` starts a
frame and the slot timer. While the timer runs, frames must start every 64
cycles, on a slot boundary. The outcome of each case:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``in_sof`` on a slot boundary
     - a frame starts and is output after the fixed latency
   * - no beat with ``in_sof`` on a slot boundary
     - the slot is empty and gives no output, beats in it are ignored
   * - a beat missing from a frame (``in_valid`` or ``in_ready`` low)
     - its two samples are taken as zero, the frame is output, ``ERR_BROKEN`` counts the frame once
   * - ``in_sof`` off a slot boundary while the timer runs
     - the beat is taken as data of the frame in progress (or ignored in an empty slot), ``ERR_ALIGN`` counts it
   * - engine disabled during a frame
     - ``in_ready`` falls, the rest of the frame is taken as zeros and counted broken, frames already inside are output
   * - no frame left in the engine, from the cycle after the last frame's last output beat
     - the slot timer stops, and the next ``in_sof`` restarts it at any cycle

Output
------

Each frame gives 24 beats on consecutive cycles, with ``out_even_valid`` and
``out_odd_valid`` high. The first beat leaves 257 cycles after the frame's
first beat was on the input ports, the same for every frame (the engine
specification, section Latency), and consecutive frames leave 64 cycles apart.
Outside the beats the valids are low and the data is zero.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low, any length
     - the core domain resets: frames in flight are lost, registers return to their reset values, select bits name bank A, marks clear, a pending swap is dropped, the round is unknown. After the first rising edge of ``clk`` at which ``rst_n`` is low, ``in_ready`` and the valids are low and the output data is zero
   * - ``rst_n`` released
     - with ``rst_n`` rising during cycle r, the core is in reset through r + 65 and writes rows 0 to 63 of both banks in r + 67 to r + 130. ``STATUS.init`` reads 1 through r + 131, and a transfer whose check cycle is r + 131 or earlier is refused by it. ``in_ready`` can be high from r + 132, but ``CTRL.enable`` is 0, so it stays low until software sets it
   * - ``rst_n`` low during a solve or with a swap pending
     - the solve stops and its partial rows are overwritten by initialisation, the marks clear, the swap is dropped and ``SWAP_ROUND`` returns to 0; the pilot memory keeps its contents
   * - APB transfer to the core while the core is in reset (including the 64 stretch cycles)
     - ends with ``pslverr``, takes no effect, ``prdata`` is 0
   * - APB transfer in progress when ``rst_n`` falls
     - a transfer that the core had not yet acknowledged ends with ``pslverr`` and ``prdata`` at 0. A register write that the core had already performed is undone by the reset, and so is a bank write to rows 0 to 63, which initialisation overwrites. A bank write to rows 64 to 127 stays. A bank or pilot memory write that meets the reset's edge may or may not take place, but never changes part of a word or another row. A transfer that the core had acknowledged returns its response whole from the core's response register (section Core reset while a transfer crosses)
   * - first transfer after the core leaves reset
     - ``pslverr`` until the APB side sees the reset flag clear, two to three ``pclk`` cycles after the core leaves reset. Where an acknowledge was held through the reset, the transfer then waits with ``pready`` low for at most one more ``pclk`` cycle
   * - ``presetn`` low
     - the APB side of the bridge resets, ``pready`` and ``pslverr`` are low, core registers, frames and the solver are not affected
   * - APB transfer in progress when ``presetn`` falls
     - abandoned without an answer; it takes effect in the core if the core had already seen the request, and not otherwise. A transfer that the requester still presents after ``presetn`` rises is started again, so a write can then take effect twice
   * - first transfer after ``presetn`` rises
     - held with ``pready`` low, taken up four to five ``pclk`` cycles after ``presetn`` rises, and later while the core still holds the acknowledge of a transfer that the reset cut short, then performed normally. While the core is in reset, the transfer then ends with ``pslverr``
   * - first beat after the core is ready
     - ``in_ready`` rises the cycle after ``CTRL.enable`` is seen with the core initialised, and a beat with ``in_sof`` in that cycle starts a frame; ``ROUND.round_known`` is 0 until that frame starts

APB
---

Every transfer is 32 bits wide, with ``paddr`` a byte address whose two low bits
are ignored. Transfers to the core take several ``pclk`` cycles, with
``pready`` low until the core answers. ``pslverr`` is set on an unmapped
address (0x03C to 0x3FC) and on every refusal below, and only in the cycle
in which ``pready`` ends the transfer. A refused transfer has no
effect, and a refused read returns 0. A write to a read-only register has no
effect and no error. A write to ``SOLVE`` or ``SWAP_ARM`` with bit 0 clear does
nothing, and the refusals apply only with bit 0 set. If a write to an error
counter meets a counted error in the same cycle, the write wins.
``SOLVER_CYCLES`` saturates at 0xFFFF.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``
   * - 0x004
     - ``STATUS``
     - RO
     - 0x1
     - [0] ``init``, [1] ``solver_busy``, [2] ``swap_pending``, [3] ``engine_busy``, [4] ``round_known``, [5] ``solver_done``
   * - 0x008
     - ``SOLVE``
     - WO
     -
     - write [0] = 1 starts the solver; reads 0
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - 0x1000
     - [15:0] least ``|det|^2`` of a well-conditioned pair, unsigned, 14 fraction bits
   * - 0x010
     - ``SWAP_ROUND``
     - RW
     - 0
     - [15:0] round at which the next swap applies
   * - 0x014
     - ``SWAP_ARM``
     - WO
     -
     - write [0] = 1 arms the swap; reads 0
   * - 0x018
     - ``ROUND``
     - RO
     - 0
     - [15:0] current round, 0 while ``round_known`` is 0, [16] ``round_known``
   * - 0x01C
     - ``FRAMES``
     - RO
     - 0
     - [31:0] frames started, wrapping
   * - 0x020
     - ``SELECT0``
     - RO
     - 0
     - select bits of pairs 31:0 (1 names bank B)
   * - 0x024
     - ``SELECT1``
     - RO
     - 0
     - [0] select bit of pair 32
   * - 0x028
     - ``MARKS0``
     - RO
     - 0
     - marks of pairs 31:0
   * - 0x02C
     - ``MARKS1``
     - RO
     - 0
     - [0] mark of pair 32
   * - 0x030
     - ``ERR_ALIGN``
     - RW
     - 0
     - [15:0] misaligned ``in_sof`` count, saturating; any write clears it
   * - 0x034
     - ``ERR_BROKEN``
     - RW
     - 0
     - [15:0] broken frame count, saturating; any write clears it
   * - 0x038
     - ``SOLVER_CYCLES``
     - RO
     - 0
     - [15:0] counts ``clk`` cycles up from the accepted trigger, and holds from the end of the solve until the next trigger
   * - 0x400 to 0x7FC
     - ``PILOT``
     - RW
     -
     - pilot memory window, word ``w`` low half at 0x400 + 8w, high half at 0x404 + 8w
   * - 0x800 to 0xBFC
     - ``BANK_A``
     - RW
     -
     - coefficient bank A, row ``r`` low half at 0x800 + 8r, high half at 0x804 + 8r
   * - 0xC00 to 0xFFC
     - ``BANK_B``
     - RW
     -
     - coefficient bank B, as bank A at 0xC00

Bits outside the fields read 0, and writes to them have no effect.
``STATUS.engine_busy`` is set while any frame is in the engine. A ``STATUS``
read returns the flag of its execute cycle (section Transfer cycles). For a
frame whose first beat is on the ports in cycle c, the flag is set from c + 2
to c + 280, the cycle of its last output beat. ``STATUS.solver_done`` is set
when a solve ends and cleared by the next accepted trigger. ``STATUS.init`` is
set from core reset to the end of bank initialisation.

Memory windows
~~~~~~~~~~~~~~

The memories are 64 bits wide and have no write mask. A write to a low half
only loads a 32-bit staging register, shared by all three windows. A write to a
high half writes the whole word, with the high half from ``pwdata`` and the low
half from the staging register. Software writes the low half and then the high
half of each word. A write of a high half alone writes the staging register's
current value as the low half, which is 0 after a core reset. Only an accepted
low-half write loads the staging register, so a refused one leaves it as it
was, and a low half written to one window is taken by the next high-half write
to any window. A read of either half reads the word from the memory and
returns that half, and leaves the staging register as it was.

Row ``r`` of a bank belongs to pair ``min(r, 64 - r)`` for ``r`` below 64.
Rows 64 to 127 belong to no pair. The precoder never reads them,
initialisation does not write them, and a write to them sets no mark.

Where requests meet
~~~~~~~~~~~~~~~~~~~

The core performs one APB transfer at a time and judges its refusals from the
state in the cycle in which it checks the transfer. No other transfer can
change that state before the transfer takes effect, so APB requests never meet
each other. The tables below give the outcome wherever an APB request meets
the datapath, the solver, a swap or initialisation.

.. list-table::
   :header-rows: 1

   * - request
     - condition
     - outcome
   * - ``SOLVE`` trigger
     - ``init``, ``solver_busy`` or ``swap_pending``
     - ``pslverr``, no solve
   * - ``SOLVE`` trigger
     - otherwise, frames running or not
     - marks clear, the solver runs, ``solver_busy`` is set
   * - ``THRESHOLD`` write
     - ``solver_busy``
     - accepted; the running solve keeps the value it took at its trigger
   * - ``SWAP_ARM``
     - ``init``, ``solver_busy`` or ``swap_pending``
     - ``pslverr``
   * - ``SWAP_ARM``
     - ``round_known`` and ``(ROUND - SWAP_ROUND) mod 2^16 < 2^15`` in the transfer's decode cycle, with the own round of a frame that starts in that cycle in place of ``ROUND``
     - ``pslverr``, the round has passed
   * - ``SWAP_ARM``
     - otherwise
     - ``swap_pending`` is set with the current marks
   * - ``SWAP_ROUND`` write
     - ``swap_pending``
     - ``pslverr``
   * - ``CTRL`` write
     - any state, ``init`` included
     - accepted
   * - ``PILOT`` read or write, either half
     - ``solver_busy``
     - ``pslverr``
   * - ``PILOT`` read or write
     - ``init``, frames running or a swap pending
     - performed
   * - ``BANK_A`` or ``BANK_B`` read
     - ``enable``, ``engine_busy`` or ``init``
     - ``pslverr``, since the precoder uses the read ports in every cycle of a frame
   * - ``BANK_A`` or ``BANK_B`` read
     - otherwise, a swap pending included
     - the row as it is; a pending swap cannot apply meanwhile, since no frame runs
   * - ``BANK_A`` or ``BANK_B`` write, either half
     - ``init``, ``solver_busy`` or ``swap_pending``
     - ``pslverr``
   * - ``BANK_A`` or ``BANK_B`` write, either half
     - row below 64 whose pair's select bit names this bank
     - ``pslverr``, the row is active
   * - ``BANK_A`` or ``BANK_B`` high-half write
     - otherwise, frames running or not
     - the row is written; once every row of its pair has been written since the last solve or swap, the pair's mark is set
   * - ``BANK_A`` or ``BANK_B`` high-half write
     - shadow row of a pair that the last solve marked
     - the solver's row is overwritten and the mark stays set
   * - register read of ``STATUS``, ``ROUND``, ``FRAMES``, ``SELECT``, ``MARKS`` or a counter
     - the value changes in the cycle in which the core reads it
     - the value before the change
   * - any transfer
     - core in reset
     - ``pslverr`` (see Resets)
   * - swap application
     - tagged frame's first row at the precoder
     - select bits of marked pairs flip, marks clear, ``swap_pending`` clears

A swap is tagged to the first frame whose own round is at or after
``SWAP_ROUND``, compared modulo 2\ :sup:`16` as above. While no frame arrives,
``ROUND`` advances by one every 64 cycles, also while the engine is disabled,
and an arm is judged against it. This advanced round tags no frame, except
when, with the swap pending, it has reached ``SWAP_ROUND`` and run 2\ :sup:`15`
rounds or more past it since the last frame started, counting the next frame's
start cycle, in which ``ROUND`` still shows the prediction. The next frame's
own round can then no longer be judged, and the swap applies to that frame.
Before the first frame after a core reset the round is unknown, an arm is not
checked against it, and the swap applies to the first frame whose round is at
or after ``SWAP_ROUND``. Software arms while ``ROUND`` is at least two rounds
before ``SWAP_ROUND``, counting the rounds that pass during its own transfers
(one every 64 core cycles, about six ``pclk`` cycles). An arm closer to
``SWAP_ROUND`` meets the cases of section Arm at the swap frame's start.

Inside the core, requests meet on these resources:

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - bank read ports
     - precoder rows and window reads
     - never together, because window reads are refused while frames can run
   * - bank rows
     - precoder reads, solver and window writes
     - never on one row, because the precoder reads only active rows and the solver and the window write only shadow rows or rows 64 to 127
   * - bank write ports
     - initialisation, solver, window writes
     - one at a time by the refusals; if two met, initialisation would win over the solver and the solver over a window write
   * - pilot memory
     - solver reads, window reads and writes
     - never together, because the window is refused while the solver runs
   * - select bits
     - swap application and a solver or window write
     - never together, because both writes are refused while a swap is pending, and the solver takes each row's bank when it writes it
   * - ``pair_rf`` entries
     - write ports W0 and W1
     - never on one entry under the slot schedule; if they met, W0 would win

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - frame interval
     - 64 cycles
   * - new samples per cycle
     - 1.5
   * - latency, first beat in to first beat out
     - 257 cycles in every frame, against the specification's limit of 360
   * - solver, trigger to done
     - at most 1,200 cycles

Transfer timing
---------------

Cycles in this section are ``clk`` cycles.

Transfer cycles
~~~~~~~~~~~~~~~

The core takes a request in cycle A and runs a register transfer in fixed
steps. A window transfer that reads or writes a memory has its acknowledge
high from A + 8, and a pilot read from A + 9. A refused window transfer, and a
low-half write, which only loads the staging register, take the register
steps.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - A
     - the core takes the request
   * - A + 1
     - decode; the round against which an arm is judged is read
   * - A + 2
     - check; the refusal is decided
   * - A + 3
     - execute (cycle E): a register is read or written, an arm takes effect
   * - A + 4
     - done
   * - A + 5
     - the acknowledge is high, until the core sees the request withdrawn

The acknowledge crosses to ``pclk`` through a two-flop synchroniser. The first
rising ``pclk`` edge at which its first stage takes the acknowledge (p1) comes
at most one ``pclk`` period after A + 5. The APB side takes the response and
sets ``pready`` at p3, two ``pclk`` periods after p1, which is about A + 28 to
A + 39 at the specified clocks.

Arm at the swap frame's start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame's start cycle S is the cycle after its first beat is on the ports. In
S the input stage starts the frame, takes its own round (``in_frame`` of the
first beat) and decides its tag, and ``ROUND`` shows the own round from
S + 1. While frames arrive in consecutive slots, ``ROUND`` already predicts
the next frame's round in its start cycle.

An arm that takes effect in cycle E is judged
from the round in cycle E - 2. That round is the own round of a frame that
starts in E - 2, and otherwise ``ROUND`` while ``round_known`` is set. The arm
is refused with ``pslverr`` when that round is at or after ``SWAP_ROUND``
(modulo 2\ :sup:`16` as above), and is not judged when there is none.

An accepted arm tags the first frame that starts in cycle E - 1 or later with
its own round at or after ``SWAP_ROUND``. The only exception is a ``ROUND``
that, after the arm, has reached ``SWAP_ROUND`` and run 2\ :sup:`15` rounds or
more past it since the last frame started (section Where requests meet).

With frames in consecutive slots, and before the first frame after a core
reset, the prediction cannot pass ``SWAP_ROUND`` ahead of a frame whose own
round is before it. An accepted arm then applies to the first frame whose own
round is at or after ``SWAP_ROUND``. An arm that takes effect in that frame's
start cycle or the next tags that frame, and an arm is refused only when such
a frame has already started untagged. The same holds on a restart after idle
while ``ROUND`` stays before ``SWAP_ROUND``. A disable and enable without a
core reset keeps the round known, so the first frame after it is a restart
after idle.

The outcome of an arm that takes effect in cycle E, with S the start cycle of
the first frame whose own round is at or after ``SWAP_ROUND``:

.. list-table::
   :header-rows: 1

   * - round in the swap frame's start cycle
     - E
     - outcome
   * - known, ``ROUND`` predicts the frame's own round (frames in consecutive slots)
     - S + 1 or earlier
     - tags the frame
   * -
     - S + 2 or later
     - ``pslverr``
   * - unknown (first frame after a core reset), or ``ROUND`` predicting a round before the frame's own (restart after idle)
     - S + 1 or earlier
     - tags the frame
   * -
     - S + 2 or later
     - ``pslverr``

The prediction passes ``SWAP_ROUND`` ahead of an older frame when the lane
resumes after idle with a round before ``SWAP_ROUND`` while ``ROUND`` has
already reached it. An arm is then refused when ``ROUND`` in E - 2 is at or
after ``SWAP_ROUND``, and otherwise it tags the first frame whose own round is
at or after ``SWAP_ROUND``. The frames of the stalled lane thus switch on
``SWAP_ROUND`` at every engine, whatever the length of the stall. In the
restarting frame's start cycle S its own round is judged, so an arm in S + 2 is
accepted.

For example, with ``SWAP_ROUND`` at 100 the lane runs rounds 86 to 88, stops,
and resumes with round 97 in S, while ``ROUND`` has predicted 100 from S - 1.
An arm that takes effect in S or earlier tags frame 100, one in S + 1 is
refused and one in S + 2 or later tags frame 100.

Software arms every engine of a lane at least two rounds ahead of
``SWAP_ROUND`` and then meets none of these cases. A refused arm names the
engine that will not switch with the lane, and that engine is then armed for a
later round.

Core reset while a transfer crosses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset in cycle c means that ``rst_n`` falls during cycle c, so the
core's registers take their reset values at the edge that ends c. A fall
within the setup and hold time of that edge may act at it or at the next.

The response words (read data and error) change only in the execute cycle and
when a window's memory answers, and never at a core reset. The acknowledge stays high through a core reset until the core,
out of reset, sees the request withdrawn, and the APB side takes an
acknowledge ahead of the reset flag. A transfer that the core acknowledged
before its reset therefore returns its response whole, and one that the core
had not acknowledged ends with ``pslverr`` and ``prdata`` at 0. No transfer
returns part of a word. A register write acknowledged before the reset ends
without ``pslverr`` and is then undone by the reset, like any earlier write.

The outcome of a register transfer with a core reset in cycle c:

.. list-table::
   :header-rows: 1

   * - c
     - transfer
     - outcome
   * - before A
     - request not taken
     - ``pslverr``, ``prdata`` 0, no effect
   * - A to A + 3
     - taken, not performed (a reset in A + 3 stops the execute step)
     - ``pslverr``, ``prdata`` 0, no effect
   * - A + 4
     - performed, not acknowledged
     - ``pslverr``, ``prdata`` 0, a register write is undone
   * - A + 5 to the cycle before p1
     - acknowledged, acknowledge not yet taken at ``pclk``
     - response whole
   * - the cycle of p1 to the cycle before p3
     - acknowledge crossing
     - response whole
   * - the cycle of p3 or later
     - response taken
     - response whole

For a window transfer the same rows hold with A + 5 replaced by the first
cycle of its acknowledge.
