Sign-off S16 and layout R14
===========================

S16 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
d056a93, with an empty build folder and an empty ``HOME``. It synthesized
the RTL of release 2.4 at ``clk`` 7.69 ns, built the layout R14 (the same
final DEF, byte for byte, as the build in the working folder on the same
sources), repaired it on extracted parasitics, wrote the final DEF through
the new read-back step, streamed it, wrote the views at both grades,
rebuilt release 1.1's floorplan in a worktree, signed R14 off with
``signoff/ondes_plx.toml`` at 117.5 MHz and ``signoff/ondes_plx_130.toml``
at 130 MHz, and ran the own checks, the grid current at the 130 MHz
workload, the views compared at both grades and the trial revision change.
It took 147 minutes, 13 of them beside a CI run. It is the sign-off of
release 2.4.

::

  signoff 1.6d: ondes_plx (block, ihp-sg13g2); logs in build/signoff/ondes_plx
  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        17 of 17 items passed, 30 s
  PASS  parasitics   3 of 3 items passed, 149 s
  PASS  equiv        6 of 6 items passed, 172 s
  PASS  frozen       4 of 4 items passed, 261 s
  PASS  power        5 of 5 items passed, 428 s
  PASS  routing      6 of 6 items passed, 631 s
  PASS  lvs          12 of 12 items passed, 961 s
  PASS  drc          3 of 3 items passed, 2618 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       3 of 3 items passed, 35 s
  SIGNOFF PASS ondes_plx: 31 passed; not applicable: rebuilt, levels, record
  signoff 1.6d: ondes_plx_130 (block, ihp-sg13g2); logs in build/signoff/ondes_plx_130
  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        17 of 17 items passed, 32 s
  PASS  equiv        6 of 6 items passed, 153 s
  PASS  parasitics   3 of 3 items passed, 195 s
  PASS  frozen       4 of 4 items passed, 247 s
  PASS  power        5 of 5 items passed, 486 s
  PASS  routing      6 of 6 items passed, 530 s
  PASS  lvs          12 of 12 items passed, 830 s
  PASS  drc          3 of 3 items passed, 2567 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       3 of 3 items passed, 47 s
  SIGNOFF PASS ondes_plx_130: 31 passed; not applicable: rebuilt, levels, record
  clock_trunks: PASS, 656 trunk nets on Metal4/Metal5 with rule clock_trunk
  spare cells: PASS
  grid_current: PASS, 586168 segments and vias within their limits
  scan_shift: PASS, 8 chains shift with their lengths (1105, 1105, 1105, 1106, 1105, 1105, 1105, 437)
  lef_pins: 320 pins with other antenna figures
  lef_pins: PASS, 359 pins with the same direction, layer and shape
  route_overflow: PASS, 3 global routes without overflow
  reset-crossings: PASS
  own-checks: PASS, 12 checks
  views_compare: func window, clk_reg early by at most 0.33 ns, set by hold from clk_reg to clk at fast (0.3589 ns)
  views_compare: func window, clk_reg late by at most 0.58 ns, set by hold from clk to clk_reg at fast (0.6057 ns)
  views_compare: func130 window, clk_reg early by at most 0.33 ns, set by hold from clk_reg to clk at fast (0.3589 ns)
  views_compare: func130 window, clk_reg late by at most 0.58 ns, set by hold from clk to clk_reg at fast (0.6057 ns)
  views_compare: func and func130 windows keep the promise of 0.27 ns early and 0.45 ns late
  eco layers: PASS
  eco layers: FAIL (1 problems)
  revision-trial-damaged: PASS, the layer check fails on _01837_ with its stub on Metal3
  revision-trial: PASS
  signoff: every run and check passed

Function and tests
------------------

The RTL differs from release 2.3's (78e73de) in four places (commit
a6fd55f):

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/plx_video_in.sv``
     - the idle term of ready's ``taking`` gains ``!clear_pending``
   * - ``rtl/plx_reset_sync.sv``
     - a ``hold_n`` input that the stages take on the clock's edges; the
       test-mode bypass passes ``rst_n & hold_n``
   * - ``rtl/ondes_plx.sv``
     - both SSR synchronizers cleared by ``rst_n`` alone, with ``ssr_rst_n``
       on ``hold_n``; ``rst_n & ssr_rst_n`` is gone
   * - ``rtl/plx_ssr_cdc.sv``
     - the alive flag's ``ssr_clk`` synchronizer cleared by ``rst_n`` alone
       (new port ``block_rst_n``)

``REVISION`` is 0x05. The block testbench's ``config`` run gains three
rounds (commit cd63ba2): ``rst_n`` at 126 ns with ``CTRL.SOFT_CLEAR``
written as the AXI4-Lite port opens, once with a dwell waiting from the
release and once with none, and ``ssr_rst_n`` alone at its new minimum of
176 ns. On release 2.3's RTL, built with the same testbench in the working
folder and its own ``ID``, the run fails with these lines, beside the two
``ID`` reads:

::

  BENCH ERROR: s_video_tready high 519 clk edges after the release, during the clear
  BENCH ERROR: missing plot centroid 1616 az 1400 first 100 extent 2 dwells 2 amp 5058 ...
  BENCH ERROR: missing plot centroid 24000 az 1400 first 1500 extent 0 dwells 2 amp 3750 ...
  BENCH ERROR: s_video_tready high 519 clk edges after the release, during the clear
  BENCH ERROR: s_video_tready fell 520 clk edges after the release, before any dwell
  BENCH ERROR: STATUS.CLEAR_BUSY read 1 after s_video_tready had risen
  BENCH FAIL

On release 2.4's RTL the port opens 1,037 ``clk`` edges after the release
and every run passes at 8.51 and 7.69 ns. The first version of the test
stood in the ``resets`` run, whose case file is locked; S15 failed the lock
check on it (below).

Both configurations plant three faults. ``release_2_3_ready`` takes
``!clear_pending`` out again and is caught by the bench check (``config``),
and the other two are release 2.3's.

Reset-domain crossings
----------------------

``make reset-crossings`` on release 2.3's synthesized netlist (working
folder, the netlist of commit 78e73de) and on release 2.4's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3
     - release 2.4
   * - elements with a clear, all cleared by ``rst_n``
     - 4,296
     - 4,296
   * - elements that ``ssr_rst_n`` clears asynchronously
     - 40
     - 0
   * - sinks that take from them (violations)
     - 2,127
     - 0
   * - elements without a reset, not judged against ``rst_n``
     - 3,998
     - 3,998

The 2,127 violations of release 2.3 by sink: the reply store's 832 word
D pins and 832 word clock pins, the SSR FIFO's 416 word clock pins, 16
``store_valid`` and 4 ``store_next`` clock pins, 16 entry gates and the
store gate, and the two SSR counters. Held at ``test_mode`` = 1 instead,
release 2.4's netlist fails through the bypass (2,128), so the hold
matters. ``tests/test_reset_crossings.py`` passes its 18 cases.

S15, the first sign-off of these sources
----------------------------------------

S15 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
000655a. It was stopped during the 117.5 MHz configuration's DRC, after two
failures:

::

  FAIL  lock         2 of 3 items passed, 0 s
          fail files: 1 of 16 locked files are missing or changed: tests/cases/resets.txt
  FAIL  parasitics   0 of 3 items passed, 206 s
          fail slow_1p08V_125C: 1 of 44620 loaded nets have no or partial parasitics
          (unrouted or open?): spare_g109_tie1_low

Every other check that ran passed, LVS and routing among them. The new
rounds moved to ``config`` (commit cd63ba2). The net is a spare group's tie
net with nine pins. Read back from the DEF, the extractor left the tie pin
and its Via1 as a group of their own: the net's wiring is a list of short
paths, and the vertical Metal2 piece to the tie came ahead of every piece
that reaches its lower end. Routing the net again gave the same wiring, byte
for byte. With the net's Via1 pieces first and the rest layer by layer, a
copy of the DEF extracted whole. The flow now makes ``final.def`` from the
routed DEF by that rule for every net whose extracted wiring leaves a pin
apart, and extracts the result again (commit d056a93). On R14 the step wrote
one net again, ``spare_g109_tie1_low``, and the final DEF extracts whole
(44,620 nets). The place-and-route tool's own reader, given the same routed
DEF, extracted every net whole, so the step reads the DEF with the open
reader that sign-off uses (the tools' README).

Layout R14
----------

R14 is built by release 2.3's flow on its floorplan; only the netlist is new
(32,421 synthesized cells against 32,526). The flow's own timing at
7.69 ns, stage by stage (``build/pnr/reports/summary.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - setup func (ns)
     - hold func (ns)
     - cell area (um2)
   * - place
     - -0.068
     - -0.307
     - 799,927
   * - clock tree
     - +0.223
     - -0.005
     - 881,953
   * - route
     - +0.230
     - +0.004
     - 885,257
   * - repair and trunk ECO
     - +0.230
     - +0.004
     - 885,202

R13 placed at +0.182 ns. The placed figure stays inside the 5% bound
(-0.38 ns). Three global routes ran (the route stage twice and one repair
round), each with no gcell over the derated capacity, and the detailed
routes left no violation (``make route-overflow``). The trunk report found
no piece out of the rule after the repair, so the trunk ECO ran no round,
and all 656 trunk nets hold Metal4 and Metal5 with the clock rule (585 on
R13). The crossing check at the end of the flow reads hold from ``clk_reg``
into ``clk`` 0.069 ns over its 0.34 ns floor (at
``video_in.cfg_guard[2]``), from ``clk`` into ``clk_reg`` 0.136 ns over
0.52 ns, and setup 0.849 ns and 2.798 ns over their floors. The spare
groups are all complete (119), and the farthest logic cell lies 199.2 um
from one, 90% within 117.9 um (R13: 198.9 and 116.9 um). The congestion
picture is ``runs/congestion_r14.png`` and the layout ``runs/layout.png``.

Timing
------

S16's slack, sign-off's own figures:

.. list-table::
   :header-rows: 1

   * - check
     - S16, 117.5 MHz
     - S16, 130 MHz
     - S14 (release 2.3)
   * - setup, func, slow
     - +1.068
     - +0.248
     - +1.104 and +0.284
   * - setup, shift, slow
     - +21.924
     - +21.924
     - +21.98
   * - hold, fast
     - +0.011
     - +0.011
     - +0.049
   * - hold, slow
     - +0.138
     - +0.138
     - +0.197
   * - clock skew, port skew
     - 0.324, 0.109
     - 0.324, 0.109
     -

The worst hold path runs from ``video_in.cfg_dwell_cells[11]`` into lane
3's product register, within ``clk``. Hold has 0.038 ns less than on R13,
and no path is negative. The tables come from sign-off's reports
(``scripts/signoff_paths.py`` on S16's folders).

.. list-table:: Setup, func, slow_1p08V_125C (worst 5 of 25 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``detect.bank[2].ram.memory``
     - ``detect.bank[2].ram.rdata[63]$_DFF_P_``
     - setup (clk)
     - +1.068
   * - ``detect.bank[2].ram.memory``
     - ``detect.bank[2].ram.rdata[62]$_DFF_P_``
     - setup (clk)
     - +1.071
   * - ``detect.bank[2].ram.memory``
     - ``detect.bank[2].ram.rdata[52]$_DFF_P_``
     - setup (clk)
     - +1.071
   * - ``detect.bank[2].ram.memory``
     - ``detect.bank[2].ram.rdata[54]$_DFF_P_``
     - setup (clk)
     - +1.073
   * - ``detect.bank[2].ram.memory``
     - ``detect.bank[2].ram.rdata[61]$_DFF_P_``
     - setup (clk)
     - +1.073

.. list-table:: Hold, func, fast_1p32V_m40C (worst 5 of 20 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``video_in.cfg_dwell_cells[11]$_DFF_PP1_``
     - ``g_lane[3].cfar.full_product[24]$_DFF_PP0_``
     - hold (clk)
     - +0.011
   * - ``g_lane[3].cfar.full_product[27]$_DFF_PP0_``
     - ``g_lane[3].cfar.full_product[20]$_DFF_PP0_``
     - hold (clk)
     - +0.029
   * - ``video_in.cfg_k[62]$_DFF_PP1_``
     - ``g_lane[3].cfar.g_ram[0].u_history.a_rdata[31]$_DFF_P_``
     - hold (clk)
     - +0.030
   * - ``video_in.cfg_k[16]$_DFF_PP0_``
     - ``g_lane[3].cfar.part_low[22]$_DFF_PP0_``
     - hold (clk)
     - +0.033
   * - ``video_in.cfg_k[48]$_DFF_PP0_``
     - ``g_lane[3].cfar.part_low[20]$_DFF_PP0_``
     - hold (clk)
     - +0.035

At 130 MHz:

.. list-table:: Setup, func, slow_1p08V_125C (worst 5 of 25 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``detect.bank[2].ram.memory``
     - ``detect.bank[2].ram.rdata[63]$_DFF_P_``
     - setup (clk)
     - +0.248
   * - ``detect.bank[2].ram.memory``
     - ``detect.bank[2].ram.rdata[62]$_DFF_P_``
     - setup (clk)
     - +0.251
   * - ``detect.bank[2].ram.memory``
     - ``detect.bank[2].ram.rdata[52]$_DFF_P_``
     - setup (clk)
     - +0.251
   * - ``detect.bank[2].ram.memory``
     - ``detect.bank[2].ram.rdata[54]$_DFF_P_``
     - setup (clk)
     - +0.253
   * - ``detect.bank[2].ram.memory``
     - ``detect.bank[2].ram.rdata[61]$_DFF_P_``
     - setup (clk)
     - +0.254

Through the changes (``make new-logic-paths`` at commit e30ed5a on S16's
parasitics, worst path from a register through each pin, one mode and
corner a session):

.. list-table::
   :header-rows: 1

   * - pin
     - setup 8.51 ns
     - setup 7.69 ns
     - hold, fast
   * - ``video_in.clear_taken`` Q
     - +3.536
     - +2.716
     - +0.195
   * - ``video_in.s_video_tready`` D
     - +1.683
     - +0.863
     - +0.395
   * - ``sync_ssr_read_reset.stages[1]`` Q (recovery, removal)
     - +6.066
     - +5.246
     - +0.309
   * - ``sync_ssr_write_reset.stages[1]`` Q (recovery, removal)
     - +47.803
     - +47.803
     - +0.257

Power, IR drop and grid current
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - S16, 117.5 MHz
     - S16, 130 MHz
     - S14
   * - power at the workload
     - 48.57 mW
     - 53.73 mW
     - 47.79 and 52.86 mW
   * - static IR drop
     - 0.061% (0.73 mV)
     - 0.068% (0.81 mV)
     - 0.079% and 0.088%
   * - grid current, worst share of the limit
     - 23.6% (0.165 mA/um)
     - 26.1% (0.183 mA/um)
     - 23.5% and 26.1%

The 130 MHz power is 0.27 mW under its 54.0 mW bar, 0.87 mW more than
release 2.3's. The worst grid segment is a minimum-width Metal1 piece of
``VDD`` at (530.30, 624.15) um.

The clk_reg window and the views
--------------------------------

``make views-compare`` reads hold from ``clk_reg`` into ``clk`` at
+0.3589 ns and from ``clk`` into ``clk_reg`` at +0.6057 ns at the fast
corner, and setup at 130 MHz no tighter than 1.3187 ns, so the window is
0.33 ns early and 0.58 ns late at both clocks (R13: 0.30 and 0.62 ns). The
promise of 0.27 ns and 0.45 ns holds. The models' insertion delays at the
slow corner span 0.90 to 2.42 ns for ``clk`` and 0.46 to 1.01 ns for
``clk_reg`` over the tables' input slews.

The LEF abstract keeps release 2.1's 359 pins with the same direction,
layer and shape (``make lef-pins-compare``); 320 pins carry other antenna
figures than release 2.1's.

Own checks and the trial
------------------------

The own checks passed 12 of 12 on R14 (clock trunks, clock slew, grid
current, scan shift through all eight chains, the reset simulation with
four-state values, TopMetal2 spacing, L utilization, clock gating at 6,339
of 8,173 flip-flops, spare cells with revision 0x05, the LEF pins, route
overflow and the reset-domain crossings). The grid current at the 130 MHz
workload and the views compared at both grades passed.

The trial revision change (``make revision-trial``) moved all eight bits
from 0x05 to 0xFA on R14's routed database. Its configuration passed
``equiv`` (6 of 6), ``frozen`` (19 of 19, the eight readers excepted by
their names in release 2.4's synthesis, ``_25850_`` to ``_25955_``),
``routing``, ``lvs`` and ``drc`` (SIGNOFF PARTIAL, as ``--only`` leaves the
rest out). The layer report found the eight bit nets changed on Metal1,
Via1 and Metal2 only (8, 8 and 24 shapes added), and the damaged copy, with
one stub of ``_01837_`` drawn on Metal3, failed it as it must.

CI
--

CI (``.ci/run`` from a clean clone with an empty ``HOME``) ran four times:

.. list-table::
   :header-rows: 1

   * - commit
     - steps
     - seconds of steps
     - result
   * - d056a93
     - 16
     - not summed
     - 15 passed; ``constraints`` failed on the two SSR synchronizers' data
       inputs listed as unconstrained (mended in 3fc6771)
   * - 3fc6771
     - 16
     - 759 (12 min 39 s wall, beside S16)
     - 16 passed: tests 98 s, the sources' sign-off 197 and 20 s, the
       reset-crossing check and its tests 19 s, the flow through placement
       322 s, the rest 103 s
   * - dde7d40
     - 16
     - 705 (11 min 45 s wall)
     - 16 passed
   * - e990f8c
     - 16
     - 707
     - 16 passed, with the ``config`` run's new rounds and the final DEF step
       as they are now

``make test-own-checks`` in S16's checkout after the run: 0 of 19 tests
failed, the new ones among them (reset crossings, 18 cases; DEF net order,
6 cases).

S17, the tests after S16
------------------------

After S16, the ``config`` run gained the eight-offset rounds of
``ssr_rst_n`` alone and of both resets held for 176 ns (commit 4990a58),
and the final DEF step stopped extracting twice when no net is written
again (the final DEF unchanged byte for byte on R14). S17 is
``signoff run --only lock,bench,coverage,mutants,faults,gatesim`` in the
working folder on those sources, at both grades (the 117.5 MHz gatesim in a
run of its own):

::

  signoff 1.6d: ondes_plx (block, ihp-sg13g2); logs in build/signoff/tests_117
  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        17 of 17 items passed, 28 s
  PASS  coverage     3 of 3 items passed, 52 s
  PASS  mutants      2 of 2 items passed, 196 s
  PASS  faults       3 of 3 items passed, 49 s
  PASS  gatesim      24 of 24 items passed, 122 s
  signoff 1.6d: ondes_plx_130 (block, ihp-sg13g2); logs in build/signoff/tests_130
  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        17 of 17 items passed, 28 s
  PASS  coverage     3 of 3 items passed, 72 s
  PASS  gatesim      24 of 24 items passed, 115 s
  PASS  mutants      2 of 2 items passed, 227 s
  PASS  faults       3 of 3 items passed, 69 s

Coverage stays 99.83% of lines and 99.77% of branches, and mutants 28 of
30, 19 of 20 in control, at both grades. The rest of S16 does not read the
case files.

Review of the change
--------------------

A reading of the change against release 2.3 (``git diff 78e73de``,
``duplicates --change --base 78e73de``) mended two things in commits of
their own: the final DEF step's second extraction when nothing was written
again, and the missing resets at each cycle of a crossing at the new
length. It left these, listed in the README's Open:
``scripts/reset_crossings.py`` reads the netlist and the Liberty with
readers of its own beside the narrower ones of ``clock_gating.py`` and
``spare_cells.py``; the DEF step mends at the text of the DEF what the
open reader makes of the path order, since neither the writer nor the
reader is the project's; the constraint gate names the two synchronizer
inputs rather than the constraints timing them; and the new test repeats
the harness of the other own checks' tests.

Not run
-------

The DRC deck's density rules (no metal fill), a timed gate-level
simulation, a timed simulation of ``ssr_rst_n`` across a ``clk`` period,
chip-level timing with the views, and a ``--release`` sign-off.
