Run 12: a clock tree of leaf drivers under one trunk
=====================================================

Run 09's tree had 275 ps of skew at SS by ``report_clock_skew``, needed 8,609 hold buffers after it (about a tenth
of the placed cells), left the ungated output register ``u_out_stage.out_odd_valid`` 73 ps after the mean arrival
(sign-off allows 44.4 ps), and had 32 clock pins over the 60 ps clock slew at TT. Its log shows why::

   [INFO CTS-0011] Clock net "clk" for macros has 178 sinks.
   [INFO CTS-0011] Clock net "clk_regs" for registers has 177 sinks.
   486.6 source latency u_ifft.hold[1] / -219.4 target latency _140379__part6/CLK
   [INFO RSZ-0046] Found 10732 endpoints with hold violations.
   u_out_mem.u_macro: clock buffer on delaynet_9_clk, 70.0 um away

The tree builder put the 164 clock gates on a tree of their own, as if they were macros, and gave each gate's net
a subtree of two or three buffers even at 24 registers. Gated and ungated registers therefore met at very
different depths, and a shift link between two flops of one chain often crossed two subtrees, so the skew of the
whole tree fell on paths that have almost no delay of their own.

Fix
---

``flow/cts.tcl`` was rewritten (commit 40f744a):

- The 60 ps clock slew is set with ``set_max_transition -clock_path`` before the tree is built, at every corner.
- The scan chains are traced from each SI pin. Each clock branch's flops are cut along their chain into leaf groups
  of at most 20 flops within 20 um, so chain neighbours and neighbouring delay-line stages share a leaf.
- Each gated group gets a copy of its clock gate at its centre, sized by load (ICGx2, ICGx3 or ICGx5), and each
  ungated group a buffer (BUFx4 or BUFx6f). Each memory gets a BUFx12f 2 um in front of its clock pins.
- ``clock_tree_synthesis -clk_nets {clk pclk}`` builds only the port nets over these leaves, on BUFx6f, BUFx12f and
  BUFx16f, so every register and memory lies one cell below one balanced trunk.
- The rewiring of clock-gate pins, the memories' hook-up after the tree and the rounds of delay buffers at port
  registers were removed.
- The scan-enable and test-mode trees are repaired with their case analysis lifted, as at placement.
- The hold margin of the stage is 10 ps, as at global route. A shift link inside one leaf keeps 10 to 20 ps of hold
  slack at FF from the flop's own clock-to-output, so a 20 ps margin still put a buffer on almost every such link
  (7,939 buffers); 10 ps needed 1,469.

``scripts/check_clocks.py`` now also reports the hold-buffer count and the clock slew at TT, and fails on any clock
pin over 60 ps. On run 09's tree it failed: 34 pins over 60 ps, worst 181.3 ps at ``u_ifft.u_stage_3.pending/CLK``.

Result
------

The tree was built on run 09's placement in scratch folders at four threads, and taken through global route with
repair. Figures marked "check" are from ``scripts/check_clocks.py``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 12
   * - register skew at SS, FF and TT (check)
     - 162.3, 125.3, 138.4 ps
     - 75.8, 64.7, 68.1 ps
   * - mean insertion delay at SS and FF (check)
     - 480.7, 325.6 ps
     - 402.5, 291.8 ps
   * - ``report_clock_skew`` on ``clk``
     - 274.6 ps
     - 107.6 ps (it counts one leaf delay, measured to a clock gate's pin)
   * - hold buffers after the tree
     - 8,609
     - 1,469
   * - setup and hold after the tree
     - -1.2, -47.3 ps
     - +3.2, +4.1 ps
   * - worst port register from the mean at SS (check)
     - +60.0 ps (``out_odd_valid``)
     - +24.5 ps
   * - clock slew at TT
     - 34 pins over 60 ps, worst 181.3 ps
     - worst 41.3 ps
   * - buffers added at global route (hold, setup)
     - 405, 51
     - 86, 24
   * - setup and hold after global route
     - -2.6, +6.7 ps
     - -0.9, +3.2 ps
   * - global-route overflow, wire length
     - 0, 542,963 um
     - 0, 533,048 um
   * - cell area after the tree
     - 13,758 um\ :sup:`2`
     - 13,196 um\ :sup:`2`

The tree now has 1,113 clock-gate copies, against 164 gates, for 278 um\ :sup:`2`. Leaf groups of one to eight
flops are clocked 10 to 20 ps earlier than full ones, and merging them is left open. The tree builder's own levels
spread the leaf inputs over 306 to 347 ps at SS. The scan trace passes only buffers, inverters and hold cells
between flops. No detailed route was run on this tree in these trials; the release run (run 15) is the first.
