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
