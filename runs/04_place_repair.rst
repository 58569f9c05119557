Run 04: placement without the register-file region, with setup repair
=====================================================================

Run 03 placed the bin-pair register file and its operand registers in a 70 um wide region at the centre of the core
during global placement. The layout showed that the file ended as a column 16 um wide over the full height east of
bank B, and that the space between the two banks stayed nearly empty, so the precoder sat away from the bank read
registers. The worst paths of run 03 carried 24 to 31 fF of wire into a ripple carry (``b_diff``, ``im_total``).

This run starts from the same netlist and power grid as run 03. The region is dropped before global placement, and
``repair_timing -setup`` runs before detailed placement::

    worst slack max 15.1
    tns max 0.0
    Design area 12559 um^2 47% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - WNS (ps)
     - -183.6
     - +15.1
   * - TNS (ps)
     - -2,662
     - 0
   * - placed standard cells
     - 75,617
     - 75,259
   * - repair buffers
     - 5,000
     - 3,096
   * - utilisation
     - 47.4%
     - 47.3%
   * - SLVT share
     - 10.9%
     - 11.0%

Both register files still overlap their readers (``scripts/check_bbox.py``: PASS). The region was removed from the
flow in 3afb4fa, which also adds the setup repair. This run dropped the region at the start of placement instead of
never creating it, which leaves the same database for placement. Run 07 rebuilt the committed scripts from a clean
checkout.

Not checked here: hold, the clock tree and routing.
