Run 24: trial of the folded RTL to global route
===============================================

Commit 09eb351 put the first functional ECO's patches into ``rtl/`` and
``tb/``, so that the next layout would carry them without an ECO. Before the
three later corrections were ready, the flow ran on that RTL with the scripts
of c22eda7 to global route, with ``make groute THREADS=6`` in the working
tree, to see whether the folded RTL places and routes like the frozen one and
to have a placed database for the new SLVT fault.

.. list-table::
   :header-rows: 1

   * - stage
     - figures (from the stage logs)
   * - placement
     - 79,424 instances, of them 76,525 standard cells, 2,954 taps and 4 macros
   * - clock tree
     - setup +4.4 ps, hold +6.3 ps after repair
   * - global route
     - no overflow, 548,682 um; setup +0.2 ps and hold +10.0 ps after repair

Nothing here differs in kind from runs 20 to 23, so run 25 was started from
the corrected RTL without a further trial.

The SLVT check now counts only the standard cells that leak (``make
check-vt``). On this run's ``4_place.odb`` it gave 11.46% of 76,525 cells.
The planted fault ``slvt_cells_among_fill`` of ``signoff/ghaghara.toml``
(every standard cell made SLVT, with 300,000 RVT filler instances added) was
run by hand on a copy of that database with both scripts::

   new check_vt.py:  SLVT share 99.70% of 76525 standard cells, limit 25%: FAIL
   old check_vt.py:  SLVT share 20.10% of 379479 cells, limit 25%: PASS

The old count takes fill for cells and passes the fault, and the new one fails
it as the fault's ``says`` requires. A first version of the fault, which
placed LVT filler with ``filler_placement``, did not build (``DPL-0050``, no
filler for the SLVT implant), which is why it adds filler instances unplaced.
