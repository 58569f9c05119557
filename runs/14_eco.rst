Run 14: the scripted ECO on run 09's routed database
=====================================================

Run 09's final database missed hold at FF by 21.2 ps on 3 endpoints, and 8 buffers of the scan-enable and
test-mode trees were at 344 ps of slew against 320. ``flow/eco.tcl`` repairs both on the routed database: it reads
the parasitics that the finishing stage wrote, repairs with only new and resized cells free to move, destroys the
wires of the nets that changed and routes them again. Every attempt made the same repair: 4 slew buffers on 2 nets
and 50 hold buffers on 42 endpoints, 54 changed cells in all. None reached a clean detailed route.

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed again
     - detailed route
   * - parasitics extracted in the ECO's own session
     - 105
     - the global route lost pins (GRT-0304) and stopped on congestion (GRT-0116); with congestion allowed, 2.3
       million markers after the first pass, stopped
   * - parasitics read from SPEF
     - 105
     - 97 markers at 90% of the first pass, then ``[ERROR DRT-1231] Pin u_ifft.u_stage_6.delay_re[246]/SE does not
       have access point``
   * - nets of every cell abutting a changed cell routed again too
     - 279
     - 359 markers at 80% of the first pass, then DRT-1231 on the same pin; 52 min, 29.4 GB
   * - every scan-enable net routed again too, and a retry after DRT-1231
     - 885
     - 706 markers after the first pass, 364 in the second, then
       ``[ERROR DRT-1231] Pin u_pair_path.u_split_inv.c_im\[13\]$_DFF_P_/D does not have access point``; the retry
       was stopped after 1 h 10 min, 29.7 GB

Cause
-----

Neither failing pin is near a change: no changed cell lies within 13.6 um of ``delay_re[246]`` or within 42 um of
``c_im[13]``. The scan flop SDFHx1 has its SE, D and SI pins on M2 inside the cell, and the first detailed route
reached many of them on M2 without a via (the SE net of ``delay_re[246]`` has no M1-M2 via on any of its 21 pins).
The ECO's router computes pin access again for the whole design, with the kept wires in place, and finds no access
point for some of these pins. It fails once its later passes rip up such a net to clear a nearby marker. Routing
again the scan-enable nets cleared that class, but 18,963 of the 86,870 nets have such pins (SE 424, D 10,477, SI
10,911).

Result
------

The ECO is not part of sign-off: the signed database is the one before it (``7_final``), and the stage stays in
signoff/pending as ``eco_stage``. Not tried: a fresh router session for each retry with the named nets accumulated
(a retry in the same session may not see the destroyed wire, since the router keeps its copy of the design), or
routing again all 18,963 nets with such pins, which comes close to a full detailed route.
