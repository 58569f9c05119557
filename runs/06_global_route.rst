Run 06: global route, with and without the register-file region
================================================================

The clock tree and global route were first run on the run 03 placement, which still had the register-file region.
The tree left setup at -68.5 ps (TNS -769 ps) and hold at -58.7 ps after 10,151 hold buffers, and global route with
the stock layer adjustment of 0.25 overflowed on 14,268 gcell edges. All of the overflow lay at x 200 to 240 um,
the register-file column east of bank B, and only on the horizontal layers (M2, M4, M6), while M5 and M7 were under
5% used. With the horizontal layers at full capacity (M2 0.10, M4 and M6 0.0) it fell to 1,379 edges, and that
route was dropped.

On the run 05 database (run 04 placement, no region) global route finished in 67 s with no overflow::

    [INFO GRT-0018] Total wirelength: 533698 um
    [INFO GRT-0014] Routed nets: 87780

.. list-table::
   :header-rows: 1

   * - figure
     - run 03 placement, region
     - run 04 placement, no region
   * - overflow (gcell edges)
     - 14,268 (1,379 with the new adjustments)
     - 0
   * - setup WNS at SS (ps), global-route parasitics
     - not judged
     - -27.8 (TNS -1,092)
   * - hold WNS at FF (ps)
     - not judged
     - -73.2

Two changes came from this: the layer adjustments in ``flow/setup.tcl``, and routing at the normal rule for clock
nets, because the global router spent its overflow passes taking the tree's double-spacing rule off one clock net at
a time (0f23ab5). ``check_antennas`` on the global routes ran for over 20 minutes without finishing and was removed,
since the kit's LEF has no antenna rules.

Detailed routing of this database with the committed routing script stopped after 25 minutes (20% of the first
pass, no violations up to then) with an error::

    [ERROR DRT-0255] Maze Route cannot find path ...
    Error: route.tcl, 35 DRT-0255

The nets are pilot-memory data pins (``pil_mem_rdata[13]``, ``pil_mem_rdata[48]``, ``pil_mem_wdata[62]``) near
x = 32 um, where the memory's 128 data pins on M4 face east into the soft blockage in front of them. The pin access
there has not been examined yet, so there is no routed database, no GDS and no complete sign-off run.
