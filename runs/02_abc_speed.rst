Run 02: ABC speed script
========================

The RTL of run 01 (with the data-register resets of the transforms and the solver already removed) was synthesised
again with ``abc -script abc_speed.script -D 888`` and an outside load and driver in the ABC constraints, in place of
``abc -D 800``. The script buffers and sizes after mapping and keeps more of the prefix adders. Placement with the
same flow gave::

    worst slack max -58.5
    tns max -702.1
    Design area 12560 um^2 49% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - WNS (ps)
     - -423.1
     - -58.5
   * - TNS (ps)
     - -81,488
     - -702
   * - synthesised cells
     - 67,905
     - 78,340
   * - placed cells
     - 76,663
     - 80,399

The remaining misses were the solver multiplier (-58.5 ps), the forward split (-18.9), the inverse transform's
coarse twiddle (-17.0), the reciprocal (-12.9) and the precoder (-10.7), all of them paths that the RTL changes of
run 01 address. The speed script became the flow's mapping (ca66572). The cell count rose by 15%, most of it sizing
and buffering inside ABC.
