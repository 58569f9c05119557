Run 05: clock tree and hold repair on the run 04 placement
==========================================================

The clock tree was built on the run 04 database with the clock-tree script of the working tree at the time (wire RC
of M5 for clock nets, memory clock pins moved onto the register tree, large clock gates copied for every 300
registers), followed by the SDC read again, setup repair at SS and hold repair at FF. The script was committed later
with the routing stages. Figures from the stage's own report, with placement parasitics::

    worst slack max -0.5
    worst slack min -85.7
    tns max -1.2
    Clock clk   294.1 setup skew
    Clock pclk  106.1 setup skew
    Design area 13752 um^2 52% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04 (placement)
     - run 05 (clock tree)
   * - setup WNS at SS (ps)
     - +15.1
     - -0.5
   * - hold WNS at FF (ps)
     - not run
     - -85.7 after repair (-118.5 before)
   * - hold buffers
     - 0
     - 10,600
   * - cells with taps and macros
     - 78,258
     - 91,232
   * - utilisation
     - 47.3%
     - 52%

Two faults showed here. Hold repair found 12,047 failing endpoints, nearly all scan inputs (``SI``) fed by the
previous flop of a chain, and 10,600 buffers still left -85.7 ps. The cause is the clock skew of 294 ps between deep
gated branches (``u_ifft.hold`` at 505 ps) and shallow ones (218 ps), not the chain order: a chain link has almost no
delay of its own, so every picosecond of skew between neighbours must be bought back with buffers. Second, the
placement left ``scan_en`` and ``test_mode`` unbuffered (175 ns of slew on the flops' ``SE`` pins), because repair
skips nets under case analysis, and one tie cell drove every constant of the netlist. The placement script now
repairs both (3dd047d, tested on the run 04 database: no electrical violation left, 11.8 ps of setup slack).

The outline of RTL freeze (75212cf) was derived from this run's 13,752 um\ :sup:`2`. The skew, and so the hold
buffers, are open.
