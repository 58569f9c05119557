Run 07: the committed flow from a clean checkout
=================================================

CI's ``.ci/run`` was run on a clean checkout of a4a9421 with an empty ``HOME`` and six threads. It rebuilt
synthesis, floorplan, power grid and placement from the committed scripts, which by then had the fixed outline of
RTL freeze (core 359.10 x 71.82 um), no register-file region, setup repair before legalisation, one tie cell per
constant and buffered ``scan_en`` and ``test_mode`` trees::

    worst slack max 11.4
    tns max 0.0
    Design area 12708 um^2 49% utilization.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``signoff --only lock,design,bench,coverage,mutants``
     - PASS (lock not applicable outside the workplace)
     - 4 min 15 s
   * - synthesis to placement
     - WNS +11.4 ps, TNS 0, 75,900 placed cells, 49.3% utilisation, SLVT 10.9%
     - 35 min
   * - ``signoff --early`` on the placed database
     - PASS: placement, exceptions, constrained, sdc
     - about 2.5 min
   * - floorplan check
     - FAIL, 11,075 faults
     - 32 s

The floorplan check failed on every flop with "has its scan enable off scan_en": since the placement buffers the
enable trees, the flops' ``SE`` pins sit on buffer outputs. The check now follows the enable through buffers, as it
did for the chains, and passes on this database (0 faults, all nine chains complete). CI on the landing commit was
not rerun after that change. The bounding-box and SLVT checks pass on this database.
