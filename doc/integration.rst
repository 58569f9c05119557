Ghaghara-FDP engine integration notes
=====================================

The engine ``ghaghara`` is delivered as one hard block on ASAP7, a strip five
times as long as it is tall. Engines stack at a fixed pitch in the lane's
column, with sibling engines abutting both long edges. Frame input, APB and the
test inputs enter on the west edge, and the sub-DAC outputs and the core scan
outputs leave on the east edge. The north and south edges carry no pins. The
block contains four SRAM macros and is signed off flat as the level
``ghaghara``.

Release 1.4 is commit 9301fe3 and hands off ``8_eco``, the final database
of run 27, and the views written from it. ``8_eco`` is the routed and filled
database of the finishing stage (``7_final``), repaired by the scripted ECO of
``flow/eco.tcl``, which also places ``pair_rf``'s R0 operand registers and
their leaf clock cells at the file's edge, routed again, filled, and given
threshold-voltage swaps on its extracted wires by ``flow/eco_swap.tcl``, which
change no wire. Run 27 built it from a fresh clone of df1d697 with an empty
build folder; 9301fe3 changes only the bench's cases and a fault of the
sign-off configuration, no stage input. It is a full run of the current RTL in
the frozen outline, with the die, core, rows, grid and floorplan scripts of the
earlier releases, and its final database is byte for byte that of run 26, the
first layout of this RTL. Release 1.4 is signed off (section What was
checked).

Release 1.4 supersedes releases 1.3, 1.2 and 1.1. Release 1.1 (dd2b09e, run
21) was kept only as the database on which release 1.2's functional ECO was
built, and not for integration. It gives a wrong result without an error in
two orderings: a swap applied one round late at one engine of the lane, and a
read that returns 0 without ``pslverr``. Release 1.2 (0301af0, run 23)
corrected both in level ``ghaghara_eco1`` and its database ``8_eco1``. Release
1.3 (0791c0b, run 25) corrected three more faults and release 1.4 two, listed
in section Release 1.4 against earlier releases. The first ECO's scripts stay
in ``eco/`` and run at commit 64546b1, outside the build.

Every figure below that comes from a run is run 27's, unless it names
another run. The outline, the rows and the grid are those of the earlier
releases.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 361.26 x 73.98 um, origin at the south-west corner
   * - core
     - 359.10 x 71.82 um, 1.08 um inside the die on every side, 266 rows of 0.27 um
   * - abutment
     - sibling engines on the north and south edges, no pins there
   * - routing layers
     - M1 to M7 for signals and clocks, M8 and M9 for power only

The outline is fixed at RTL freeze and derived in the specification, section
Floorplan. The abstract of run 27 (``ghaghara.lef``) obstructs every layer
from M1 to M9 over the full width between y = 1.021 um and y = 73.031 um, so
the parent can route over the block on no layer and reaches it only at its
pins.

Signal pins
-----------

The flow places the signal pins on M4 and M6 after global placement, next to
the logic that uses them, with at least 0.192 um between pins on one layer.
West pins may use the whole edge. East pins lie between 2 um above the core's
bottom edge and 2 um below the output memory, which fills the north-east
corner (y = 3.08 um to 42.88 um). The positions below are the pin centres in
run 27's final database. Every pin lies where it lay in releases 1.1 to 1.3,
but the pins can move with any placement, so the parent takes each pin from
the delivered LEF. Every input is taken as driven by
``BUFx4_ASAP7_75t_L`` and every output as loaded by 10 fF, and the budgets
count from the mean clock arrival at the block's registers (see Clocks).
Minimum delays are 0 in every row.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - edge
     - layer
     - y (um)
     - budget, ``func`` mode
   * - ``clk``
     - in
     - west
     - M4
     - 70.956
     - clock, 888.889 ps
   * - ``rst_n``
     - in
     - west
     - M6
     - 51.024
     - at most 888.9 ps to its synchroniser
   * - ``in_valid``, ``in_sof``
     - in
     - west
     - M6
     - 42.960 (valid), 42.768 (sof)
     - 445 ps input delay against ``clk``
   * - ``in_frame[15:0]``
     - in
     - west
     - M6
     - 35.088 to 42.384
     - 445 ps input delay against ``clk``
   * - ``in_data[23:0]``
     - in
     - west
     - M6
     - 35.856 to 57.936
     - 445 ps input delay against ``clk``
   * - ``in_ready``
     - out
     - west
     - M6
     - 42.576
     - 445 ps output delay against ``clk``
   * - ``pclk``
     - in
     - west
     - M6
     - 44.496
     - clock, 10 ns
   * - ``presetn``
     - in
     - west
     - M6
     - 44.880
     - at most 888.9 ps to its synchroniser
   * - ``paddr[11:2]``, ``psel``, ``penable``, ``pwrite``
     - in
     - west
     - M6
     - 34.512 to 50.832
     - 5 ns input delay against ``pclk``
   * - ``paddr[1:0]``
     - in
     - west
     - M4
     - 71.724 (bit 1), 71.916 (bit 0)
     - not read
   * - ``pwdata[31:0]``
     - in
     - west
     - M6
     - 33.552 to 50.640
     - 5 ns input delay against ``pclk``
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - west
     - M6
     - 34.320 to 57.744
     - 5 ns output delay against ``pclk``
   * - ``scan_en``, ``test_mode``
     - in
     - west
     - M6
     - 51.408, 51.600
     - 445 ps input delay against ``clk``, held at 0 by case analysis
   * - ``scan_in[7:0]``
     - in
     - west
     - M4
     - 69.804 to 71.340
     - 445 ps input delay against ``clk``
   * - ``scan_apb_in``
     - in
     - west
     - M4
     - 71.532
     - 445 ps input delay against ``pclk``
   * - ``scan_apb_out``
     - out
     - west
     - M6
     - 51.216
     - 355 ps output delay against ``pclk``
   * - ``out_even_valid``, ``out_odd_valid``
     - out
     - east
     - M4
     - 41.580 (even), 41.772 (odd)
     - 355 ps output delay against ``clk``
   * - ``out_even_data[15:0]``
     - out
     - east
     - M6
     - 34.320 to 42.768
     - 355 ps output delay against ``clk``
   * - ``out_odd_data[15:0]``
     - out
     - east
     - M6
     - 34.512 to 39.504
     - 355 ps output delay against ``clk``
   * - ``scan_out[7:0]``
     - out
     - east
     - M4 (bits 0 to 4), M6 (bits 5 to 7)
     - 41.616 to 42.732
     - 355 ps output delay against ``clk``

The groups interleave along each edge, since the pin placer orders single
pins by the logic behind them. The west edge holds 140 pins (128 on M6, 12 on
M4) and the east edge 42 (35 on M6, 7 on M4). West pins have their inner edge
at x = 0.069 um (M6) or 0.084 um (M4), east pins at 361.191 um (M6) or
361.176 um (M4). In the ``shift`` mode every signal port has 5 ns each way
against its clock. ``scan_en`` and ``test_mode`` must be held at 0 in
functional use and at 1 for scan shift.

Supply pins and the grid above
------------------------------

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. Each net has
17 straps, 1.6 um wide and 21.6 um apart, which run north to south from
y = 1.071 um to y = 72.909 um, that is over the core and 1.07 um short of
the die edge at each end. The ``VDD`` straps are centred at x = 9.48 um and
every 21.6 um up to 355.08 um, and the ``VSS`` straps at x = 7.08 um and every
21.6 um up to 352.68 um.

The grid below the pins is built by the power-grid stage as follows. Each
strap layer carries one ``VSS`` and one ``VDD`` strap per pitch, and the
offset is that of the first pair from the core's lower left corner.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - shape
     - width (um)
     - pitch (um)
     - offset (um)
   * - M1, M2
     - horizontal
     - rails along the rows
     - 0.018
     - 0.54
     - 0
   * - M5
     - vertical
     - strap pairs, 0.072 um apart
     - 0.12
     - 2.7
     - 0.3
   * - M6
     - horizontal
     - strap pairs
     - 0.288
     - 5.4
     - 0.513
   * - M7
     - vertical
     - strap pairs
     - 0.544
     - 10.8
     - 2.0
   * - M8
     - horizontal
     - strap pairs
     - 1.6
     - 10.8
     - 2.0
   * - M9
     - vertical
     - strap pairs, supply pins
     - 1.6
     - 21.6
     - 6.0

M9 is the top routing layer of the kit, so the parent reaches the block on M9
itself. Because every engine of the column has the same straps at the same x,
the parent should continue each strap of the column across the 2.142 um gap
between stacked engines and tie the continued straps to its own grid beyond
the ends of the column. Note that the abstract's obstruction reaches
0.05 um past the south ends of the straps and 0.122 um past their north ends
in run 27, where the layout itself holds no M9. A continued strap
therefore overlaps the abstract's obstruction there, and the parent's checks
must either use the layout or accept that overlap. The memories' supply pins
on M4 are joined by the block's M5 straps through a macro grid and need
nothing from the parent. Their pin edges are placed clear of the M5 pairs,
which is why bank A lies at x = 161.892 um (see Memories).

Static IR drop
--------------

The specification allows a static drop of 3% of the supply on each rail, and
that limit covers the whole path from the parent's supply to every cell. The
drops of the levels add, so the parent may use only what the block leaves of
the 3%. Sign-off measures the block's own drop at the typical corner (0.7 V)
and the workload's power (43.7 mW in run 27), fed over the 17 M9 supply pins
of each net as ideal supplies, with each SRAM taken as 1.5 mW.

.. list-table::
   :header-rows: 1

   * - rail
     - block's own static drop (sign-off, run 27)
     - worst point
     - share left to the levels above
   * - ``VDD``
     - 2.94% (20.6 mV)
     - ``u_out_mem.u_macro``, at (355.99, 58.8) um
     - 0.06% (0.4 mV)
   * - ``VSS``
     - 1.70% (11.9 mV)
     - ``u_out_mem.u_macro``, at (355.99, 58.8) um
     - 1.30% (9.1 mV)

The block's own ``VDD`` drop uses almost all of the 3%, so the parent's grid
and package may add only 0.4 mV between the supply and the block's M9 pins on
``VDD``. The worst point lies at the output memory in the north-east corner,
where the memory's halo cuts the M5 and M6 straps. These figures rest on the
memories' assumed 1.5 mW and are estimates.

Clocks
------

``clk`` (1.125 GHz) and ``pclk`` (100 MHz) are asynchronous to each other,
and each enters at one port and drives its own tree. ``pclk`` may stop between
transfers. Every register hangs exactly one leaf cell below a single
balanced trunk, and each memory takes a ``BUFx12f`` of its own in front of its
clock pins, so the parent sees one insertion delay for each clock at its port.
In run 27 the ``clk`` tree has 1,198 leaf cells (1,165 clock-gate copies, 29
buffers for ungated groups and the 4 memory buffers) under 184 trunk buffers,
with 140 dummy loads that the tree builder adds on the trunk, and the ``pclk``
tree has 7 leaf cells under 3 trunk buffers. The block has 1,613 hold buffers
(1,409 added after the tree, 60 at global route and 144 in the ECO). These
counts come from a walk of each clock net from its port down to the leaf cells
in ``8_eco``, and from the repair logs of the stages ``5_cts``, ``6_groute``
and ``8_eco``. The timing models' arcs start at the ``clk`` and ``pclk`` ports and
include the insertion delay.

The port budgets above count from the mean clock arrival at the block's
registers, not from the clock port. The parent therefore balances the block's
``clk`` pin as a clock sink whose own insertion delay is that mean arrival
(and likewise for ``pclk``), so that the distributor's and the serializer's
registers are clocked at the same time as the block's mean register. The
mean arrival moves by 110 ps between SS and FF, so that balance holds exactly
at one corner only, and the difference at the other corner comes out of the
parent's share of the period.

The mean arrival at each clock's registers on the extracted parasitics of run
26 is given below. It comes from the project's clock check
(``scripts/check_clocks.py``) on ``8_eco``, which reads back the SPEF that it
extracts, so that its means equal those of sign-off's port checks. Each
arrival lies midway between the early and the late arrival with 5% OCV.

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 321.2
     - 250.6
     - 211.8
   * - ``pclk``
     - 84.2
     - 62.1
     - 49.8

Sign-off's clocks check gives the same means, a clock skew figure of 52.1 ps,
and the worst port register and clock pin named below, and it passed every
item in run 27.

The spread of the arrivals, from the same check on run 27's ``8_eco``:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - count
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk``
     - registers
     - 10,834
     - 290.6 / 321.2 / 342.7
     - 190.5 / 211.8 / 231.7
   * - ``clk``
     - memories
     - 4
     - 327.2 / 332.0 / 338.8
     - 215.1 / 218.1 / 220.9
   * - ``clk``
     - port registers
     - 88
     - 303.2 / 322.0 / 336.7
     - 198.1 / 213.9 / 229.0
   * - ``pclk``
     - registers
     - 86
     - 76.4 / 84.2 / 88.2
     - 44.8 / 49.8 / 52.2
   * - ``pclk``
     - port registers
     - 78
     - 76.4 / 84.5 / 88.2
     - 44.8 / 49.9 / 52.2

The worst ``clk`` port register lies 18.0 ps before the mean at SS
(``u_in_stage.data_q[23]``), and 15.7 ps at TT and 17.2 ps at FF after it
(``u_ifft.u_stage_5.delay_im[189]``), against 44.4 ps (5% of the ``clk``
period). The check's worst clock pin sees 43.4 ps of slew at TT
(``u_solver.u_solver_rf.entry[565]``), against 60 ps.

Resets
------

Each domain has its own active-low reset, which asserts asynchronously and is
released through a two-flop synchroniser of its own domain. ASAP7 scan flops
have no asynchronous clear, so every other register is cleared at a clock
edge. A reset therefore takes effect only while its clock runs, and each
clock must keep running while its reset is low.

.. list-table::
   :header-rows: 1

   * - event
     - ``rst_n`` (core domain)
     - ``presetn`` (APB side of the bridge)
   * - while low
     - ``in_ready``, ``out_even_valid`` and ``out_odd_valid`` are 0 and the
       output data is 0 from the first ``clk`` edge. Frames in flight are
       lost, the solver stops and a pending swap is dropped.
     - ``pready``, ``pslverr`` and ``prdata`` are 0 from the first ``pclk``
       edge, and a transfer on the bus gets no answer. The core, its
       frames, the solver and the registers carry on.
   * - APB meanwhile
     - A transfer that the core has not acknowledged ends with ``pslverr``
       and ``prdata`` at 0 once the APB side sees the core's reset flag, two
       to three ``pclk`` cycles after the first ``clk`` edge in reset. One
       that the core has acknowledged returns its response whole.
     - not applicable
   * - after release
     - The core stays in reset for 2 + 64 ``clk`` cycles and, one cycle
       later, writes rows 0 to 63 of both coefficient banks for 64 cycles
       with ``STATUS.init`` set. ``CTRL.enable`` is 0, so ``in_ready`` stays
       low until software sets it.
     - The bridge waits 2 ``pclk`` cycles for its synchroniser, 2 more for
       its settle stage, and until the core has withdrawn any acknowledge of
       a transfer that the reset cut short.
   * - first cycle after
     - ``in_ready`` rises one cycle after ``CTRL.enable`` is seen with the
       banks written, and a beat with ``in_sof`` in that cycle starts a
       frame. Register transfers end with ``pslverr`` until the APB side sees
       the reset flag clear, two to three ``pclk`` cycles after the core
       leaves reset. A transfer whose acknowledge was held through the reset
       then waits with ``pready`` low for at most one more ``pclk`` cycle.
     - A transfer on the bus is held with ``pready`` low until the bridge is
       ready and is then performed normally.

The interface specification, section Resets, gives the cycles of
initialisation and the outcome of a reset that meets a transfer in progress.

Scan
----

Every register is scanned except the flops of the two reset synchronisers and
the first stage of each clock-domain synchroniser, 7 flops in all. The scan
flop ``SDFHx1_ASAP7_75t_L`` has only an inverted output, so every flop inverts
the shifted bit, and a chain with an odd number of flops returns the pattern
inverted. No chain mixes the two clocks. For scan shift both clocks run at
100 MHz and ``scan_en`` and ``test_mode`` are 1, and ``test_mode`` opens every
clock gate through its test pin.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - clock
     - flops
     - output polarity
   * - core 0 to 6
     - ``scan_in[i]`` (west)
     - ``scan_out[i]`` (east)
     - ``clk``
     - 1,354 each
     - true
   * - core 7
     - ``scan_in[7]`` (west)
     - ``scan_out[7]`` (east)
     - ``clk``
     - 1,353
     - inverted
   * - APB
     - ``scan_apb_in`` (west)
     - ``scan_apb_out`` (west)
     - ``pclk``
     - 82
     - true

The lengths are those of run 27's final database (``8_eco``, 10,913 scan
flops, every one of them on a chain), in which the project's scan check
(``scripts/check_scan.py``) traced the nine chains and found each one
arriving after exactly its length. They can change with every placement,
since the chains are stitched by placement.
The flow splits the ``clk`` flops by height into eight bands, and within a
band takes the flops of one clock gate together, west to east. A full load of
the longest chain takes 1,354 cycles, 13.54 us at 100 MHz.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - orientation
     - lower left (um)
     - pins
   * - ``u_pilot_mem.u_macro``
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - MY
     - 15.822, 1.104
     - facing east
   * - ``u_coef_mem_a.u_macro``
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - MY
     - 161.892, 39.264
     - facing east
   * - ``u_coef_mem_b.u_macro``
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - R0
     - 190.026, 1.104
     - facing west
   * - ``u_out_mem.u_macro``
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - R0
     - 351.810, 44.880
     - facing west

The positions are those of run 27's final database and of every release.
Bank A lies at x = 161.892 um, 0.378 um west of its run 09 position, so that
its pin edge stays clear of the M5 strap pairs at their 2.7 um pitch.

The memories are the kit's fake macros. The kit gives them an abstract and a
Liberty model at the typical corner only, and no layout, so the GDS holds an
empty cell for each of them, and DRC and LVS see none of their contents. Their
paths carry a 10% derate at every corner. Every figure that rests on them is
an estimate, namely the setup and hold slack of the memory paths, the timing
models' arcs that pass through a memory, the power, which takes each SRAM as
1.5 mW, and the static drop.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final
database. In run 27 they were written from ``8_eco``. The clock-tree stage
names each ungated leaf buffer's net apart from the buffer, and the
finishing stage and the ECO stop with an error if a net shares its name with
a cell, because no netlist or SPEF reader accepts such a pair. Every Liberty and SPEF view is written in an OpenROAD session with one
corner loaded, because a session with several corners gives every view the
slow corner's clock-to-output.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout
     - ``ghaghara.gds``
     - copy of the final GDS, streamed by KLayout from the final DEF and the
       kit's cell layouts (``make gds``)
   * - abstract
     - ``ghaghara.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing model, SS
     - ``ghaghara_ss.lib``
     - ``write_timing_model`` with the SS libraries alone and the SS SPEF
   * - timing model, FF
     - ``ghaghara_ff.lib``
     - ``write_timing_model`` with the FF libraries alone and the FF SPEF
   * - netlist
     - ``ghaghara.v``
     - ``write_verilog``, with the stitched scan chains
   * - parasitics
     - ``ghaghara_ss.spef``, ``ghaghara_ff.spef``
     - ``extract_parasitics`` with the platform's extraction rules
   * - constraints
     - ``ghaghara.sdc``
     - copy of the functional constraints (``constraints/func.sdc``)

The timing models are written from the functional constraints without
``set_driving_cell``, because ``write_timing_model`` would otherwise count
the clock port's driving cell (about 25 ps) into every arc. In run 27 they
give ``out_even_valid`` a clock-to-output of 519.2 ps rising and 519.8 ps
falling at SS, and 316.4 ps and 316.6 ps at FF (first table entry, 1.44 fF,
clock insertion included). Bus ports keep
their buses in the netlist and the models (``in_data[23:0]`` and so on). The
platform ships a single extraction model, so the SS and FF SPEF files hold
the same values. The constraints source the mean-arrival procedures of the
sign-off installation (``/opt/signoff/sdc.tcl``), which the parent must also
source when it reads them.

The views of run 27 were read back as an integrator would
(``scripts/read_views.py``, ``make read-views``), which reported no fault:
140 west and 42 east pins on M4 and M6 with none on the long edges, the
obstruction on every layer from M1 to M9, both supplies on M9 with 17 shapes
each, both Liberty models loaded cleanly in fresh sessions (276 arcs each),
all 182 connections of a parent netlist bound to them, and every port within
its budget from the mean arrival in the table under Clocks. The smallest
setup margin was 178.7 ps on ``in_ready`` at SS, and the smallest hold
margins at FF were on ``pwdata`` (23.5 ps) and ``paddr`` (24.0 ps). The
``pclk`` mean arrival lies just above the insertion range of each model
(84.2 ps against 62.7 to 83.0 ps at SS, 49.8 ps against 38.1 to 48.1 ps at
FF), which the read-back notes.

``make views VIEW_DB=FILE VIEW_GDS=FILE VIEWS=FOLDER`` writes the same views
from another database, such as a copy of the placed one. On a database
without routing, the SPEF holds placement estimates.

What was checked
----------------

``make signoff THREADS=14`` ran on run 27's build in a clean clone of
9301fe3, which it found built, and ended with exit status 0: the sign-off run
on the final database (``8_eco``) and its GDS, in both modes, with
``--record``, gave ``SIGNOFF PASS ghaghara: 30 passed; not applicable: frozen,
antenna, levels, record``, and every own check passed. ``signoff run
--release`` on the same build then gave ``SIGNOFF PASS ghaghara: 31
passed; not applicable: frozen, antenna, levels``.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - passed
     - rebuilt, design, bench, coverage, mutants, size, structure,
       placement, grid, crossings, equiv, lvs, parasitics, electrical,
       slack (setup +5.2 ps at SS, hold +4.4 ps at FF), corners, macros,
       power, exceptions, constrained, clocks, sdc, drc, ir, routing, rtl,
       gatesim (24 of 24 items: every bench run on the synthesised and the
       final netlist, from three random starts and from all ones), goals,
       faults (8 of 8), lock; record (25 of 25) in the release run
   * - not applicable
     - antenna (the kit has no antenna rules), frozen, levels; record in the
       ``--record`` run, which writes the figures instead of comparing them

The rebuilt check found the abstract and both timing models that run 27
wrote equal to those committed in ``views/``, which run 26 wrote from the same
database. The drc check runs the deck on a sample of the die, 60 of its 296
windows of 10 um. Run 27's GDS passed it with the default draw and, in runs of
their own, with ``--seed 2`` and ``--seed 3``. The three draws may overlap,
their union was not counted, and at least 116 windows were not read.

The bench of that run measured a latency of 257 cycles in every frame and
557 cycles from a solver trigger to done. The final netlist's runs
``round_wrap``, ``swap``, ``disable`` and ``windows`` each hold one wait of
about 2\ :sup:`15` rounds and take about 25 min each at gate level.

Not checked at all: the memories' contents in DRC and LVS (they have no
layout), antennas, and the views in a parent's flow. The project's own checks
passed in the same ``make signoff``: the four-state reset check, the
floorplan, the bound checks (12 runs), and on ``8_eco`` the register-file
boxes, the threshold-voltage share (SLVT 7.57% of the cells), the size, the
clocks and the scan chains.

Release 1.4 against earlier releases
------------------------------------

Release 1.4 is built from RTL that holds the changes of release 1.3 and two
more corrections, the last two rows below. Nothing else changes at the ports.
The interface specification states each behaviour in the section named.

.. list-table::
   :header-rows: 1

   * - release 1.4
     - release 1.3
     - release 1.2
     - release 1.1
     - interface section
   * - An arm of a swap that the core performs in the start cycle of the
       swap frame, or in the cycle after it, tags that frame.
     - as release 1.4
     - as release 1.4
     - The swap is applied one round late.
     - Arm at the swap frame's start
   * - A core reset while a transfer's acknowledge crosses to ``pclk`` keeps
       the response, and the transfer returns the read value whole, or
       ``pslverr`` for a refused transfer.
     - as release 1.4
     - as release 1.4
     - The transfer can return 0, or a mix of the value and 0, without
       ``pslverr``.
     - Core reset while a transfer crosses
   * - The starting frame's own round decides a swap, so engines on either
       side of a lane stall switch on the same round.
     - as release 1.4
     - An engine whose ``ROUND`` reached ``SWAP_ROUND`` during the stall
       can switch early, on the restarting frame or the one after it.
     - as release 1.2
     - Where requests meet, Arm at the swap frame's start
   * - The slot timer and ``STATUS.engine_busy`` end right after the last
       frame's last output beat, so a frame that starts 1 to 5 cycles after
       that beat is output.
     - as release 1.4
     - Such a frame is counted in ``ERR_ALIGN`` and gives no output, and
       ``engine_busy`` reads 1 for 3 cycles after the last output beat.
     - as release 1.2
     - Frame input, Registers
   * - The coefficient banks' write enables reset to 0 and initialisation
       starts one cycle after the core leaves reset, so ``STATUS.init`` and
       the refusals it causes last one cycle longer.
     - as release 1.4
     - A core reset that reaches the bank write register's flops at
       different edges can write a stale word into a row of 64 to 127.
     - as release 1.2
     - Resets
   * - With the swap pending, a frame that starts in the cycle in which
       ``ROUND`` reaches ``SWAP_ROUND`` + 2\ :sup:`15` switches, as frames
       one round earlier or later do.
     - That frame and the ones after it keep the old matrices, and the engine
       switches only when its own round reaches ``SWAP_ROUND`` again,
       2\ :sup:`15` rounds after the rest of the lane.
     - not examined
     - not examined
     - Where requests meet
   * - A bank or output memory write that the write register loads in the
       edge at which the core reset reaches it is written whole at its row
       or not at all.
     - Row or data flops that take the reset one edge before the enables can
       put the word into another row of 64 to 127 (126 for 127), or write
       it mixed with row 0's initial word.
     - as release 1.3
     - as release 1.3
     - Resets

Run 26 placed, clocked and routed the design anew, and run 27 repeated it
byte for byte, so every view comes from
it: the netlist, its scan chains, the clock tree, the parasitics and every
timing arc. The outline, the supply pins, the grid and the memories' positions
are those of the earlier releases, and the pin placer put every signal pin
where it lay in releases 1.1 to 1.3. The abstract therefore differs from
theirs only in the extent of its obstruction (section Outline). Compared with
release 1.3's timing models port by port, the largest change of any delay or
constraint entry has a median of 7.6 ps at SS and 4.0 ps at FF over the 178
ports with arcs, and reaches 56.1 ps at SS on ``in_sof`` and 21.4 ps at FF on
``scan_out[1]``.
