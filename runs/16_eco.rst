Run 16: the scripted ECO on the routed database, signed off
===========================================================

Run 15 missed setup at SS by 33.2 ps on 34 endpoints and the 320 ps slew limit on 59 pins, and the scripted ECO that
should repair both had not converged on run 09 (run 14). Run 16 rebuilds the block from an empty build folder and
makes the ECO's database, ``8_eco``, the one that sign-off, the GDS and the hand-off views use.

The ECO
-------

``flow/eco.tcl`` opens ``7_final`` and reads the SPEF that the finishing stage wrote into both corners, so that
every unchanged net is timed on its routed wires. It removes the fill, locks every placed cell, and repairs in two
rounds: ``repair_design`` with a 10% margin on slew and capacitance, with the case analysis on ``scan_en`` and
``test_mode`` lifted as at placement, then ``repair_timing`` to a setup margin of 15 ps and a hold margin of 10 ps,
each round ending in ``detailed_placement`` with only new and resized cells free. It then destroys the wire of
every signal net, keeps the global routes (``global_route -start_incremental`` and ``-end_incremental`` route the
changed nets' guides), routes the whole block again with ``detailed_route``, stops with an error on any violation,
fills, and writes ``8_eco``, its DEF, netlist, picture and SPEF.

Three findings shaped the script:

- An estimate of placement parasitics set up ahead of the SPEF, so that the changed nets would have wires, stops
  the repair with ``EST-0104`` (inconsistent parasitics state). Without it the changed nets are timed without wires
  (``EST-0027``, wire load models) until they are routed, and the margins stand for their wires.
- A resized cell stays locked and may then overlap its neighbours, which ``check_placement`` refused (``DPL-0033``).
  Each round therefore frees every cell whose master changed, with the new ones, before legalising.
- Routing again only the changed nets failed on run 09 (run 14): the router computed pin access again for the
  whole block with the kept wires in place and left in-cell M2 pins of scan flops without an access point
  (``DRT-1231``) on nets it had not changed, and 18,963 of the nets have such pins. Destroying every wire and routing
  along the kept guides is the third approach, and the routing stage had shown that this detailed route converges.

How it ran
----------

The checkout at fd77272, with the ECO, Makefile and configuration changes that 53333f8 then committed in its
working tree, and with ``build/`` a link to an empty folder, ran ``make finish THREADS=12`` and then ``make eco
THREADS=12``. ``make views THREADS=12`` wrote the GDS and the views from ``8_eco``, which 92b3478 committed, and
``make signoff THREADS=14`` ran at 92b3478 in the same build folder.

An earlier start of the same ECO, on a copy of run 15's databases, made the same repair and was stopped by the
machine's shutdown after the first pass of its detailed route (24,293 violations in 20 min 17 s, 28.9 GB).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis through global route (placement at 12 threads)
     - 47 min
     - the figures of run 15: 77,073 cells, setup -0.8 ps at placement, 1,608 hold buffers after the tree, no
       overflow and 534,224 um at global route, setup -24.7 ps, hold +0.2 ps, 81 hold buffers
   * - detailed route (12 threads)
     - 1 h 17 min, of which the router's own count is 1 h 9 min 33 s; 28.9 GB
     - 0 violations after 24,564 in the first pass, as in run 15
   * - finishing
     - 5 min
     - on the read-back SPEF: setup -33.2 ps, TNS -417.3 ps, 59 pins over 320 ps of slew, as in run 15's sign-off
   * - ECO repair (two rounds)
     - 8 min
     - 16 slew nets (24 buffers, 2 resized), 98 setup endpoints (56 resized, 4 buffers to split loads), 128 hold
       endpoints (134 hold buffers); 215 changed cells, at most 6.6 um from their places; the second round found
       nothing to change
   * - ECO detailed route of 79,615 nets (12 threads)
     - 1 h 20 min, of which the router's own count is 1 h 13 min 17 s; 30.9 GB
     - 0 violations after 24,293, 3,988, 2,730, 32, 5 and 5 in its passes
   * - ECO fill, writing and extraction
     - 3 min
     - 79,857 standard cells, 52% utilisation; setup +1.9 ps, TNS 0, hold +7.4 ps on the read-back SPEF
   * - GDS and views (12 threads)
     - 12 min
     - every view written from ``8_eco``

The ECO's report times the functional mode with both corners loaded. A scratch session on ``8_eco`` and its SPEF
with ``constraints/shift.sdc`` gave setup +680.7 ps and hold +10.9 ps in the shift mode. The worst setup path is now
the solver's complex multiplier, ``u_solver.u_cmul.cross_1`` to ``sum_re[35]`` at +1.9 ps.

Slew after the ECO
------------------

The 59 pins of run 15 are within the limit, but the ECO's report on its own SPEF finds 32 pins over 320 ps in the
slow corner, worst 355.9 ps at ``_140191__leaf6/SE``. A scratch session traced every one of them to three
``test_mode`` nets whose drivers the ECO inserted:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - pins over 320 ps
   * - ``net9229``
     - ``wire9306``, BUFx16f, R
     - 83
     - 19
   * - ``net9243``
     - ``wire9320``, BUFx16f, R
     - 65
     - 8
   * - ``net9242``
     - ``wire9319``, BUFx6f, L
     - 28
     - 5

``repair_design`` splits a long net and sizes the new buffers on nets that have no parasitics until they are routed
(``EST-0027`` above), so it sees only their pin loads, and the routed wires then put these pins 2 to 36 ps over. The
10% slew margin covers nets that keep their wires, not new ones. A scratch session that set these three drivers and
the three buffers ahead of them to the fastest threshold voltage (same footprint, no new routing) lowered the worst
pin by 3.4 ps only, because the wire, not the driver, sets the slew.

A second ECO round on the SPEF of ``8_eco``, in which these nets have their wires, was run in a scratch session up
to the end of its repair, without its detailed route (``flow/eco.tcl`` opening ``8_eco`` and its SPEF, cut before
the route). It inserted 6 buffers on 6 slew nets, swapped 23 cells to a faster threshold voltage for setup and added
22 hold buffers, and reached setup +15.2 ps and hold +10.0 ps on its estimates. It left 8 pins over the limit, all on
``net9243`` behind ``wire9320`` (65 loads), at up to 324.7 ps: ``repair_design`` counted 2 slew violations in its
second pass and changed nothing, and the cause was not found in this session. Not tried: that round with its
detailed route (about 100 minutes, and the 8 pins above would stay), and buffering ``test_mode`` for each leaf group
when the clock tree copies the gates, which would remove the cause ahead of the ECO.

Sign-off
--------

``signoff run signoff/ghaghara.toml --record -j 14``, run by ``make signoff THREADS=14`` at 92b3478 on ``8_eco`` and
its GDS (about 40 min), ended::

   SIGNOFF OPEN ghaghara (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, levels,
   record

and wrote runs/signoff.csv. Every ``[[fault]]`` planted in a copy was caught by its own check (7 of 7), and the views
it compared (``rebuilt``) equal the committed ones. The excerpt is runs/16_signoff.txt. The pending row of
``electrical`` was written before the run from the ECO's report, and its figures were then corrected to sign-off's
(25, 16 and 26 pins in place of 32); the item and its cause are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - setup at SS, functional mode
     - -33.2 ps on 34 of 23,265 endpoints (417 ps in all)
     - +1.9 ps, ``u_solver.u_cmul.cross_1`` to ``sum_re[35]``
   * - hold at FF, both modes
     - +0.2 ps
     - +7.8 ps
   * - data slew over 320 ps, SS / TT / FF
     - 59 / 44 / 50 pins, worst 368 ps
     - 25 / 16 / 26 pins, worst 355.9 ps at FF (``_140191__leaf6/SE``)
   * - mean ``clk`` arrival at SS, TT and FF, over 10,832 sinks (sign-off's timing tables)
     - 323.5, 252.6 and 213.5 ps
     - 325.3, 254.1 and 214.9 ps; spread 290.8 to 358.3 ps at SS
   * - power in the workload (each SRAM at 1.5 mW)
     - 43.8 mW
     - 43.8 mW
   * - static IR drop, VDD and VSS
     - 2.94% (20.6 mV) and 1.70% (11.9 mV)
     - 2.94% (20.6 mV) and 1.70% (11.9 mV)
   * - routed wire, cell area
     - 406,089 um, 12,050 um\ :sup:`2`
     - 406,216 um, 12,063 um\ :sup:`2`
   * - standard cells in the final database
     - 79,695
     - 79,857
   * - RTL comparison points resting on random cycles
     - 271 of 33,604
     - 221 of 33,604

The project's own checks that ``make signoff`` then ran all passed, and the whole ``make signoff`` exited 0:
floorplan, bounding boxes, the four-state reset (1,079 core and 92 APB cycles, no unknown), SLVT share 6.22% of
505,432 cells, size (79,857 standard cells, 1.60 of the plan, utilisation 51.6%), the scan shift of all nine chains
(10,911 flops), and clocks (1,823 hold buffers; worst ``clk`` port register 12.2 ps from the mean at SS, 11.1 ps at
TT and 10.9 ps at FF; worst clock pin slew 45.3 ps at TT). ``make read-views`` then read the views back without a
fault (runs/16_views.txt).

runs/units.png is drawn from ``8_eco`` by ``make signoff``. The congestion map (from the global route) and the
drop map (``make ir-map``, from sign-off's voltage files), drawn again from run 16, came out byte for byte equal to
run 15's runs/congestion.png and runs/ir.png; the drop still peaks at the output memory's supply pin (2.94% on VDD
and 1.70% on VSS at 356.0, 58.8 um).

Result
------

The ECO converges and is part of the flow: ``make signoff`` builds ``8_eco`` and signs it off, so ``eco_stage`` and
``slack`` leave signoff/pending. ``electrical`` stays open with the cause above; the block is not signed off.
