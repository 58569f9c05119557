Ghaghara-FDP engine integration notes
=====================================

The engine ``ghaghara`` is delivered as one hard block on ASAP7, a strip five
times as long as it is tall. Engines stack at a fixed pitch in the lane's
column, with sibling engines abutting both long edges. Frame input, APB and the
test inputs enter on the west edge, and the sub-DAC outputs and the core scan
outputs leave on the east edge. The north and south edges carry no pins. The
block contains four SRAM macros and is signed off flat as the level
``ghaghara``.

Every figure in these notes comes from run 09 and its final database
(``7_final``, routed and filled) unless a row names another source. The block
is not signed off. The sign-off run of run 09 ended OPEN, and signoff/pending
lists each open item with its figure.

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
Floorplan. The abstract (``ghaghara.lef``) obstructs every layer from M1 to M9
over the full width between y = 1.057 um and y = 73.265 um, so the parent can
route over the block on no layer and reaches it only at its pins.

Signal pins
-----------

The flow places the signal pins on M4 and M6 after global placement, next to
the logic that uses them, with at least 0.192 um between pins. West pins may
use the whole edge. East pins lie between 2 um above the core's bottom edge
and 2 um below the output memory, which fills the north-east corner. The
positions below are those of run 09 and move with every placement, so the
parent takes each pin from the delivered LEF. Every input is taken as driven
by ``BUFx4_ASAP7_75t_L`` and every output as loaded by 10 fF, and the budgets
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
     - 57.168
     - at most 888.9 ps to its synchroniser
   * - ``in_valid``, ``in_sof``
     - in
     - west
     - M6
     - 42.768 to 42.960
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
     - 50.256
     - at most 888.9 ps to its synchroniser
   * - ``paddr[11:2]``, ``psel``, ``penable``, ``pwrite``
     - in
     - west
     - M6
     - 34.512 to 56.976
     - 5 ns input delay against ``pclk``
   * - ``paddr[1:0]``
     - in
     - west
     - M4
     - 71.724, 71.916
     - not read
   * - ``pwdata[31:0]``
     - in
     - west
     - M6
     - 50.832 to 56.784
     - 5 ns input delay against ``pclk``
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - west
     - M6
     - 33.552 to 50.640
     - 5 ns output delay against ``pclk``
   * - ``scan_en``, ``test_mode``
     - in
     - west
     - M6
     - 57.552, 57.744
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
     - 57.360
     - 355 ps output delay against ``pclk``
   * - ``out_even_valid``, ``out_odd_valid``
     - out
     - east
     - M6
     - 38.352 (even), 36.624 (odd)
     - 355 ps output delay against ``clk``
   * - ``out_even_data[15:0]``
     - out
     - east
     - M4 (bits 0 and 10 to 15), M6
     - 34.320 to 42.768
     - 355 ps output delay against ``clk``
   * - ``out_odd_data[15:0]``
     - out
     - east
     - M6
     - 35.088 to 39.504
     - 355 ps output delay against ``clk``
   * - ``scan_out[7:0]``
     - out
     - east
     - M6
     - 34.512 to 39.312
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

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
     - offset (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
     - 0
   * - M5
     - straps
     - 0.12
     - 5.4
     - 0.3
   * - M6
     - straps
     - 0.288
     - 5.4
     - 0.513
   * - M7
     - sparse straps
     - 0.544
     - 21.6
     - 2.0
   * - M8
     - straps
     - 1.6
     - 10.8
     - 2.0
   * - M9
     - straps, supply pins
     - 1.6
     - 21.6
     - 6.0

M9 is the top routing layer of the kit, so the parent reaches the block on M9
itself. Because every engine of the column has the same straps at the same x,
the parent should continue each strap of the column across the 2.142 um gap
between stacked engines and tie the continued straps to its own grid beyond
the ends of the column. Note that the abstract's obstruction reaches
0.356 um past the north end of the straps (to y = 73.265 um) and 0.014 um
past their south end, where the layout itself holds no M9. A continued strap
therefore overlaps the abstract's obstruction there, and the parent's checks
must either use the layout or accept that overlap. The memories' supply pins
on M4 are joined by the block's M5 straps through a macro grid and need
nothing from the parent.

Static IR drop
--------------

The specification allows a static drop of 3% of the supply on each rail, and
that limit covers the whole path from the parent's supply to every cell. The
drops of the levels add, so the parent may use only what the block leaves of
the 3%. Sign-off measures the block's own drop at the typical corner and the
workload's power, fed over the M9 supply pins, with each SRAM taken as
1.5 mW.

.. list-table::
   :header-rows: 1

   * - rail
     - block's own static drop (sign-off, run 09)
     - share left to the levels above
   * - ``VDD``
     - not yet measured
     - 3% minus the block's own drop, not yet known
   * - ``VSS``
     - not yet measured
     - 3% minus the block's own drop, not yet known

Run 09 has no drop figure. Sign-off's power and IR checks need the workload
to run on the final netlist, and the synthesis of run 09 split the bus ports
into single bits, so the bench could not be bound to it. The figure needs a
full flow run with the current synthesis script, which keeps the bus ports,
and then sign-off's ``power`` and ``ir`` checks on its final database. Until
then the parent must not assume any share of the 3%.

Clocks
------

``clk`` (1.125 GHz) and ``pclk`` (100 MHz) are asynchronous to each other,
and each enters at one port and drives its own tree. Each memory takes a
``BUFx12`` of its own in front of its clock pin, driven from a leaf of the
register tree, so the parent sees one insertion delay for each clock at its
port. The timing models' arcs start at the ``clk`` and ``pclk`` ports and
include the insertion delay.

The port budgets above count from the mean clock arrival at the block's
registers, not from the clock port. The parent therefore balances the block's
``clk`` pin as a clock sink whose own insertion delay is that mean arrival
(and likewise for ``pclk``), so that the distributor's and the serializer's
registers are clocked at the same time as the block's mean register. The
mean arrival moves between corners, so that balance holds exactly at one
corner only, and the difference at the other corner comes out of the
parent's share of the period.

Sign-off's own mean arrival, which its port checks use, on the extracted
parasitics of run 09:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 392.6
     - 294.6
     - 239.8
   * - ``pclk``
     - 132.0
     - 96.2
     - 76.1

The spread of the arrivals, from the project's clock check
(``scripts/check_clocks.py``) on the same database with OpenROAD's own
extraction, each arrival midway between the early and the late arrival with
5% OCV:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - count
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk``
     - registers
     - 10,832
     - 188.1 / 245.5 / 308.0
     - 109.9 / 143.1 / 185.8
   * - ``clk``
     - memories
     - 4
     - 163.7 / 258.6 / 326.8
     - 95.4 / 152.1 / 192.8
   * - ``clk``
     - port registers
     - 90
     - 227.5 / 242.5 / 292.5
     - 132.3 / 141.3 / 175.5
   * - ``pclk``
     - registers
     - 86
     - 116.4 / 123.5 / 125.0
     - 69.5 / 71.1 / 71.6
   * - ``pclk``
     - port registers
     - 79
     - 116.4 / 124.1 / 125.0
     - 69.5 / 71.2 / 71.6

The two sources differ by about 150 ps in the mean at SS. The cause has not
been examined, so the parent should take sign-off's figures, which are the
ones that its port checks apply. Every port register must lie within 44.4 ps
(5% of the ``clk`` period) of the mean. In run 09 one does not, the ungated
output register ``u_out_stage.out_odd_valid``, which lies 73.3 ps after the
mean at SS, 65.8 ps at TT and 61.5 ps at FF in sign-off (47.0 ps at SS in the
project's check). Sign-off's clock skew figure for run 09 is 163.3 ps.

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
     - A transfer to the core ends with ``pslverr`` and ``prdata`` at 0 once
       the APB side sees the core's reset flag, two to three ``pclk`` cycles
       after the first ``clk`` edge in reset.
     - not applicable
   * - after release
     - The core stays in reset for 2 + 64 ``clk`` cycles, then writes both
       coefficient banks for 64 cycles with ``STATUS.init`` set.
       ``CTRL.enable`` is 0, so ``in_ready`` stays low until software sets
       it.
     - The bridge waits 2 ``pclk`` cycles for its synchroniser, 2 more for
       its settle stage, and until the core has withdrawn any acknowledge of
       a transfer that the reset cut short.
   * - first cycle after
     - ``in_ready`` rises one cycle after ``CTRL.enable`` is seen with the
       banks written, and a beat with ``in_sof`` in that cycle starts a
       frame. Register transfers end with ``pslverr`` until the APB side sees
       the reset flag clear, two to three ``pclk`` cycles after the core
       leaves reset.
     - A transfer on the bus is held with ``pready`` low until the bridge is
       ready and is then performed normally.

The interface specification, section Resets, gives the outcome of a reset
that meets a transfer in progress.

Scan
----

Every register is scanned except the flops of the two reset synchronisers and
the first stage of each clock-domain synchroniser. The scan flop
``SDFHx1_ASAP7_75t_L`` has only an inverted output, so every flop inverts the
shifted bit, and a chain with an odd number of flops returns the pattern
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
     - 1,351
     - inverted
   * - APB
     - ``scan_apb_in`` (west)
     - ``scan_apb_out`` (west)
     - ``pclk``
     - 82
     - true

The lengths are traced from the netlist of run 09's final database
(10,911 flops in all) and can change with every placement, since the chains
are stitched by placement. The flow splits the ``clk`` flops by height into
eight bands, and within a band takes the flops of one clock gate together,
west to east. A full load of the longest chain takes 1,354 cycles, 13.54 us
at 100 MHz.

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
     - 162.270, 39.264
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
database. The scripted ECO (stage ``8_eco``) did not converge on run 09, so
the views come from ``7_final``. Every Liberty and SPEF view is written in an
OpenROAD session with one corner loaded, because a session with several
corners gives every view the slow corner's clock-to-output.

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
the clock port's driving cell (about 25 ps) into every arc. In run 09 they
give ``out_even_valid`` a clock-to-output of 657 ps at SS and 402 ps at FF.
Bus ports appear bit by bit in the views of run 09 (``in_data[0]`` and so on),
because its synthesis split them. The platform ships a single extraction
model, so the SS and FF SPEF files hold the same values. The constraints
source the mean-arrival procedures of the sign-off installation
(``/opt/signoff/sdc.tcl``), which the parent must also source when it reads
them.

``make views VIEW_DB=FILE VIEW_GDS=FILE VIEWS=FOLDER`` writes the same views
from another database, such as a copy of the placed one. On a database
without routing, the SPEF holds placement estimates.

What was checked
----------------

Sign-off ran once in full on run 09's final database and its GDS, in both
modes, and ended OPEN.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - passed
     - lock, design, bench, coverage, mutants, size, structure, equiv,
       crossings, placement, macros, grid, routing, lvs, drc, parasitics,
       corners, sdc, constrained, exceptions, goals
   * - open
     - gatesim and rtl (the netlists could not be bound to the bench, and
       343 of 11,103 registers' next states differ from the RTL), power
       and ir (no activity, see Static IR drop), slack (hold -21.2 ps at FF
       on 3 of 22,284 endpoints, setup +8.5 ps at SS), electrical (slew
       344 ps against 320 ps on 8 scan-enable and test-mode buffers), clocks
       (the port register above, and 32 clock pins over 60 ps of slew at TT)
   * - not applicable
     - antenna (the kit has no antenna rules), frozen, rebuilt, levels,
       faults, record

On the same database the project's own checks of the floorplan, the
register-file bounding boxes, the cell count and utilisation, the four-state
reset and the scan shift passed, and its clock check failed at SS as given
under Clocks.

Not checked at all: the static drop and the power of the block, gate-level
simulation of the final netlist, the memories' contents in DRC and LVS (they
have no layout), antennas, and the views themselves in a parent's flow. The
ECO stage did not converge, so hold and slew stay as listed above.
