Sign-off S11 and layout R11
===========================

S11 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
30d64ff, with an empty build folder. It synthesized the RTL at ``clk``
7.69 ns, built the layout R11 (the same DEF, byte for byte, as ``make all``
gave in the working folder), streamed it, wrote the views at both grades,
rebuilt release 1.1's floorplan in a worktree, and signed R11 off with
``signoff/ondes_plx.toml`` at 117.5 MHz and ``signoff/ondes_plx_130.toml``
at 130 MHz, followed by the own checks, the grid current at the 130 MHz
workload and the views compared at both grades. It is the sign-off of
release 2.0.

::

  signoff 1.6d: ondes_plx (block, ihp-sg13g2); logs in build/signoff/ondes_plx
  PASS  bench        17 of 17 items passed, 28 s
  PASS  equiv        6 of 6 items passed, 116 s
  PASS  frozen       4 of 4 items passed, 182 s
  PASS  power        5 of 5 items passed, 355 s
  PASS  lvs          12 of 12 items passed, 618 s
  PASS  drc          3 of 3 items passed, 1675 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 19 s
  SIGNOFF PASS ondes_plx: 31 passed; not applicable: rebuilt, levels, record
  signoff 1.6d: ondes_plx_130 (block, ihp-sg13g2); logs in build/signoff/ondes_plx_130
  PASS  bench        17 of 17 items passed, 22 s
  PASS  equiv        6 of 6 items passed, 119 s
  PASS  frozen       4 of 4 items passed, 193 s
  PASS  power        5 of 5 items passed, 405 s
  PASS  lvs          12 of 12 items passed, 709 s
  PASS  drc          3 of 3 items passed, 1778 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 21 s
  SIGNOFF PASS ondes_plx_130: 31 passed; not applicable: rebuilt, levels, record
  clock_trunks: PASS, 597 trunk nets on Metal4/Metal5 with rule clock_trunk
  grid_current: PASS, 578034 segments and vias within their limits
  PASS clock gating: 6339 of 8173 flip-flops behind 112 gates, 0 ungated groups without a reason, 0 unused reasons, 0 clock traces that end elsewhere, 0 gates wit
  spare cells: PASS
  lef_pins: 326 pins with other antenna figures
  lef_pins: PASS, 359 pins with the same direction, layer and shape
  own-checks: PASS, 10 checks
  grid_current: PASS, 578034 segments and vias within their limits
  views_compare: func window, clk_reg early by at most 0.38 ns, set by hold from clk_reg to clk at fast (0.4073 ns)
  views_compare: func window, clk_reg late by at most 0.59 ns, set by hold from clk to clk_reg at fast (0.6187 ns)
  views_compare: func130 window, clk_reg early by at most 0.38 ns, set by hold from clk_reg to clk at fast (0.4073 ns)
  views_compare: func130 window, clk_reg late by at most 0.59 ns, set by hold from clk to clk_reg at fast (0.6187 ns)

Three runs came before it on the same flow. S8 (commit 4bba747, layout R9)
signed off 117.5 MHz and then stopped the 130 MHz configuration on every
check with "there is no file build/grade_130/design.json": the ``signoff``
rule named the design description before the variable was defined, so
make never built it (mended in a2f8ea5). S9 (commit a2f8ea5, R9 again, byte
for byte) gave SIGNOFF PASS at both grades: 31 passed each, setup +1.107 ns
at 8.51 ns and +0.287 ns at 7.69 ns, hold +0.043 ns, power 48.34 mW and
53.47 mW, with every own check. CI on that commit then ran its proof of
the stitched netlist for over 20 minutes without an answer, because the
setup repair at placement had rebuilt 49 cones of logic. S10 (commit
fc3e2b8, layout R10, the placement repair keeping the logic's form) gave
SIGNOFF PASS at both grades too (setup +1.135 and +0.315 ns, hold +0.009
ns, power 47.97 and 53.06 mW) and CI passed 12 of 12 in 9 minutes, but
its views read a ``clk_reg`` window of 0.21 ns early against the promised
0.27 ns. R11 mends that (``route_r11.rst``).

Timing plan and clock terms
---------------------------

The plan (``doc/plan.rst``, Timing budget) budgets each SRAM's read from
release 1.3's routed paths at 7.69 ns (run T1) and plans a clock term for
it. The clock tree stage built the terms below (its log, at placement
parasitics). Run T4 timed R11 again with sign-off's parasitics at both clocks
(``scripts/grade_paths.tcl`` and ``scripts/sram_terms.py``, the project's timer, which reads about 0.05
ns less slack than sign-off): the term there is the read register's early
clock less the SRAM's late clock plus the common path's credit, on the
worst read of each port. The last two columns give what the term takes
from, the setup slack into the SRAM's inputs at 7.69 ns and the read
registers' hold at the fast corner. All figures are in ns.

.. list-table::
   :header-rows: 1

   * - SRAM port
     - term planned
     - term built (stage log)
     - term (T4)
     - read slack at 7.69 ns (T4)
     - read slack at 8.51 ns (T4)
     - input setup at 7.69 ns (T4)
     - read hold, fast (T4)
   * - state bank 0
     - 0.25
     - 0.43
     - +0.404
     - +0.314
     - +1.134
     - +5.418
     - +1.891
   * - state bank 1
     - 0.25
     - 0.29
     - +0.404
     - +0.333
     - +1.153
     - +5.493
     - +1.934
   * - state bank 2
     - 0.25
     - 0.45
     - +0.424
     - +0.349
     - +1.169
     - +5.464
     - +1.884
   * - state bank 3
     - 0.25
     - 0.38
     - +0.520
     - +0.413
     - +1.233
     - +4.256
     - +1.859
   * - history 0, port A
     - 0.10
     - 0.33
     - +0.336
     - +0.868
     - +1.688
     - +3.889
     - +1.696
   * - history 0, port B
     - 0.10
     - 0.13
     - +0.313
     - +0.813
     - +1.633
     - +4.008
     - +1.735
   * - history 1, port A
     - 0.10
     - 0.22
     - +0.337
     - +0.812
     - +1.632
     - +3.228
     - +1.556
   * - history 1, port B
     - 0.10
     - 0.17
     - +0.272
     - +0.857
     - +1.677
     - +3.964
     - +1.661
   * - history 2, port A
     - 0.10
     - 0.42
     - +0.467
     - +1.550
     - +2.370
     - +3.655
     - +1.478
   * - history 2, port B
     - 0.10
     - 0.45
     - +0.588
     - +1.551
     - +2.371
     - +4.129
     - +1.506
   * - history 3, port A
     - 0.10
     - 0.42
     - +0.436
     - +0.776
     - +1.596
     - +4.103
     - +1.647
   * - history 3, port B
     - 0.10
     - 0.44
     - +0.424
     - +0.930
     - +1.750
     - +4.679
     - +1.581
   * - plot FIFO
     - leaf
     - leaf
     - -0.300
     - +1.019
     - +1.839
     - +2.406
     - +1.661

Every read meets 7.69 ns, state bank 0's with the least slack (+0.314 ns
in T4). The state banks are fed from level 3 or 4 of the ``clk`` tree or from a
leaf net, the history ports from leaf nets of the west arm and one level 4
net, each by a ``sg13g2_buf_8`` beside its feed's driver. The plot FIFO
stays on a leaf, and its read passes by 1.0 ns. The stage's
estimate and T4 differ by up to 0.2 ns, since the stage times the tree at
placement parasitics and T4 after routing.

Worst paths
-----------

The sign-off reports give five paths a group. These are the worst setup
paths at the slow corner and hold paths at the fast corner, in ``func``,
at each clock (``scripts/signoff_paths.py`` on S11's timing folders).

At 117.5 MHz (``build/signoff/ondes_plx``):

.. list-table:: Setup, func, slow_1p08V_125C (worst 5 of 25 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``detect.bank[0].ram.memory``
     - ``detect.bank[0].ram.rdata[0]$_DFF_P_``
     - setup (clk)
     - +1.153
   * - ``detect.bank[0].ram.memory``
     - ``detect.bank[0].ram.rdata[1]$_DFF_P_``
     - setup (clk)
     - +1.156
   * - ``detect.bank[0].ram.memory``
     - ``detect.bank[0].ram.rdata[3]$_DFF_P_``
     - setup (clk)
     - +1.163
   * - ``detect.bank[0].ram.memory``
     - ``detect.bank[0].ram.rdata[2]$_DFF_P_``
     - setup (clk)
     - +1.168
   * - ``detect.bank[0].ram.memory``
     - ``detect.bank[0].ram.rdata[4]$_DFF_P_``
     - setup (clk)
     - +1.168

.. list-table:: Hold, func, fast_1p32V_m40C (worst 5 of 20 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``s_video_tuser[19]``
     - ``video_in.dwell_az[8]$_DFF_PP0_``
     - hold (clk)
     - +0.024
   * - ``s_video_tuser[15]``
     - ``video_in.dwell_az[4]$_DFF_PP0_``
     - hold (clk)
     - +0.029
   * - ``s_video_tuser[16]``
     - ``video_in.dwell_az[5]$_DFF_PP0_``
     - hold (clk)
     - +0.030
   * - ``s_video_tuser[18]``
     - ``video_in.dwell_az[7]$_DFF_PP0_``
     - hold (clk)
     - +0.033
   * - ``s_video_tuser[22]``
     - ``video_in.dwell_az[11]$_DFF_PP0_``
     - hold (clk)
     - +0.036


At 130 MHz (``build/signoff/ondes_plx_130``):

.. list-table:: Setup, func, slow_1p08V_125C (worst 5 of 25 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``detect.bank[0].ram.memory``
     - ``detect.bank[0].ram.rdata[0]$_DFF_P_``
     - setup (clk)
     - +0.334
   * - ``detect.bank[0].ram.memory``
     - ``detect.bank[0].ram.rdata[1]$_DFF_P_``
     - setup (clk)
     - +0.336
   * - ``detect.bank[0].ram.memory``
     - ``detect.bank[0].ram.rdata[3]$_DFF_P_``
     - setup (clk)
     - +0.343
   * - ``detect.bank[0].ram.memory``
     - ``detect.bank[0].ram.rdata[2]$_DFF_P_``
     - setup (clk)
     - +0.348
   * - ``detect.bank[0].ram.memory``
     - ``detect.bank[0].ram.rdata[4]$_DFF_P_``
     - setup (clk)
     - +0.348

.. list-table:: Hold, func, fast_1p32V_m40C (worst 5 of 20 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``s_video_tuser[19]``
     - ``video_in.dwell_az[8]$_DFF_PP0_``
     - hold (clk)
     - +0.024
   * - ``s_video_tuser[15]``
     - ``video_in.dwell_az[4]$_DFF_PP0_``
     - hold (clk)
     - +0.029
   * - ``s_video_tuser[16]``
     - ``video_in.dwell_az[5]$_DFF_PP0_``
     - hold (clk)
     - +0.030
   * - ``s_video_tuser[18]``
     - ``video_in.dwell_az[7]$_DFF_PP0_``
     - hold (clk)
     - +0.033
   * - ``s_video_tuser[22]``
     - ``video_in.dwell_az[11]$_DFF_PP0_``
     - hold (clk)
     - +0.036


The worst setup paths at both clocks are state bank reads. At 130 MHz
the history reads and the port paths follow with more slack: in T4,
``m_plot_tready`` into the output clock gate ``gate_head`` +0.810 ns,
``s_video_tlast`` and ``s_video_tvalid`` into ``video_in``'s clock gates
+1.166 and +0.721 ns (on release 1.3's layout at 7.69 ns: -0.286 ns into
``gate_tail``, -0.028 and +0.069 ns, run T1). Hold is the same at both clocks, led by
``s_video_tuser`` into ``video_in.dwell_az`` (+0.024 ns, table above).

RTL changes and their proofs
----------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
     - proof
   * - 9fe198f
     - release 1.3's ECO merged into the sources: ``keep_second`` on the
       plot output's pointer, plot count and clear-busy loads, revision
       0x02, with the tests
     - review row F1
     - the twelve bench runs and the unit sweep; the fault
       ``keep_first_loads`` turns the bench from pass to fail (S11, both
       configurations)
   * - b1fda3b
     - ``m_plot_tready``, ``s_video_tlast`` and ``s_video_tvalid`` pick
       among results formed from registered state; the azimuth difference
       uses a parallel-prefix subtract
     - T1 at 7.69 ns: -0.286 ns into ``plot_out.gate_tail``, -0.194 ns into
       ``plots_held``, -0.028 ns from ``s_video_tlast``, -0.130 ns into the
       former's ``difference[15]``
     - ``make eq-frozen``, EQUIVALENT against 9fe198f (every register
       kept); ``make test``; coverage and mutants (S11)

Power at both clocks
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 117.5 MHz
     - 130 MHz
     - release 1.3 (S7)
   * - power at the workload
     - 47.97 mW
     - 53.07 mW
     - 47.81 mW
   * - sequential
     - 19.76 mW
     - 21.87 mW
     - 19.62 mW
   * - clock
     - 7.11 mW
     - 7.86 mW
     - 7.02 mW
   * - combinational
     - 4.77 mW
     - 5.28 mW
     - 4.83 mW
   * - macros
     - 16.33 mW
     - 18.06 mW
     - 16.34 mW
   * - static IR drop
     - 0.07% (0.80 mV)
     - 0.07% (0.89 mV)
     - 0.11% (1.31 mV)
   * - grid current, worst of the limit
     - 21.4% (Metal1, 0.150 mA/um)
     - 23.7% (Metal1, 0.166 mA/um)
     - 53%

The 130 MHz bench and workload ran ``clk`` at 7.69 ns and ``clk_reg`` at
15.38 ns from ``build/grade_130/design.json``. The bar of 54.0 mW does not
grow with the clock: S7's 47.81 mW scales to 52.9 mW at 130 MHz, and the
grade's buffers, sizes and clock stages added 0.17 mW to that, of the
1.1 mW allowed. The leakage is 0.013 mW.

``clk_reg`` window
------------------

The views read hold at +0.407 ns from ``clk_reg`` to ``clk`` and +0.619 ns
from ``clk`` to ``clk_reg`` at the fast corner, in the 117.5 MHz and the
130 MHz models alike, so the window is 0.38 ns early and 0.59 ns late at
both clocks (``make views-compare``, S11; promised 0.27 and 0.45 ns, release
1.3 0.31 and 0.58 ns).

Own checks
----------

The own checks passed at both clocks: the clock trunk report (597 of 597 nets), clock-pin slew (0.320 ns at most), grid current at the 117.5 MHz workload (21.4% of the limit) and at the 130 MHz one (23.7%), the scan shift simulation through all eight chains, the four-state reset run, the TopMetal2 spacing, the L's utilization (54.69%), the clock gating report (77.6%), the spare report (104 complete groups, farthest cell 200.0 um, revision 0x02) and the LEF pins against release 1.3's (326 pins with other antenna figures, every pin's layer and shape the same). The cell split gives 45,958 placed cells in 883,413 um2, under release 1.0's 897,618 um2.

Attempts and picture
--------------------

The attempts that led to R11, with their causes and results, are in
``route_r11.rst``. ``runs/layout.png`` is R11 (``make layout-picture``), and
``runs/congestion_r11.png`` shows its global route with the edges over at
lane 2's north-east corner (``make pnr-congestion-map``).

What was not run or failed
--------------------------

* The global route overflows three gcell edges after repair, one of them by
  two tracks and the others by one (``signoff/pending``, ``routing_overflow``).
* The density rules were not run, since no metal fill was added.
* No ECO was made on the new base, so the spare cells and revision pairs
  were checked by the spare report alone.
* The timing views were compared with the block's own timing and read back
  in an empty top; no chip-level timing was run with them.
