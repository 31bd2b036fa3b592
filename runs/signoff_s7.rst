Sign-off S7 and ECO layout E1
=============================

S7 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
80b3f2e, with an empty build folder. It rebuilt release 1.2 (synthesis,
layout R8, views, release 1.1's floorplan in a worktree), signed it off
with ``signoff/ondes_plx.toml`` and ran the own checks on it, then copied
the sources with the ECO's patches, synthesized the copy, ran the ECO
``clear_gap`` on R8's routed database (layout E1), streamed and wrote the
views of E1, and signed E1 off with ``signoff/ondes_plx_eco_clear_gap.toml``
followed by the own checks on E1. It took 58 minutes, 23 of them in each configuration's DRC deck. It is the sign-off of release 1.3.

::

  signoff 1.6d: ondes_plx (block, ihp-sg13g2); logs in build/signoff/ondes_plx
  PASS  drc          3 of 3 items passed, 1405 s
  SIGNOFF PASS ondes_plx: 30 passed; not applicable: rebuilt, levels, faults, record
  own-checks: PASS, 9 checks
  signoff 1.6d: ondes_plx_eco_clear_gap (block, ihp-sg13g2); logs in build/signoff/ondes_plx_eco_clear_gap
  PASS  bench        17 of 17 items passed, 17 s
  PASS  equiv        6 of 6 items passed, 101 s
  PASS  frozen       13 of 13 items passed, 180 s
  PASS  mutants      2 of 2 items passed, 228 s
  PASS  lvs          12 of 12 items passed, 502 s
  PASS  drc          3 of 3 items passed, 1345 s
  PASS  faults       1 of 1 items passed, 14 s
  SIGNOFF PASS ondes_plx_eco_clear_gap: 31 passed; not applicable: rebuilt, levels, record
  own-checks: PASS, 9 checks
  chains: 8182 links traced, 0 chains broken
  eco layers: PASS
  eco-own-checks: PASS

Release 1.2's sign-off gave S6's figures again, and its ``runs/signoff.csv``
rows are unchanged. Both configurations pass every check that applies, and
the own checks pass on both layouts: on E1 the clock trunk report (595 of
595 nets), clock-pin slew (0.332 ns at most), grid current (0.369 mA/um on
Metal1 at worst, 53% of the 70% limit), the scan shift simulation through
all eight chains, the four-state reset run on the patched RTL, the
TopMetal2 spacing, the L's utilization (54.79%), the clock gating report,
the spare report (revision 0x02), the chain trace, the layers report, and
the views read back in an empty top. ``record`` wrote the ECO's figures
to ``runs/signoff.csv`` beside release 1.2's.

The fault
---------

A soft clear that reaches the plot FIFO while the output is empty between
the two beats of a plot empties it, and the second beat is never sent
(review row F1, releases 1.0 to 1.2). The gap needs a backlog: with
``m_plot_tready`` high throughout, plots are written four cycles apart and
each is read out before the next write. The ECO's test patch shows it on
release 1.2's RTL (``make eco-tests-release``)::

  plot out: clear sweep, ready after a backlog, 4 of 65 offsets failed: 28 29 38 39
  plot out: clear sweep, random ready after a backlog, 2 of 65 offsets failed: 28 29
  ERROR 737567000: regs: ID read 504c5801 expected 504c5802
  BACK FAIL: 7 errors
  [147620000] drain e
  [148147000] BENCH ERROR: a plot was left after its first beat
  ...
  [205062000] drain 16
  [205624000] BENCH ERROR: a plot was left after its first beat

In the unit sweep every other offset from 16 to 80 passes; in the block run
``clear_gap`` steps 14, 16, 18, 20 and 22 fail (``m_plot_tready`` raised
81 cycles into the dwell, the clear 2, 4, 6, 8 and 10 ``clk_reg`` cycles
later) and the other 19 pass. Sign-off's fault ``keep_first_loads``, a
patch that puts release 1.2's ``keep_first`` back on the changed loads,
turned the ECO configuration's bench check from pass to fail in S7.

The change
----------

The RTL patch (``eco/clear_gap/rtl.patch``) adds ``keep_second =
second_beat[0]`` and uses it in place of ``keep_first`` on the loads of the
pointers, ``plots_held`` and ``output_clear_busy``; ``m_plot_tvalid``
keeps release 1.2's term, so a taken first beat is not offered again. It
sets the revision to 0x02. The netlist change (``eco/clear_gap/change.tcl``)
builds it from three cells of spare group g034, with no flip-flop:

.. list-table::
   :header-rows: 1

   * - spare
     - place (um)
     - pins after the ECO
     - function
   * - ``spare_g034_inv`` (``sg13g2_inv_2``)
     - (2176.32, 824.04) N
     - A ``_03769_``, Y ``_03772_``
     - ``keep_second``, onto the net that carried ``keep_first`` to the
       pointer loads alone
   * - ``spare_g034_aoi21`` (``sg13g2_a21oi_1``)
     - (2197.92, 827.82) FS
     - A1 ``_01307_``, A2 ``net6223``, B1 ``_03772_``, Y ``eco_keep_n``
     - ``~(keep_second | keep_last)``
   * - ``spare_g034_buf_strong`` (``sg13g2_buf_4``)
     - (2171.52, 831.60) N
     - A ``eco_keep_n``, X ``eco_keep_n_buffered``
     - drives ``rebuffer9631`` 400 um to the west, in place of
       ``_48336_``

``_27682_`` (the old ``keep_first``) and ``_48336_`` (the old count and busy
term) stay in place with their outputs open. A first trial, E0, with the AOI
driving ``rebuffer9631`` itself, gave that wire a transition of 1.18 ns at
the slow corner (limit 1.0 ns) and the worst setup slack, +0.458 ns from
``m_plot_tready``; the buffer mended both. Revision bits 0 and 1 moved to
the other cell of their pairs, and the spare report reads 0x02::

  Spare cells in use, as listed in eco/clear_gap/spares.tsv
    spare_g034_aoi21 sg13g2_a21oi_1, group g034 at (2197.92, 827.82) FS: A1 _01307_, A2 net6223, Y eco_keep_n, B1 _03772_
    spare_g034_buf_strong sg13g2_buf_4, group g034 at (2171.52, 831.60) N: X eco_keep_n_buffered, A eco_keep_n
    spare_g034_inv sg13g2_inv_2, group g034 at (2176.32, 824.04) N: Y _03772_, A _03769_
  groups no longer complete: g034
  complete groups left: 103 of 104
    bit 0: tie_low used, value 0, pair at (565.44, 1606.50) FS and (567.36, 1606.50) FS, FIXED and FIXED
    bit 1: tie_high used, value 1, pair at (570.24, 1606.50) FS and (572.16, 1606.50) FS, FIXED and FIXED
    revision 0x02, as expected
  median 78.3, 90% within 124.9, most 203.9 (hold15600 at (2136.48, 805.14), to group g033); not held to 200 um, since spares are in use
  spare cells: PASS

Routing and layers
------------------

The route step held 45,230 nets as drawn and routed the nine nets whose
pins changed, in 4 seconds, with no violation on them; the two revision
nets got drawn stubs. ``make eco-layers`` against R8's routed DEF::

  _01307_                      pins changed  Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
  _02339_                      pins changed  Metal1 Via1 Metal2
  _02370_                      pins changed  Metal1 Via1 Metal2
  _03769_                      pins changed  Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
  _03772_                      pins changed  Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
  _24426_                      net removed   Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
  eco_keep_n                   new net       Metal1 Via1 Metal2 Via2 Metal3
  eco_keep_n_buffered          new net       Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
  net6223                      pins changed  Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
  spare_g034_tie0_low          pins changed  Metal1 Via1 Metal2
  spare_g034_tie1_low          pins changed  Metal1 Via1 Metal2 Via2 Metal3
  spare_g034_tie2_low          pins changed  Metal1 Via1 Metal2 Via2 Metal3
  By layer: nets changed, shapes added, shapes removed
    Metal1       12     11     10
    Metal2       12     57     47
    Metal3        9     55     38
    Metal4        6     24      6
    Metal5        2      3      5
    TopMetal1     0      0      0  unchanged
    TopMetal2     0      0      0  unchanged
  eco layers: PASS

(``_24586_`` and ``_24589_``, the unused outputs' single-pin nets, moved to
the other cell of their pairs and have no wires.) Each revision bit changed
on Metal1, Via1 and Metal2 alone: the old tie's Via1 was cut and a Metal2
stub with a Via1 joins the other tie; the Via2 and Metal3 of bit 0 and the
Metal2 run of bit 1 stay as drawn.

Frozen, equivalence and timing
------------------------------

Sign-off's ``frozen`` check against R8's routed DEF::

  ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
  netlist: 0 changes (frozen.except allows 10 changes)
  layer/TopMetal1, layer/TopMetal2, layer/TopVia1, layer/TopVia2: 0 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=12

The ten cells under ``except`` are the three spares and the seven cells
whose inputs moved (the four pointer loads of ``keep_first``'s net,
``rebuffer9631`` and the two readers of revision bits 0 and 1). ``equiv``
proved E1's netlist equal to the synthesized patched RTL (8,173 registers,
109 outputs, 2,650 SRAM inputs), and ``rtl`` equal to the patched RTL
itself, both with ``scan_en`` and ``test_mode`` at 0. Coverage of the
patched RTL is 99.83% of lines and 99.77% of branches; the mutants caught
are 28 of 30 and 19 of 20, with release 1.2's three survivors, none in the
ECO's logic.

The worst paths of the ECO configuration are release 1.2's: setup
+0.580 ns at the slow corner from lane 0's state bank into its read
capture, hold +0.030 ns at the fast corner from lane 2's history read
capture into lane 3::

  setup, func, slow   detect.bank[0].ram.memory -> detect.bank[0].ram.rdata[4]     +0.580
                      detect.bank[0].ram.memory -> detect.bank[0].ram.rdata[3]     +0.581
                      detect.bank[0].ram.memory -> detect.bank[0].ram.rdata[0]     +0.584
                      detect.bank[0].ram.memory -> detect.bank[0].ram.rdata[6]     +0.584
                      detect.bank[0].ram.memory -> detect.bank[0].ram.rdata[1]     +0.584
  hold, func, fast    g_lane[2]...a_rdata[25] -> g_lane[3].cfar.slot[1][4][13]     +0.030
                      s_axil_awaddr[3] -> regs.aw_word_held[1]                     +0.031
                      g_lane[2]...a_rdata[29] -> g_lane[3].cfar.slot[1][8][13]     +0.040
                      s_axil_awaddr[4] -> regs.aw_word_held[2]                     +0.041
                      s_axil_awaddr[5] -> regs.aw_word_held[3]                     +0.041
  setup, shift, slow  scan_lockup_0_1 -> detect.merge_record[42]                   +22.072

No path in sign-off's reports passes through the ECO's cells. ``make
eco-paths`` times the worst path from a register through each used spare
with S7's parasitics::

  func slow max spare_g034_inv        +4.617 read_wait -> output_clear_busy
  func slow max spare_g034_aoi21      +4.617 read_wait -> output_clear_busy
  func slow max spare_g034_buf_strong +4.617 read_wait -> output_clear_busy
  func fast min spare_g034_inv        +0.438 skid_count[0] -> read_pointer[2]
  func fast min spare_g034_aoi21      +0.516 m_plot_tlast -> plots_held[0]
  func fast min spare_g034_buf_strong +0.516 m_plot_tlast -> plots_held[0]

and in shift the same paths (+46.107 ns setup, the same hold). The paths
from ``m_plot_tready`` are judged by sign-off against the port budget,
which it moves along the clock tree; ``eco-paths`` leaves them out. In the
first trial, before the buffer, the worst of them was sign-off's worst
setup path at +0.458 ns.

The ``clk_reg`` window on E1's views is that of R8: hold of +0.331 ns from
``clk_reg`` into ``clk`` and +0.609 ns from ``clk`` into ``clk_reg`` at the
fast corner (``make eco-views-compare``, ``crossing_func_fast.rpt``), which
allows 0.31 ns early and 0.58 ns late against the 0.27 ns and 0.45 ns
promised.

.. list-table::
   :header-rows: 1

   * - figure
     - S6 (R8, release 1.2)
     - S7 (E1, release 1.3)
   * - power at the workload
     - 47.81 mW
     - 47.81 mW
   * - setup slack, func and shift, slow corner
     - +0.580 ns, +22.07 ns
     - +0.580 ns, +22.07 ns
   * - hold slack, fast and slow corner
     - +0.030 ns, +0.153 ns
     - +0.030 ns, +0.153 ns
   * - clock skew, clock-pin slew at typical
     - 0.361 ns, 98 ps
     - 0.361 ns, 98 ps
   * - static IR drop
     - 0.11% (1.31 mV)
     - 0.11% (1.31 mV)
   * - wire length
     - 3,017,288 um
     - 3,017,519 um
   * - synthesized cells (sign-off's count)
     - 32,215
     - 32,282 (the patched RTL's reference)
   * - cells placed, cell area
     - 46,057, 886,995 um2
     - 46,057, 886,995 um2
   * - line and branch coverage
     - 99.83%, 99.77%
     - 99.83%, 99.77%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Pictures
--------

.. image:: eco_clear_gap_block.png
   :alt: the block with the used spares of group g034 in red, the moved revision pairs in yellow and every other spare group in cyan

.. image:: eco_clear_gap_close.png
   :alt: close view of group g034 and the rerouted nets, 507 by 73 um, wires coloured by layer

What was not run
----------------

The density rules (no metal fill), timed gate-level simulation, and a
rebuild of release 1.2 from its own commit (this checkout rebuilds its
database, byte for byte as ``make all`` in the working folder: R8's and E1's routed DEFs of S7 are
the same, byte for byte, as the working folder's).
