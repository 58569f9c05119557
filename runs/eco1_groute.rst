ECO on run 16's database, up to the global route
================================================

``eco/eco1.tcl`` as committed in c46e482 ran on run 16's released database, ``8_eco.odb`` with its SPEF, and on
the copy's netlist from ``make eco1-synth``, with ``ECO1_GROUTE_ONLY`` set, so that it stopped after writing
``8_eco1_groute.odb``. It used 4 threads and took 9 min 2 s and 3.5 GB. Two earlier trials of the script made the
same copy: the first had no repair on the global routes, and the second differed from the committed script in its
reports alone. ``make eco1-groute`` and ``make eco1-equiv``, run afterwards with run 16's files in place of
``build/flow/8_eco.odb`` and its SPEF (``make -o`` on both, so that no frozen stage ran), synthesised the copy
again, byte for byte the same netlist, and gave the same figures and list of removed cells. The detailed route and
every step after it were not run. The sign-off checks below ran on the
database of the global route, with ``-D layout=8_eco1_groute`` and the released ``8_eco`` as the frozen table's
start.

Copy
----

The script found the 72 registers of ``eco/registers.txt`` in both netlists, with the same clocking in each. The
32 ``ack_rdata`` registers hang on the released response data gate and one copy that the tree made of it (``_140162_``
and ``_140162__leaf1`` in run 16), and no other register hangs on either, so both enables were connected to the
new enable logic. The cones hold 711 cells behind 477 nets of register and macro outputs and ports, and 74 pins
were reconnected (72 data inputs and the 2 enables). The old logic left without a load was 519 released cells: 461
cells of the synthesised netlist and 58 buffers that repairs had added. Legalisation moved
the copies by at most 2.1 um from their places at the mean of the logic that they join.

Repair
------

On the released SPEF the new nets have no parasitics, and the first round of ``flow/eco.tcl``'s repair made the
same changes as the second round recorded for run 16: 6 slew buffers, 23 threshold voltage swaps of released
cells, 1 pin swap and 22 hold buffers, with setup from +1.9 to +15.2 ps and hold from +7.8 to +10.0 ps. The second round found nothing. The reconnected pins read +229.3 ps of setup there.

On the global routes the same database read 317.4 ps short at one of those pins. The first trial's report shows
the path, 317.7 ps short there::

    187.7  187.7   clock network delay (propagated)
    254.9  442.6 ^ u_in_stage.frame_on$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    241.6  684.2 ^ eco1_637/Y (AND4x1_ASAP7_75t_R)
    200.1  884.3 ^ eco1_576/Y (AND4x1_ASAP7_75t_R)
    156.0 1040.4 ^ eco1_452/Y (AND4x1_ASAP7_75t_SL)
    ...
           -317.7   slack (VIOLATED)

The copied ``engine_busy`` term of the status word combines busy flags from units along the whole strip, and its
small AND gates drive the long wires between them. The script therefore repairs the copies once more on the global
routes, holding every other cell and every net that meets no copy, because the global routes misjudge the released
clock tree: 69 released hold endpoints, the worst at the memories' inputs, read up to 23.6 ps short on them, and
every endpoint passes on the SPEF. That round put 10 buffers on 4 nets and resized 5 copies, and the path came to
+32.8 ps.

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - reconnected pins, setup and hold (ps)
     - slew pins over the limit
   * - released, on its SPEF
     - +1.9
     - +7.8
     -
     - 32
   * - copied, on the SPEF
     - +1.9
     - +7.8
     - +229.3, +13.3
     - 32
   * - two rounds, on the SPEF
     - +15.2
     - +10.0
     - +229.3, +13.3
     - 8
   * - the same, on the global routes
     - -317.4
     - -23.6 (69 endpoints)
     - -317.4, +19.3
     - 16
   * - copies repaired, on the global routes
     - +20.8
     - -23.6 (69 endpoints)
     - +20.8, +19.3
     - 0

Counts
------

.. list-table::
   :header-rows: 1

   * - figure
     - count
   * - cells added (all named ``eco1_*``)
     - 749: 711 copies, 28 buffers of the rounds on the SPEF, 10 of the round on the global routes
   * - released cells removed
     - 519
   * - released cells resized
     - 23, all threshold voltage swaps in place
   * - released cells moved
     - 0
   * - nets routed again (sign-off's figure against ``8_eco``, global route)
     - 1,172

Sign-off on the global route's database
---------------------------------------

``equiv`` passed against the copy's netlist (10,918 registers, 69 outputs and 510 memory inputs, 162 s). On the
second trial's database, the same check against the frozen netlist failed on exactly the 72 registers of the
plan::

    fail registers: 72 of 10918 registers' next states differ from the synthesised netlist: u_apb_bridge.prdata[0], ...

``rtl`` passed against the patched RTL on the second trial's database in 996 s, with 225 compare points in the
transforms' twiddle units and the solver left to 64 random runs of 20,000 cycles, none of them an ECO register.
``frozen`` passed all 7 items with the 519 removed cells listed, and the goals on cells added (749, at most 888)
and moved (0) passed. On the first trial's database an ``eco1_*`` entry in ``except`` failed the check
(``frozen.except names that match no change``), since added cells change nothing that the table keeps, and neither
do the resized ones. A filled copy of the second trial's database gave the same figures, so fill is not counted.

Not run
-------

The detailed route, fill, extraction, the timing on the ECO's own SPEF, the GDS, the views and the full sign-off
run were not run, so the copies' routed slack and the effect of routing every net again on the released paths
(+15.2 ps of setup on the SPEF before it) are still unknown. The list of removed cells names 58 buffers of run
16's repairs, which another run may name otherwise, so it is copied again from the release run (``make
eco1-except``).

On release 1.1's database (run 21)
----------------------------------

``make eco1-groute THREADS=3``, at the lowest priority beside run 21's sign-off, ran ``eco/eco1.tcl`` of d98db2e on
run 21's ``8_eco.odb`` and SPEF, with ``make -o`` on the frozen files so that no frozen stage ran again; it took 6
min. The detailed route and the steps after it were not run. From its log
(``build/eco1/logs/8_eco1_groute.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 21's database
   * - changed registers, gates whose enable moves
     - 72; 2 (``_140162_`` and ``_140162__leaf1``)
   * - cones copied, reconnected pins
     - 711 cells behind 477 boundary nets; 74
   * - released cells removed
     - 516 (519 on run 16's)
   * - repair on the released SPEF
     - +15.1 ps setup, +10.1 ps hold, no slew or capacitance miss; 32 hold buffers
   * - global routes, before their repair
     - setup -319.3 ps at a reconnected pin, 16 slew pins, hold -23.6 ps on 74 endpoints
   * - global routes, after their repair
     - setup +18.1 ps; 12 buffers on 5 slew nets; hold -23.6 ps on 74 endpoints, at ``u_coef_mem_b`` write pins
       of the released logic, which the script holds because the estimate of the released clock tree reads hold at
       the memories about 20 ps short of the extracted one
   * - cells added, removed, resized
     - 755, 516, 8
   * - released cells moved
     - **1**: ``place5020``, resized from BUFx6f to the wider BUFx10 and legalised

The moved buffer breaks the configuration's goal of no moved released cell, and the frozen table's placement item
would count it. The script frees a released cell for legalisation only where its new size is wider; the repair on
the global routes should keep released cells at their footprint (or list such a cell under ``except`` with its
reason) before the detailed route is run. signoff/ghaghara_eco1_except.toml now holds this run's 516 removed cells
(``make eco1-except``).

``signoff run signoff/ghaghara_eco1.toml --only equiv,frozen,goals -D layout=8_eco1_groute -j 2`` on that
database (2 min 37 s) printed::

   PASS  equiv        6 of 6 items passed, 96 s
   FAIL  frozen       6 of 7 items passed, 154 s
           fail placement: 1 changes: place5020 (was 66.528 20.52 R0, is 66.744 20.25 MX)
   FAIL  goals        1 of 9 items passed, 0 s
           fail cells_moved: 1 (at most 0)

The other goals' items were errors only because ``--only`` left out the checks that measure their figures.
