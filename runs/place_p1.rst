Placement P1
============

The first placement of the full netlist (37,014 cells at ``LANES`` = 4 and
nine SRAMs) on the L-shaped floorplan missed the placed-timing target of
-0.43 ns in func by 0.56 ns. Shift met with a wide margin.

::

  -0.982  sync_ssr_read_reset.stages[1] -> ssr_cdc.sync_read_alive.{meta,q}/RESET_B  (recovery)
  +0.632  video_in.cfg_guard[*] -> g_lane[*].cfar.lag_sum
  +0.747  history RAM DOUT -> u_history.a_rdata
  +0.752  bank DOUT -> detect.bank[*].ram.rdata

The only failing path was the release of the SSR FIFO's read-side reset, a
``clk`` signal, into the ``ssr_clk`` synchronizer that tells the write side
the read side is alive. The two clocks have no phase relation, so a
recovery check between them is meaningless. The synchronizer's input is 0
while that reset is released, so a late release cannot resolve to a wrong
value. The path was given the same bound as the other SSR crossings, one
``clk`` period with ``-ignore_clock_latency`` and no hold check. Every other
path had at least 0.63 ns of slack.

The SRAM read registers were fixed at the pin edges before placement. An
earlier trial without that step had the bank read path at -1.01 ns, because
timing-driven placement pulled the registers up to 1 mm toward their loads.

Not run: clock tree, routing, hold, extraction.
