Run 13: CI through global placement, beside the sign-off checks
================================================================

CI took 35 to 40 minutes against the aim of 20. It ran the sign-off checks of the RTL and the bench first, then the
whole placement stage, including its timing-driven mode and repair, then ``signoff --early`` and the floorplan check,
one after the other. The timing-driven placement took about 30 of the 36 minutes of a full placement, and no CI
check reads timing.

Fix
---

``make ci`` now runs three parts with ``make -k -j 3``, each printing its time, all in ``build/ci``:

- the sign-off checks ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``;
- synthesis, floorplan and power grid by the normal stage rules, then a placement stage that ends after global
  placement (``flow/place.tcl`` with ``PLACE_GLOBAL_ONLY`` set, ending in ``flow/gplace.tcl``): placement without the
  timing-driven mode, the scan chains as in the full flow, the checks for unconnected supplies, illegal macros,
  unconstrained endpoints and constraints of either mode that match nothing, and a legalisation, without which 37
  cells lay in macro halos that the floorplan check judges;
- ``signoff run --early`` and ``scripts/check_floorplan.py`` on that database, side by side.

Under ``-k`` every part runs as far as it can, and any failure fails CI. The full flow's placement is unchanged: three
runs of the placement stage from one power-grid database, two with the old script and one with the new, gave
identical logs and setup reports, and differed only in one mirrored cell, as the two runs of the old script also did.

Result
------

A copy of the working tree with these changes (the CI path of commit ab21b2c), in a folder with an empty build, was
run as CI runs it (``env -i PATH=$PATH HOME= THREADS=8 bash .ci/run``) on a machine loaded by other runs (load 17
to 22):

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - synthesis
     - 12 min 27 s
   * - floorplan and power grid
     - 1 min 50 s
   * - placement through global placement
     - 3 min 59 s
   * - ``signoff --early``, with the floorplan check beside it
     - 2 min 37 s
   * - sign-off checks of the RTL and bench, beside the flow
     - 9 min 22 s
   * - total
     - 20 min 55 s

Synthesis is now the critical path. Each of four planted faults failed CI, in a scratch copy:

.. list-table::
   :header-rows: 1

   * - fault
     - line that failed it
   * - ``out_odd_valid`` left out of the output delays
     - ``check_setup found unconstrained or unclocked paths``
   * - ``scan_apb_inp`` for ``scan_apb_in`` in the shift constraints
     - ``get_ports scan_apb_inp matches nothing``
   * - the pilot memory moved onto bank B
     - ``illegal macro: u_pilot_mem.u_macro overlaps u_coef_mem_b.u_macro``
   * - VDD connected only to cells named ``_*``
     - ``13876 supply pins are unconnected``

A clean clone of commit 40be35b, with no build folder, was then run the same way while the release run's detailed
route used eight threads beside it: CI passed in 17 min 21 s. The flow part through global placement took
14 min 34 s, ``signoff --early`` 2 min 45 s with the floorplan check (51 s) beside it, and the sign-off checks of
the RTL and bench 5 min 27 s beside the flow. The lock check had nothing to compare in that clone, which lies outside
the project's folder.

The 20-minute aim was not measured on a quiet machine. CI's placement is not timing-driven, so its cell positions
and chain order differ from the full flow's.
