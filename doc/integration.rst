Ghaghara-FDP engine integration notes
=====================================

The engine ``ghaghara`` is delivered as one hard block on ASAP7, a strip five
times as long as it is tall. Engines stack at a fixed pitch in the lane's
column, with sibling engines abutting both long edges. Frame input, APB and the
test ports enter on the west edge, and the sub-DAC outputs and core scan
outputs leave on the east edge. The north and south edges carry no pins. The
block contains four SRAM macros and is signed off flat as the level
``ghaghara``.

Figures in these notes come from the floorplan stage of the current flow
(``build/flow/2_floorplan.odb``) unless a section names another database. The
block is not signed off yet, and signoff/pending lists every open item.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final
database, the routed and filled layout (stage ``7_final``) that sign-off reads.
The scripted ECO (stage ``8_eco``) did not converge on run 09 and is not part
of it (signoff/pending). Every Liberty and SPEF view is written in an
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
the clock port's driving cell (about 25 ps) into every arc. Their arcs start
at the ``clk`` and ``pclk`` ports, so they include the block's clock
insertion delay. Bus ports appear bit by bit (``in_data[0]`` and so on).

The platform ships a single extraction model, so the SS and FF SPEF files hold
the same values. The constraints source the mean-arrival procedures of the
sign-off installation (``/opt/signoff/sdc.tcl``), which the parent must also
source when it reads them.

``make views VIEW_DB=FILE VIEW_GDS=FILE VIEWS=FOLDER`` writes the same views
from another database, such as a copy of the placed one. On a database
without routing, the SPEF holds placement estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - kind
     - frequency
     - behaviour at the boundary
   * - ``clk``
     - core clock
     - 1.125 GHz (888.889 ps)
     - drives the datapath, solver, SRAMs and the core side of the APB bridge
   * - ``pclk``
     - APB clock
     - 100 MHz
     - asynchronous to ``clk``; drives the APB side of the bridge
   * - ``rst_n``
     - core reset, active low
     -
     - asserts asynchronously; released through a two-flop synchroniser
   * - ``presetn``
     - APB reset, active low
     -
     - asserts asynchronously; released through a two-flop synchroniser

Uncertainty is 27 ps for setup and 8 ps for hold on both clocks. The reset
ports are bounded by a maximum delay of one core period to their synchronisers
and have no hold check. After ``rst_n`` rises the core stays in reset for
2 + 64 cycles and then writes both coefficient banks for 64 cycles, and
``in_ready`` stays low throughout. In scan shift both clocks run at 100 MHz.

Each clock is a single port with its own tree. The memories' clock pins hang
on the nearest ungated leaf of the register tree, so the parent sees one
insertion delay per clock at the port. ``scripts/check_clocks.py`` measures
insertion and skew at the registers, at the memories and at the port
registers. The port registers must lie within 5% of the period or 30 ps,
whichever is wider, of the mean arrival at the clock's registers, which is
44.4 ps for ``clk`` and 500 ps for ``pclk``.

The figures below are from the clock-tree database of the previous outline
(``5_cts``, core 353.7 x 70.74 um) with parasitics estimated from placement.
Each arrival is midway between the early and the late arrival at the clock
pin, with 5% OCV.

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
     - 448.6 / 511.8 / 550.6
     - 287.9 / 342.4 / 367.0
   * - ``clk``
     - memories
     - 4
     - 499.3 / 540.2 / 579.4
     - 331.0 / 369.1 / 397.8
   * - ``clk``
     - port registers
     - 87
     - 457.7 / 519.8 / 526.8
     - 294.0 / 347.8 / 356.0
   * - ``pclk``
     - registers
     - 86
     - 126.0 / 137.4 / 140.1
     - 75.1 / 79.4 / 80.7
   * - ``pclk``
     - port registers
     - 78
     - 126.1 / 138.6 / 140.1
     - 75.2 / 79.8 / 80.7

In that database one ``clk`` port register (``u_in_stage.valid_q``) lies
54.2 ps before the mean at SS and 48.4 ps at FF, beyond the limit, so the
clock check fails there.

Port budgets and pin edges
--------------------------

Every input is taken as driven by ``BUFx4_ASAP7_75t_L`` and every output as
loaded by 10 fF. Budgets count from the mean clock arrival at the block's
registers, as the sign-off constraints set them.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input delay (max)
     - output delay (max)
   * - ``in_valid``, ``in_sof``, ``in_frame[15:0]``, ``in_data[23:0]``
     - west
     - ``clk``
     - 445 ps
     -
   * - ``in_ready``
     - west
     - ``clk``
     -
     - 445 ps
   * - ``out_even_valid``, ``out_odd_valid``, ``out_even_data[15:0]``,
       ``out_odd_data[15:0]``
     - east
     - ``clk``
     -
     - 355 ps
   * - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - west
     - ``pclk``
     - 5 ns
     -
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - west
     - ``pclk``
     -
     - 5 ns
   * - ``scan_in[7:0]``, ``scan_en``, ``test_mode``
     - west
     - ``clk``
     - 445 ps
     -
   * - ``scan_out[7:0]``
     - east
     - ``clk``
     -
     - 355 ps
   * - ``scan_apb_in``
     - west
     - ``pclk``
     - 445 ps
     -
   * - ``scan_apb_out``
     - west
     - ``pclk``
     -
     - 355 ps

Minimum delays are 0 in every row. In the ``shift`` mode every port has
5 ns each way. ``scan_en`` and ``test_mode`` are held at 0 in the functional
mode and at 1 in shift, and the parent must hold them so.

Signal pins lie on M4 and M6 along the short edges and are placed by the flow
after global placement, next to the logic that uses them. West pins may use
the whole edge. East pins lie between 2 um above the core's bottom and 2 um
below the output memory, which fills the north-east corner.

Floorplan
---------

The outline is sized from the cell area after scan insertion. Placement
repair, the clock tree and hold buffers added 12.5% to the cell area in the
first run through hold repair, so the flow allows 14% growth and sizes the
core for 53% utilisation at a 5:1 aspect ratio.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - value
   * - standard-cell area after scan insertion
     - from synthesis, with scan flops
     - 11,411.6 um\ :sup:`2`
   * - macro area
     - four macros
     - 1,157.0 um\ :sup:`2`
   * - core area
     - (1.14 x cell area + macro area) / 0.53
     - 26,729 um\ :sup:`2`
   * - core height
     - square root of area / 5, to an even number of 0.27 um rows
     - 72.90 um (270 rows)
   * - core width
     - 5 x height, to the 0.054 um site
     - 364.50 um
   * - die
     - core and a 1.08 um margin on every side
     - 366.66 x 75.06 um

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - orientation
     - lower left (um)
     - rule
   * - ``u_pilot_mem.u_macro``
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - MY
     - 16.038, 1.08
     - 15 um from the core's west edge, flush south, pins facing east
   * - ``u_coef_mem_a.u_macro``
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - MY
     - 164.97, 40.38
     - west of a 20 um channel at the centre, flush north, pins facing east
   * - ``u_coef_mem_b.u_macro``
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - R0
     - 193.32, 1.08
     - east of the channel, flush south, pins facing west
   * - ``u_out_mem.u_macro``
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - R0
     - 357.22, 45.98
     - flush with the north-east corner, pins facing west

The placed database of this outline (``4_place``) holds 75,617 standard
cells, 1.51 times the planned 50,000, and 2,995 taps. Cells, taps and macros
fill 47.4% of the core before the clock tree and hold repair, against the
planned 53% after them. ``scripts/check_size.py`` reports both figures.

Macro pins are all on one edge on M4, so the macros are placed R0 or MY only.
Every macro has a halo of 2.16 um (eight rows), in which rows are cut, and a
soft placement blockage 6 um deep in front of its pins, which keeps global
placement out so that the hold buffers of the memory inputs can be legalised
there. The two coefficient banks are taller than half the core, so they are
offset in x and face each other across the channel that holds the precoder.

The bin-pair register file is placed by timing-driven global placement alone.
A region that held it and its operand registers at the centre left a narrow
column of flops and pushed the precoder away from the banks (runs/, run 04).
``scripts/check_bbox.py`` reports the bounding boxes of each register file and
of its readers, and each pair must overlap.

Power grid
----------

Signals route on M1 to M7. M8 and M9 carry only power, and the M9 straps are
the block's supply pins ``VDD`` and ``VSS``.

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

The M9 straps run north to south over the full core height and stop at the
core edge, 1.08 um inside the die. The parent connects to them from its own
top-level grid. The memories' supply pins on M4 are joined by the M5 straps
through a macro grid. Static drop is judged with each SRAM taken as 1.5 mW and
must stay within 3% on each rail. That limit covers the block alone, so the
parent must leave room for it in its own drop budget.

Scan
----

Every register is scanned except the two reset synchronisers and the first
stage of each clock-domain synchroniser. The scan flop ``SDFHx1_ASAP7_75t_L``
has only an inverted output, so every flop inverts the shifted bit. A chain
with an odd number of flops returns the pattern inverted.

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

The chain lengths are those of the placed database of the current outline
(``4_place``) and can change with every placement. The
flow splits the ``clk`` flops by height into eight bands, so the chains differ
in length by at most a few flops. Within a band the chain takes the flops of one
clock gate, or of the ungated clock, together and west to east, and the groups
in the order of their mean position, so that few links join two clock branches
(25 to 75 branches a chain in run 09). No chain mixes the two clocks. In shift mode ``scan_en`` and ``test_mode`` are 1, and
``test_mode`` opens every clock gate through its test pin.
``scripts/check_scan.py`` shifts a random pattern through every chain of the
netlist at 100 MHz and requires it to arrive after exactly the chain's length.

Estimates
---------

The kit's memory views are typical only. Their paths carry a 10% derate at
every corner, and every figure that rests on them is an estimate: the setup
and hold slack of the memory paths, the timing models' arcs that pass through
a memory, and the static drop, which takes each SRAM as 1.5 mW. The kit has
no layout for the fake memories, so the GDS holds an empty cell for each
macro.
