Route R1
========

R1 is the first pass from the placed design through scan stitching, the
clock trees, routing, fill and the GDS, on commit 5e8e494 with the router's
crosstalk repair turned off. The flow takes about two minutes on eight
threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup func (ns)
     - hold func (ns)
     - setup shift (ns)
     - hold shift (ns)
     - overflow
     - router markers
     - cell area (um2)
   * - place
     - -0.652
     - -0.301
     - +26.88
     - -0.301
     -
     -
     - 844,170
   * - stitch
     - +0.382
     - -0.279
     - +22.60
     - -0.279
     -
     -
     - 847,477
   * - cts
     - +0.545
     - -0.009
     - +22.80
     - -0.009
     -
     -
     - 876,780
   * - shift_hold
     - +0.545
     - +0.049
     - +22.80
     - +0.049
     -
     -
     - 878,376
   * - route
     - +0.473
     - +0.020
     - +23.01
     - +0.020
     - 0
     - 66
     - 894,686

Setup is at the slow corner and hold at the fast corner. Before the clock
tree the figures use the placer's wire estimate and ideal clocks, so hold is
not meaningful there. With the crosstalk repair off, the placement stage no
longer buffers long nets on its own, and its report read -0.652 ns on the
broadcast of ``video_in.cell_first`` to the lanes (a 2.2 ns slew on a
``nor2_1``). The timing repair of the stitching stage, still before the
clock tree, brings it to +0.382 ns, inside the placed-timing target.

::

  setup  +0.473  video_in.cfg_guard[2] -> g_lane[1].cfar.lag_sum[0][20]
  hold   +0.020  SRAM A_DIN and A_WEN inputs of the history RAMs

The hold figures include a 0.15 ns margin on the SRAM clock pins. The 66
markers of the router's own check are all SSR pins at the notch edge,
where that router counts the notch as an obstruction. The sign-off
command's routing check reads the notch as outside the die and passes them.

Scan: seven chains of 1,105 or 1,106 flops on ``clk`` and ``clk_reg`` with
one lockup latch each, and one chain of 437 flops on ``ssr_clk``. A chain
that mixed ``ssr_clk`` and ``clk`` was timed in func as a crossing and
failed by 2.15 ns, so ``ssr_clk`` has a chain of its own.

Not run in this record: the whole sign-off, which has a record of its own.
