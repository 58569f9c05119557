Run 22: ECO 1 on release 1.1's database
=======================================

The first functional ECO, ``eco/eco1.tcl``, on run 21's released database (``8_eco.odb`` and ``8_eco.spef`` of
dd2b09e, copied into the development build) and on the copy's netlist, which ``make eco1-synth`` wrote again from
the patched RTL. ``make -o`` held the frozen files, so that no frozen stage ran. Every step used 12 threads.

Released cells kept at their footprint
--------------------------------------

Before this run, the repair on the released parasitics widened one released buffer (``place5020``, BUFx6f to
BUFx10), and legalisation moved it (runs/eco1_groute.rst). The script now keeps every released cell LOCKED through
every legalisation, and after each repair it takes any released cell that the repair resized to another footprint
back to its released size, in the threshold voltage that the repair chose, marks it dont_touch, and repairs again,
so that the repair buffers or clones in its stead. A threshold-voltage twin has the same footprint and pin
positions, so such a resize stands. ``make eco1-groute THREADS=12`` (8 min 34 s) printed::

   kept at its footprint: place5033, resized by the repair from BUFx3_ASAP7_75t_SL to BUFx4f_ASAP7_75t_SL, now BUFx3_ASAP7_75t_SL
   kept at its footprint: place5020, resized by the repair from BUFx6f_ASAP7_75t_SL to BUFx10_ASAP7_75t_SL, now BUFx6f_ASAP7_75t_SL
   [INFO RSZ-0049] Cloned 2 instances.
   ...
   cells added: 757, removed: 516, resized: 6, released cells moved: 0

The six resized cells are threshold-voltage swaps in place (``place5031``, ``place5032``, ``place5035``,
``_075978_``, ``_100386_``, ``_138700_``, each to SL). Setup on the released parasitics stayed at +15.1 ps after the
second repair, as before the change, and on the global routes it came to +17.8 ps (+18.1 ps before), with 0 slew
pins and hold at -23.6 ps on the same 74 memory write pins that the script holds (runs/eco1_groute.rst). The list
of removed cells is unchanged (516).

``signoff run signoff/ghaghara_eco1.toml --only equiv,frozen,goals -D layout=8_eco1_groute -j 3`` with its own
``--out`` (2 min 6 s)::

   PASS  equiv        6 of 6 items passed, 77 s
   PASS  frozen       7 of 7 items passed, 123 s
           note: placement: frozen.except allows 516 changes
   ERROR goals        2 of 9 items passed, 0 s

   figures: cells_added 757, cells_removed 516, cells_resized 6, cells_moved 0, nets_rerouted 1140

The two goals that this run measures passed (``cells_added`` 757 of at most 888, ``cells_moved`` 0 of at most 0);
the other seven are errors only because ``--only`` left out the checks that measure their figures.

Routed ECO
----------

The first full ``make eco1`` of this run (at 2df878e) routed every signal net again in 27 min (detailed route
27 min 12 s, 30.6 GB at its peak; 78,972 nets), with 0 violations. On its own SPEF, setup was -11.0 ps on 4
endpoints, hold +7.4 ps. The worst path was a released solver path (``u_solver.rd_select_a[3]`` to
``u_cmul.a_sum[17]``) through ``place5020``, the buffer that the repair had wanted to widen, and the second a copied
path (``cmd_addr[0]`` to ``ack_rdata[13]``) through ``eco1_49``, an AOI21x1 of 119.7 ps, at -4.7 ps. The
threshold-voltage swap (``eco/eco1_swap.tcl``) swapped 6 cells and reached +5.2 ps of setup and +7.4 ps of hold.
Sign-off on that database (15 min 47 s) failed one item, electrical ``port_buffers``: ``psel`` and ``penable`` fed
the copied gate ``eco1_273`` (an AND4) without their input buffers. The script had counted an input port as a load
of its net, so a copied gate read the port itself instead of the buffer's output. Since 0301af0 only output ports
count as loads, so copies read an input port behind its input buffers, and a net is destroyed as dead logic only
when it has no port. After the fix ``make eco1-groute`` took 4 min 24 s (synthesis of the copy already done),
setup on the global routes was +17.9 ps, and the reconnected pins held +21.2 ps of hold (13.3 ps before).

The fixed ``make build/eco1/8_eco1.odb build/eco1/8_eco1.gds`` (with ``-o`` on the frozen files, 39 min 9 s in
all, 12 threads) routed with 0 violations. On the ECO's own SPEF, as the ECO stage reports it:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 21, ``8_eco``)
     - routed and extracted, before the swap
     - ``8_eco1``, after the swap
   * - setup at SS (worst, ps)
     - +5.6
     - -10.3 (3 endpoints, TNS -19.0; the released solver path)
     - +7.0, 0 endpoints below 0
   * - hold at FF (worst, ps)
     - +8.5
     - +9.0
     - +9.0
   * - slew, capacitance, fanout violations
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - reconnected pins, setup and hold (ps)
     -
     - +13.0, +30.9
     -

The swap took ``_077524_`` (XOR2x2, R to SL), ``_077566_`` (AO221x1, L to SL), ``_077544_`` (AND2x2, R to SL) and
``_077502_`` (NOR2x1, R to SL). It changes no wire. The views took 3 min 25 s. ``-o`` marks the database old to
make, so their folder had to be removed by hand before they were written again. ``make -o`` is also not passed
to sub-makes: the views' sub-make began to rebuild the frozen synthesis, floorplan and power grid, and was
stopped (its netlist was the same as run 21's).

``make eco1-checks`` (4 min 11 s, the checks side by side) passed every check: floorplan 5.000 and 51.69%,
bounding boxes overlapping, SLVT 6.25% of 504,861 cells with fill, size 80,139 cells (1.60 of the plan) at 51.7%,
scan 9 chains of 10,911 flops, clocks (worst port register 13.9 ps from the mean at SS, 11.3 ps at FF; clock pin
slew 45.7 ps), and the four-state reset check of the patched copy (1,158 core and 99 APB cycles, no unknown
output). ``make read-views`` on the ECO's views reported no fault (smallest hold margins: ``penable`` and ``psel``
about 37 ps, ``paddr`` 22.4 ps at FF).

The full ``signoff run signoff/ghaghara_eco1.toml -j 12`` on the fixed database, with its own ``--out``, had
passed lock, rebuilt (3 of 3), design, bench (16 of 16), coverage, size, structure, equiv, placement, grid,
crossings, frozen (7 of 7), macros, mutants, electrical (13 of 13), parasitics, corners, slack (42 of 42), lvs,
power, exceptions, constrained, clocks, sdc and gatesim when the session ended; ir, drc, routing, rtl, goals and
faults were still running, and its verdict was lost with the machine. Run 23, the release run, judged the ECO in
full and signed it off (runs/23_release.rst).
