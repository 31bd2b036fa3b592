Sign-off S12 and layout R12
===========================

S12 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
d9315a0, with an empty build folder and an empty ``HOME``. It synthesized
the RTL at ``clk`` 7.69 ns (the netlist equals release 2.0's byte for
byte), built the layout R12 (the same DEF, byte for byte, as ``make all``
gave in the working folder), repaired it on extracted parasitics, streamed
it, wrote the views at both grades, rebuilt release 1.1's floorplan in a
worktree, and signed R12 off with ``signoff/ondes_plx.toml`` at 117.5 MHz
and ``signoff/ondes_plx_130.toml`` at 130 MHz, followed by the own checks,
the grid current at the 130 MHz workload and the views compared at both
grades. It took 72 minutes. It is the sign-off of release 2.1.

::

  signoff 1.6d: ondes_plx (block, ihp-sg13g2); logs in build/signoff/ondes_plx
  PASS  bench        17 of 17 items passed, 27 s
  PASS  equiv        6 of 6 items passed, 146 s
  PASS  frozen       4 of 4 items passed, 224 s
  PASS  power        5 of 5 items passed, 462 s
  PASS  lvs          12 of 12 items passed, 778 s
  PASS  drc          3 of 3 items passed, 1922 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 22 s
  SIGNOFF PASS ondes_plx: 31 passed; not applicable: rebuilt, levels, record
  signoff 1.6d: ondes_plx_130 (block, ihp-sg13g2); logs in build/signoff/ondes_plx_130
  PASS  bench        17 of 17 items passed, 24 s
  PASS  equiv        6 of 6 items passed, 118 s
  PASS  frozen       4 of 4 items passed, 172 s
  PASS  power        5 of 5 items passed, 350 s
  PASS  lvs          12 of 12 items passed, 609 s
  PASS  drc          3 of 3 items passed, 1717 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 20 s
  SIGNOFF PASS ondes_plx_130: 31 passed; not applicable: rebuilt, levels, record
  clock_trunks: PASS, 630 trunk nets on Metal4/Metal5 with rule clock_trunk
  grid_current: PASS, 583875 segments and vias within their limits
  spare cells: PASS
  lef_pins: 321 pins with other antenna figures
  lef_pins: PASS, 359 pins with the same direction, layer and shape
  route_overflow: PASS, 4 global routes without overflow
  own-checks: PASS, 11 checks
  views_compare: func window, clk_reg early by at most 0.36 ns, set by hold from clk_reg to clk at fast (0.3877 ns)
  views_compare: func window, clk_reg late by at most 0.61 ns, set by hold from clk to clk_reg at fast (0.6398 ns)
  views_compare: func130 window, clk_reg early by at most 0.36 ns, set by hold from clk_reg to clk at fast (0.3877 ns)
  views_compare: func130 window, clk_reg late by at most 0.61 ns, set by hold from clk to clk_reg at fast (0.6398 ns)
  views_compare: func and func130 windows keep the promise of 0.27 ns early and 0.45 ns late

Routing and the repair stage
----------------------------

Every global route of R12's flow reads no gcell over the derated capacity:
the route stage's first route and its route after repair, the repair
stage's round and the trunk ECO's round, and every detailed route leaves no
violation (``make route-overflow`` in the own checks). The cause of release
2.0's overflow, the floorplan change that closed it, the crossing counts
and the attempts are in ``route_r12.rst``, with the repair stage's figures
at both corners and the estimate against extraction on the worst path of
each class. The repair stage took 41 s. CI (``.ci/run``, clean clone,
empty ``HOME``) passed 13 of 13 steps on commit e817aaf in 608 s of steps,
the flow step 224 s of them, while S12 ran beside it, against the aim of
20 minutes.

SRAM clock terms
----------------

The clock tree stage built each SRAM's clock term (its log, at placement
parasitics) at least as large as the plan's (``doc/plan.rst``, Timing
budget). The terms moved with the new floorplan. The worst read of any
SRAM meets 7.69 ns with +0.320 ns at sign-off (state bank 1).

.. list-table::
   :header-rows: 1

   * - SRAM port
     - planned (ns)
     - built on R12 (ns)
     - built on R11 (ns)
   * - state banks 0 to 3, A
     - 0.25
     - 0.40, 0.30, 0.47, 0.38
     - 0.29 to 0.45
   * - history lane 0, A and B
     - 0.10
     - 0.26, 0.27
     - 0.13 to 0.45 over the history ports
   * - history lane 1, A and B
     - 0.10
     - 0.18, 0.17
     -
   * - history lane 2, A and B
     - 0.10
     - 0.45, 0.43
     -
   * - history lane 3, A and B
     - 0.10
     - 0.40, 0.38
     -
   * - plot FIFO
     - leaf
     - leaf
     - leaf

Worst paths
-----------

The tables come from sign-off's own reports (``make signoff-paths``).

.. list-table:: 117.5 MHz, Setup, func, slow_1p08V_125C (worst 5 of 25 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[57]$_DFF_P_``
     - setup (clk)
     - +1.140
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[51]$_DFF_P_``
     - setup (clk)
     - +1.144
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[58]$_DFF_P_``
     - setup (clk)
     - +1.144
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[60]$_DFF_P_``
     - setup (clk)
     - +1.145
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[53]$_DFF_P_``
     - setup (clk)
     - +1.145

.. list-table:: 117.5 MHz, Hold, func, fast_1p32V_m40C (worst 5 of 20 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``m_plot_tready``
     - ``plot_out.count_plot_sent$_DFF_PP0_``
     - hold (clk)
     - +0.030
   * - ``m_plot_tready``
     - ``plot_out.rdata_valid$_DFF_PP0_``
     - hold (clk)
     - +0.038
   * - ``video_in.beat_high[37]$_DFF_PP0_``
     - ``g_lane[2].cfar.sample_q[1][4]$_DFF_PP0_``
     - hold (clk)
     - +0.041
   * - ``m_plot_tready``
     - ``plot_out.skid_count[1]$_DFF_PP0_``
     - hold (clk)
     - +0.045
   * - ``video_in.beat_high[36]$_DFF_PP0_``
     - ``g_lane[2].cfar.sample_q[1][4]$_DFF_PP0_``
     - hold (clk)
     - +0.045

.. list-table:: 117.5 MHz, Setup, shift, slow_1p08V_125C (worst 5 of 20 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``scan_lockup_0_1``
     - ``detect.slot[0].record[61]$_DFF_P_``
     - setup (clk)
     - +21.950
   * - ``sync_reg_reset.stages[1]$_DFF_PN0_``
     - ``scan_lockup_0_1``
     - setup (clk_reg)
     - +24.285
   * - ``ssr_valid``
     - ``ssr_cdc.ssr_ready$_DFF_PP0_``
     - setup (ssr_clk)
     - +26.478
   * - ``ssr_valid``
     - ``ssr_cdc.write_bin[3]$_DFF_PP0_``
     - setup (ssr_clk)
     - +27.080
   * - ``ssr_valid``
     - ``ssr_cdc.write_gray[3]$_DFF_PP0_``
     - setup (ssr_clk)
     - +27.080

.. list-table:: 130 MHz, Setup, func, slow_1p08V_125C (worst 5 of 25 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[57]$_DFF_P_``
     - setup (clk)
     - +0.320
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[51]$_DFF_P_``
     - setup (clk)
     - +0.324
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[58]$_DFF_P_``
     - setup (clk)
     - +0.324
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[60]$_DFF_P_``
     - setup (clk)
     - +0.325
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[53]$_DFF_P_``
     - setup (clk)
     - +0.325

.. list-table:: 130 MHz, Hold, func, fast_1p32V_m40C (worst 5 of 20 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``m_plot_tready``
     - ``plot_out.count_plot_sent$_DFF_PP0_``
     - hold (clk)
     - +0.030
   * - ``m_plot_tready``
     - ``plot_out.rdata_valid$_DFF_PP0_``
     - hold (clk)
     - +0.038
   * - ``video_in.beat_high[37]$_DFF_PP0_``
     - ``g_lane[2].cfar.sample_q[1][4]$_DFF_PP0_``
     - hold (clk)
     - +0.041
   * - ``m_plot_tready``
     - ``plot_out.skid_count[1]$_DFF_PP0_``
     - hold (clk)
     - +0.045
   * - ``video_in.beat_high[36]$_DFF_PP0_``
     - ``g_lane[2].cfar.sample_q[1][4]$_DFF_PP0_``
     - hold (clk)
     - +0.045

Setup at both clocks is led by state bank 1's read, with the clock term
above. Hold at both clocks is led by the input ``m_plot_tready`` into
``plot_out.count_plot_sent`` (+0.030 ns at the fast corner, against the
port budget's zero minimum delay), then a sample from ``video_in`` into lane
2's CFAR; R11's worst, ``s_video_tuser`` into ``video_in.dwell_az``, is no
longer among the five. Hold at the slow corner is +0.160 ns.

Power at both clocks
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 117.5 MHz
     - 130 MHz
     - release 2.0 (S11), 117.5 and 130 MHz
   * - power at the workload
     - 47.61 mW
     - 52.67 mW
     - 47.97 and 53.07 mW
   * - sequential
     - 19.70 mW
     - 21.79 mW
     - 19.76 and 21.87 mW
   * - clock
     - 7.13 mW
     - 7.88 mW
     - 7.11 and 7.86 mW
   * - combinational
     - 4.45 mW
     - 4.92 mW
     - 4.77 and 5.28 mW
   * - macros
     - 16.34 mW
     - 18.07 mW
     - 16.33 and 18.06 mW
   * - static IR drop
     - 0.064% (0.77 mV)
     - 0.071% (0.85 mV)
     - 0.07% (0.80 and 0.89 mV)
   * - grid current, worst of the limit
     - 35.2% (Metal1, 0.247 mA/um)
     - 39.0% (Metal1, 0.273 mA/um)
     - 21.4% and 23.7%

The bar at 130 MHz is 54.0 mW. The leakage is 0.013 mW. The grid current
rises because its worst segment is now a minimum-width Metal1 piece at
(956.2, 382.5) um, beside bank 2, which carries 0.040 mA at 117.5 MHz; the
limit is 70% of the LEF's current density.

``clk_reg`` window
------------------

The views read hold at +0.388 ns from ``clk_reg`` to ``clk`` and +0.640 ns
from ``clk`` to ``clk_reg`` at the fast corner, in the 117.5 MHz and the
130 MHz models alike, so the window is 0.36 ns early and 0.61 ns late at
both clocks (``make views-compare``, which now fails under 0.27 ns early or
0.45 ns late; release 2.0 0.38 and 0.59 ns). The flow's final check read
+0.098 ns over the 0.34 ns floor into ``clk`` and +0.158 ns over the
0.52 ns floor into ``clk_reg``, timed as the views time it.

Own checks and other figures
----------------------------

The own checks passed at both clocks: the clock trunk report (630 of 630
nets), clock-pin slew (0.275 ns at most), grid current at both workloads
(above), the scan shift simulation through all eight chains, the
four-state reset run, the TopMetal2 spacing, the L's utilization, the clock
gating report (6,339 of 8,173 flip-flops behind 112 gates, 77.6%, every
ungated group listed), the spare report (119 complete groups, farthest
cell 198.9 um, 90% within 117.3 um, revision 0x02), the LEF pins against
release 2.0's and the route overflow. The cell split gives 45,744 placed
cells in 884,598 um2 (limit 897,618 um2); synthesis gave 32,419 cells.
The placed timing with the planned SRAM clock terms is +0.182 ns at
7.69 ns (limit -0.38 ns). Coverage is 99.83% of lines and 99.77% of
branches, and 28 of 30 mutants and 19 of 20 control mutants are caught
with the extra testbench, at both grades; the locked bench alone was not
measured again.

``make test-own-checks``, which damages each own check's input and expects
it to fail, ran after S12 in the same clone: 16 of 16 tests passed once the
spare report's test was given the layout's revision, 0x02. Before that it
failed 3 of its 28 cases on R12, because it took 0x01 unless told, a fault
since release 2.0 moved the revision, whose records give no run of these
tests.

Pictures
--------

``runs/layout.png`` is R12 (``make layout-picture``), and
``runs/congestion_r12.png`` shows its first global route with no gcell
over (``make pnr-congestion-map``).

What was not run or failed
--------------------------

* Nothing failed.
* The density rules were not run, since no metal fill was added.
* No ECO was made on the new base, so the spare cells and revision pairs
  were checked by the spare report alone.
* The timing views were compared with the block's own timing in S12 and
  read back in an empty top after it, in the same clone (``make
  views-readback``, not part of ``make signoff``). Setup is met in every
  session but the 130 MHz slow one, where ``m_plot_tdata[5]`` misses by
  0.097 ns because the empty top has no clock tree (release 2.0's views
  miss by 0.146 ns there; ``doc/integration.rst``, Reading the views back).
  No chip-level timing was run with them.
* The mutant count by the locked bench alone, without the extra
  testbench, was not measured in S12 (18 of 20 in S11, on the same RTL).
