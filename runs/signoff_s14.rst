Sign-off S14 and layout R13
===========================

S14 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
1754516, with an empty build folder and an empty ``HOME``. It synthesized
the RTL of release 2.3 at ``clk`` 7.69 ns, built the layout R13 (the same
DEF, byte for byte, as the build A1 in the working folder and CI's flow step
on the same commit), repaired it on extracted parasitics, streamed it, wrote
the views at both grades, rebuilt release 1.1's floorplan in a worktree,
signed R13 off with ``signoff/ondes_plx.toml`` at 117.5 MHz and
``signoff/ondes_plx_130.toml`` at 130 MHz, and ran the own checks, the grid
current at the 130 MHz workload, the views compared at both grades and the
trial revision change. It took 121 minutes. It is the sign-off of
release 2.3.

::

  signoff 1.6d: ondes_plx (block, ihp-sg13g2); logs in build/signoff/ondes_plx
  PASS  bench        17 of 17 items passed, 33 s
  PASS  equiv        6 of 6 items passed, 150 s
  PASS  frozen       4 of 4 items passed, 234 s
  PASS  power        5 of 5 items passed, 450 s
  PASS  routing      6 of 6 items passed, 492 s
  PASS  lvs          12 of 12 items passed, 803 s
  PASS  drc          3 of 3 items passed, 2067 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       2 of 2 items passed, 30 s
  SIGNOFF PASS ondes_plx: 31 passed; not applicable: rebuilt, levels, record
  signoff 1.6d: ondes_plx_130 (block, ihp-sg13g2); logs in build/signoff/ondes_plx_130
  PASS  bench        17 of 17 items passed, 30 s
  PASS  equiv        6 of 6 items passed, 131 s
  PASS  frozen       4 of 4 items passed, 217 s
  PASS  power        5 of 5 items passed, 435 s
  PASS  routing      6 of 6 items passed, 478 s
  PASS  lvs          12 of 12 items passed, 790 s
  PASS  drc          3 of 3 items passed, 2110 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       2 of 2 items passed, 33 s
  SIGNOFF PASS ondes_plx_130: 31 passed; not applicable: rebuilt, levels, record
  clock_trunks: PASS, 585 trunk nets on Metal4/Metal5 with rule clock_trunk
  spare cells: PASS
  grid_current: PASS, 580806 segments and vias within their limits
  scan_shift: PASS, 8 chains shift with their lengths (1105, 1105, 1105, 1106, 1105, 1105, 1105, 437)
  lef_pins: 331 pins with other antenna figures
  lef_pins: PASS, 359 pins with the same direction, layer and shape
  route_overflow: PASS, 7 global routes without overflow
  own-checks: PASS, 11 checks
  views_compare: func window, clk_reg early by at most 0.30 ns, set by hold from clk_reg to clk at fast (0.3295 ns)
  views_compare: func window, clk_reg late by at most 0.62 ns, set by hold from clk to clk_reg at fast (0.6420 ns)
  views_compare: func130 window, clk_reg early by at most 0.30 ns, set by hold from clk_reg to clk at fast (0.3295 ns)
  views_compare: func130 window, clk_reg late by at most 0.62 ns, set by hold from clk to clk_reg at fast (0.6420 ns)
  views_compare: func and func130 windows keep the promise of 0.27 ns early and 0.45 ns late
  eco layers: PASS
  eco layers: FAIL (1 problems)
  revision-trial-damaged: PASS, the layer check fails on _02493_ with its stub on Metal3
  revision-trial: PASS
  signoff: every run and check passed

Function and tests
------------------

The RTL differs from release 2.1's (f2636e5) in the two terms of
``plx_video_in`` and the version alone (commit 4b88484):

::

  -    assign copy_config = !start_clear && apply_pending &&
  +    assign copy_config = !start_clear && apply_pending && !skip &&
  ...
  -                        ((mode_choice == MODE_CLEAR) && skip_choice);
  +                        ((mode_choice == MODE_CLEAR) && skip_choice) || (skip && !LAST);
  ...
  -  localparam logic [7:0]  REVISION   = 8'h02;
  +  localparam logic [7:0]  REVISION   = 8'h04;

The tests changed with it:

.. list-table::
   :header-rows: 1

   * - file
     - change against release 2.1
   * - ``tb/ondes_plx_tb.sv``
     - the ``ID`` line only, 0x504C5804
   * - ``tests/cases/config.txt``
     - two ``ID`` reads, written by ``model/gen_cases.py`` (``make
       cases-check`` passes)
   * - ``model/plx_model.py``, ``tb/unit/plx_back_tb.sv``
     - the ``ID`` value
   * - ``tb/unit/plx_lanes_tb.sv``
     - four rounds of an apply during a dropped rest, run at ``LANES`` 2
       and 4
   * - ``tests/extra/ondes_plx_extra_tb.sv``
     - ``apply_drop`` checks the expected behaviour in 14 rounds; the run
       ``apply_drop_expected`` is gone, and the bench's own ``ID`` check
       reads 0x504C5804
   * - ``tests/faults/release_2_1_terms.patch``
     - new fault: release 2.1's copy and ready terms back

``make test`` passed on the working folder and in CI. Both configurations
plant two faults, and sign-off's ``faults`` check caught both at both
grades (2 of 2 items). ``keep_first_loads`` fails the block testbench's
``clear_gap`` run (``fails = "bench"``). ``release_2_1_terms`` passes the
block testbench and is caught through the fault's command, ``make
extra-bench`` with the configuration under test, whose report line
``test=apply_drop        FAIL`` the fault's ``says`` names. Run by hand on a
copy of the sources with the fault applied, the extra testbench failed
``apply_drop`` alone (4 of 5 runs passed, 8.9 s). ``make eq-frozen`` proves
the synthesized netlist equal to the RTL of 4b88484.

Revision access
---------------

On R12, release 2.1's layout, five of the eight revision pairs had another
net's Metal2 between or over their pins, not bit 0 alone. The eight pairs
stand in one row (y 1606.50 um, orientation FS), placed by
``flow/place.tcl`` under the register port, with the write-address logic
of the AXI4-Lite interface in the rows above and below. Nets between those
rows cross the pair row on Metal2, and on R12 17 of the tracks over the
pairs carried such nets. Read from R12's DEF with ``scripts/eco_splice.py``'s
own stub search, and an exact check that also counts the grid's shapes:

.. list-table::
   :header-rows: 1

   * - bit
     - stub on R12
     - blocked by (Metal2)
   * - 0
     - none
     - ``_01089_`` on x 568.32 between the pins, ``_01121_`` above the access
   * - 1
     - L at the old access's height
     -
   * - 2
     - none
     - ``_01093_`` on x 577.44, 1600.62 to 1612.38 um
   * - 3
     - none
     - ``net14156`` (scan enable) on x 582.24, 1601.04 to 1616.16 um
   * - 4
     - none
     - ``_01089_`` on x 587.52 and ``net5962`` on x 586.56
   * - 5
     - L at the old access's height
     -
   * - 6
     - none
     - ``regs.aw_word_held[8]`` up the used column, then on x 597.12
   * - 7
     - L at the new pin's height
     -

Release 2.2 moved bit 0 only, and its Metal3 bridge served there; a move of
bit 2, 3, 4 or 6 on R12 would have stopped the splice. The fix holds one
Metal2 obstruction at each pair during every detailed route of the flow
(route stage, repair rounds, trunk ECO) and of an ECO's route, from a via
pad and a spacing (0.145 + 0.21 um) beyond the used pin's access column to
0.2 um beyond the other pin's column, over both pins' heights and 0.2 um
more, trimmed to keep 0.21 um from the grid's Metal2 pads, and destroys it
after the route. On R13 the obstructions stood at x 566.68 to 568.445 um
and so on for each pair, y 1607.17 to 1609.995 um, and no grid shape came
within spacing of any of them. R13's final DEF holds release 2.1's four
placement blockages and no routing obstruction. The same stub search on
R13 finds the first L of every bit free, at the old access's height.

Trial revision change
---------------------

``make revision-trial`` moves all eight bits from 0x04 to 0xFB on R13's
routed database (``eco/revision_trial/``). The ECO route had no net to
route and skipped its routes, and the splice drew a Metal2 L of two pieces
from each old access to the other tie's pin, cutting the old pin's Via1:

.. list-table::
   :header-rows: 1

   * - bit
     - net
     - from (old access, um)
     - to (new pin's Via1, um)
     - layers changed
   * - 0
     - ``_02384_``
     - ``tie_low`` (568.80, 1609.44)
     - ``tie_high`` (566.88, 1607.76)
     - Metal1, Via1, Metal2
   * - 1
     - ``_02417_``
     - ``tie_low`` (573.60, 1609.44)
     - ``tie_high`` (571.68, 1607.76)
     - Metal1, Via1, Metal2
   * - 2
     - ``_02441_``
     - ``tie_high`` (576.48, 1607.76)
     - ``tie_low`` (578.40, 1609.44)
     - Metal1, Via1, Metal2
   * - 3
     - ``_02451_``
     - ``tie_low`` (583.20, 1609.44)
     - ``tie_high`` (581.28, 1607.76)
     - Metal1, Via1, Metal2
   * - 4
     - ``_02463_``
     - ``tie_low`` (588.00, 1609.65)
     - ``tie_high`` (586.08, 1607.76)
     - Metal1, Via1, Metal2
   * - 5
     - ``_02473_``
     - ``tie_low`` (592.80, 1609.44)
     - ``tie_high`` (590.88, 1607.76)
     - Metal1, Via1, Metal2
   * - 6
     - ``_02486_``
     - ``tie_low`` (597.60, 1609.44)
     - ``tie_high`` (595.68, 1607.76)
     - Metal1, Via1, Metal2
   * - 7
     - ``_02493_``
     - ``tie_low`` (602.40, 1609.44)
     - ``tie_high`` (600.48, 1607.76)
     - Metal1, Via1, Metal2

Sign-off on the trial (``signoff/ondes_plx_eco_revision_trial.toml``,
``--only frozen,equiv,drc,lvs,routing`` into its own folder):

::

  signoff 1.6d: ondes_plx_eco_revision_trial (block, ihp-sg13g2); logs in build/signoff/revision_trial
  PASS  equiv        6 of 6 items passed, 103 s
  PASS  frozen       19 of 19 items passed, 244 s
  PASS  routing      6 of 6 items passed, 409 s
  PASS  lvs          12 of 12 items passed, 702 s
  PASS  drc          3 of 3 items passed, 2077 s
  SIGNOFF PARTIAL ondes_plx_eco_revision_trial (not signed off): 5 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, antenna, po

``frozen`` held ports, pins, pin order, outline, placement, base layers,
clock tree and netlist to R13's routed DEF with the eight readers of the
bits excepted, and Via2 to TopMetal2 unchanged; ``equiv`` proved the
trial's netlist equal to the synthesis of the RTL at 0xFB. The layer
report and its damaged copy:

::

  By layer: nets changed, shapes added, shapes removed
    Metal1        8      8      8
    Via1          8      8      8
    Metal2        8     24      8
    Via2          0      0      0  unchanged
    Metal3        0      0      0  unchanged
    Via3          0      0      0  unchanged
    Metal4        0      0      0  unchanged
    Via4          0      0      0  unchanged
    Metal5        0      0      0  unchanged
    TopVia1       0      0      0  unchanged
    TopMetal1     0      0      0  unchanged
    TopVia2       0      0      0  unchanged
    TopMetal2     0      0      0  unchanged
  layers unchanged: Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
  eco layers: PASS
  FAIL: revision net _02493_ changed on Metal3
  eco layers: FAIL (1 problems)

On the first trial build in the working folder, before the splice kept
stubs off own-net notches, bit 6's first L ran 0.175 um from its own net's
Via2 pad, which stands 5 nm out of its wire, and ``routing`` and ``drc``
failed (M2.b); the splice now takes the next turn there, down first and
then across.

Routing and the repair stage
----------------------------

Each of the seven global routes of the flow reads no gcell over the derated
capacity: the route stage's first route and its route after repair, the
repair stage's round and four trunk ECO rounds, and no detailed route
leaves a violation (``make route-overflow``, own check). The trunk ECO took
four rounds (R12: one) to move a drop beside an SRAM edge on
``clknet_6_29__f_clk`` and three pieces on ``clknet_leaf_21_clk``. The
repair stage ran one round in 45 s: extracted hold went from -0.003 to
+0.009 ns over both corners, with setup (the crossings' margins in) at
+0.197 ns.

The congestion picture (``runs/congestion_r13.png``, ``make
pnr-congestion-map``) paints each gcell's usage of the derated capacity at
the first global route in bands. Off the SRAMs, 179 horizontal and 978
vertical gcell directions run at 95 to 100%, none over, mostly along the
history channels and the bank channel, as on R12.

.. image:: congestion_r13.png
   :alt: usage bands of R13's first global route, horizontal and vertical, none over capacity

The ``clk_reg`` window
----------------------

The flow now asks the crossings' setup at 7.69 ns for the promise, the
integration notes' 0.02 ns and 0.03 ns (uncertainty 0.76 ns from
``clk_reg`` into ``clk`` and 0.63 ns from ``clk`` into ``clk_reg``, which
carries the 0.05 ns clock port offset), through placement, tree, route
and repair. The final crossing check (``make pnr-crossing-check``), timed
with the views' parasitics and constraints:

::

  clk_reg to clk: hold slack 0.039 ns over 0.34 ns at the fast corner, at video_in.cfg_k[3]$_DFF_PP0_/D
  clk to clk_reg: hold slack 0.157 ns over 0.52 ns at the fast corner, at regs.thresh_1[3]$_DFFE_PP0P_/SCD
  clk to clk_reg: setup slack 2.697 ns over 0.29 ns at the slow corner, at regs.thresh_1[3]$_DFFE_PP0P_/SCD
  clk_reg to clk: setup slack 0.769 ns over 0.47 ns at the slow corner, at video_in.expect_gate.gate_cell/GATE

From the repair stage's last extraction to the final database the
crossings' setup did not move (0.908 ns from ``clk_reg`` into ``clk`` and
3.193 ns the other way, in the flow's constraints at 7.69 ns, slow corner,
with the clock uncertainty alone), so the 0.03 ns margin is not sized by a
measured movement on this layout. The views read 0.33 ns more setup on the
``clk_reg`` to ``clk`` path than the flow's constraints.

``make views-compare`` gives the window at both clocks:

::

  views_compare: func window, clk_reg early by at most 0.30 ns, set by hold from clk_reg to clk at fast (0.3295 ns)
  views_compare: func window, clk_reg late by at most 0.62 ns, set by hold from clk to clk_reg at fast (0.6420 ns)
  views_compare: func130 window, clk_reg early by at most 0.30 ns, set by hold from clk_reg to clk at fast (0.3295 ns)
  views_compare: func130 window, clk_reg late by at most 0.62 ns, set by hold from clk to clk_reg at fast (0.6420 ns)
  views_compare: func and func130 windows keep the promise of 0.27 ns early and 0.45 ns late

.. list-table::
   :header-rows: 1

   * - layout
     - 117.5 MHz
     - 130 MHz
     - set by
   * - R13 (release 2.3, S14)
     - 0.30 ns early, 0.62 ns late
     - 0.30 ns early, 0.62 ns late
     - hold at the fast corner, both edges
   * - E2 (release 2.2, S13)
     - 0.36, 0.61
     - 0.36, 0.51
     - at 130 MHz the late edge by setup from ``regs.dwell_cells`` into ``s_video_tready``
   * - R12 (release 2.1, S12)
     - 0.36, 0.61
     - 0.36, 0.61
     - hold

The early edge narrowed by 0.06 ns from R12, set by hold from ``clk_reg``
into ``clk`` at ``video_in.cfg_k[3]`` (0.3295 ns); the flow's hold margins
are release 2.1's and the promise of 0.27 ns holds. At 130 MHz the setup
side of the late edge reads 1.2588 ns (0.5345 ns on E2).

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
     - ``detect.bank[1].ram.rdata[61]$_DFF_P_``
     - setup (clk)
     - +1.104
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[43]$_DFF_P_``
     - setup (clk)
     - +1.104
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[56]$_DFF_P_``
     - setup (clk)
     - +1.104
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[58]$_DFF_P_``
     - setup (clk)
     - +1.105
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[62]$_DFF_P_``
     - setup (clk)
     - +1.105

.. list-table:: 117.5 MHz, Hold, func, fast_1p32V_m40C (worst 5 of 20 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``ssr_data[27]``
     - ``ssr_cdc.g_entry[0].word[27]$_DFF_P_``
     - hold (ssr_clk)
     - +0.049
   * - ``g_lane[1].cfar.part_any$_DFF_PP0_``
     - ``g_lane[0].cfar.lead_sum[1][10]$_DFF_PP0_``
     - hold (clk)
     - +0.056
   * - ``video_in.beat_low[26]$_DFF_PP0_``
     - ``g_lane[1].cfar.sample_q[0][5]$_DFF_PP0_``
     - hold (clk)
     - +0.056
   * - ``g_lane[0].cfar.sample_q[1][7]$_DFF_PP0_``
     - ``g_lane[0].cfar.g_ram[0].u_history.u_macro``
     - hold (clk)
     - +0.060
   * - ``scan_in[5]``
     - ``detect.azimuth[12][7]$_DFF_PP0_``
     - hold (clk)
     - +0.060

.. list-table:: 117.5 MHz, Setup, shift, slow_1p08V_125C (worst 5 of 20 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``scan_lockup_0_1``
     - ``detect.merge_record[41]$_DFF_P_``
     - setup (clk)
     - +21.983
   * - ``sync_reg_reset.stages[1]$_DFF_PN0_``
     - ``scan_lockup_0_1``
     - setup (clk_reg)
     - +24.329
   * - ``ssr_valid``
     - ``ssr_cdc.ssr_ready$_DFF_PP0_``
     - setup (ssr_clk)
     - +26.694
   * - ``ssr_valid``
     - ``ssr_cdc.g_entry[7].gate.gate_cell``
     - setup (ssr_clk)
     - +27.176
   * - ``ssr_valid``
     - ``ssr_cdc.write_gray[3]$_DFF_PP0_``
     - setup (ssr_clk)
     - +27.184

.. list-table:: 117.5 MHz, Hold, shift, fast_1p32V_m40C (worst 5 of 15 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``ssr_data[27]``
     - ``ssr_cdc.g_entry[0].word[27]$_DFF_P_``
     - hold (ssr_clk)
     - +0.049
   * - ``g_lane[1].cfar.part_any$_DFF_PP0_``
     - ``g_lane[0].cfar.lead_sum[1][10]$_DFF_PP0_``
     - hold (clk)
     - +0.056
   * - ``video_in.beat_low[26]$_DFF_PP0_``
     - ``g_lane[1].cfar.sample_q[0][5]$_DFF_PP0_``
     - hold (clk)
     - +0.056
   * - ``g_lane[0].cfar.sample_q[1][7]$_DFF_PP0_``
     - ``g_lane[0].cfar.g_ram[0].u_history.u_macro``
     - hold (clk)
     - +0.060
   * - ``scan_in[5]``
     - ``detect.azimuth[12][7]$_DFF_PP0_``
     - hold (clk)
     - +0.060

.. list-table:: 130 MHz, Setup, func, slow_1p08V_125C (worst 5 of 25 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[61]$_DFF_P_``
     - setup (clk)
     - +0.284
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[43]$_DFF_P_``
     - setup (clk)
     - +0.284
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[56]$_DFF_P_``
     - setup (clk)
     - +0.284
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[58]$_DFF_P_``
     - setup (clk)
     - +0.285
   * - ``detect.bank[1].ram.memory``
     - ``detect.bank[1].ram.rdata[62]$_DFF_P_``
     - setup (clk)
     - +0.285

.. list-table:: 130 MHz, Hold, func, fast_1p32V_m40C (worst 5 of 20 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``ssr_data[27]``
     - ``ssr_cdc.g_entry[0].word[27]$_DFF_P_``
     - hold (ssr_clk)
     - +0.049
   * - ``g_lane[1].cfar.part_any$_DFF_PP0_``
     - ``g_lane[0].cfar.lead_sum[1][10]$_DFF_PP0_``
     - hold (clk)
     - +0.056
   * - ``video_in.beat_low[26]$_DFF_PP0_``
     - ``g_lane[1].cfar.sample_q[0][5]$_DFF_PP0_``
     - hold (clk)
     - +0.056
   * - ``g_lane[0].cfar.sample_q[1][7]$_DFF_PP0_``
     - ``g_lane[0].cfar.g_ram[0].u_history.u_macro``
     - hold (clk)
     - +0.060
   * - ``scan_in[5]``
     - ``detect.azimuth[12][7]$_DFF_PP0_``
     - hold (clk)
     - +0.060

.. list-table:: 130 MHz, Setup, shift, slow_1p08V_125C (worst 5 of 20 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``scan_lockup_0_1``
     - ``detect.merge_record[41]$_DFF_P_``
     - setup (clk)
     - +21.983
   * - ``sync_reg_reset.stages[1]$_DFF_PN0_``
     - ``scan_lockup_0_1``
     - setup (clk_reg)
     - +24.329
   * - ``ssr_valid``
     - ``ssr_cdc.ssr_ready$_DFF_PP0_``
     - setup (ssr_clk)
     - +26.694
   * - ``ssr_valid``
     - ``ssr_cdc.g_entry[7].gate.gate_cell``
     - setup (ssr_clk)
     - +27.176
   * - ``ssr_valid``
     - ``ssr_cdc.write_gray[3]$_DFF_PP0_``
     - setup (ssr_clk)
     - +27.184

.. list-table:: 130 MHz, Hold, shift, fast_1p32V_m40C (worst 5 of 15 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``ssr_data[27]``
     - ``ssr_cdc.g_entry[0].word[27]$_DFF_P_``
     - hold (ssr_clk)
     - +0.049
   * - ``g_lane[1].cfar.part_any$_DFF_PP0_``
     - ``g_lane[0].cfar.lead_sum[1][10]$_DFF_PP0_``
     - hold (clk)
     - +0.056
   * - ``video_in.beat_low[26]$_DFF_PP0_``
     - ``g_lane[1].cfar.sample_q[0][5]$_DFF_PP0_``
     - hold (clk)
     - +0.056
   * - ``g_lane[0].cfar.sample_q[1][7]$_DFF_PP0_``
     - ``g_lane[0].cfar.g_ram[0].u_history.u_macro``
     - hold (clk)
     - +0.060
   * - ``scan_in[5]``
     - ``detect.azimuth[12][7]$_DFF_PP0_``
     - hold (clk)
     - +0.060

Through the apply fix (``make new-logic-paths`` on S14's parasitics, one
mode and corner a session; slack in ns):

.. list-table::
   :header-rows: 1

   * - period (ns)
     - check, corner
     - through
     - slack
     - start point
     - end point
   * - 8.51
     - setup, slow
     - ``video_in.skip$_DFF_PP0_/Q``
     - +4.525
     - ``video_in.skip$_DFF_PP0_/Q``
     - ``video_in.cell_gate.gate_cell/GATE``
   * - 8.51
     - setup, slow
     - ``video_in.s_video_tready$_DFF_PP0_/D``
     - +1.881
     - ``regs.dwell_cells[6]$_DFFE_PP0P_/Q``
     - ``video_in.s_video_tready$_DFF_PP0_/D``
   * - 8.51
     - setup, slow
     - ``video_in.config_gate.gate_cell/GATE``
     - +2.567
     - ``video_in.clear_start$_DFF_PP1_/Q``
     - ``video_in.config_gate.gate_cell/GATE``
   * - 8.51
     - hold, fast
     - ``video_in.skip$_DFF_PP0_/Q``
     - +0.201
     - ``video_in.skip$_DFF_PP0_/Q``
     - ``video_in.count_protocol_error$_DFF_PP0_/SCD``
   * - 8.51
     - hold, fast
     - ``video_in.s_video_tready$_DFF_PP0_/D``
     - +0.207
     - ``video_in.apply_done_toggle$_DFF_PP0_/Q``
     - ``video_in.s_video_tready$_DFF_PP0_/D``
   * - 8.51
     - hold, fast
     - ``video_in.config_gate.gate_cell/GATE``
     - +0.769
     - ``video_in.skip$_DFF_PP0_/Q``
     - ``video_in.config_gate.gate_cell/GATE``
   * - 7.69
     - setup, slow
     - ``video_in.skip$_DFF_PP0_/Q``
     - +3.705
     - ``video_in.skip$_DFF_PP0_/Q``
     - ``video_in.cell_gate.gate_cell/GATE``
   * - 7.69
     - setup, slow
     - ``video_in.s_video_tready$_DFF_PP0_/D``
     - +1.061
     - ``regs.dwell_cells[6]$_DFFE_PP0P_/Q``
     - ``video_in.s_video_tready$_DFF_PP0_/D``
   * - 7.69
     - setup, slow
     - ``video_in.config_gate.gate_cell/GATE``
     - +1.747
     - ``video_in.clear_start$_DFF_PP1_/Q``
     - ``video_in.config_gate.gate_cell/GATE``
   * - 7.69
     - hold, fast
     - ``video_in.skip$_DFF_PP0_/Q``
     - +0.201
     - ``video_in.skip$_DFF_PP0_/Q``
     - ``video_in.count_protocol_error$_DFF_PP0_/SCD``
   * - 7.69
     - hold, fast
     - ``video_in.s_video_tready$_DFF_PP0_/D``
     - +0.207
     - ``video_in.apply_done_toggle$_DFF_PP0_/Q``
     - ``video_in.s_video_tready$_DFF_PP0_/D``
   * - 7.69
     - hold, fast
     - ``video_in.config_gate.gate_cell/GATE``
     - +0.769
     - ``video_in.skip$_DFF_PP0_/Q``
     - ``video_in.config_gate.gate_cell/GATE``

The fix's terms sit between ``skip`` and ready's register and the
configuration gate's enable. The setup path into ready still starts at
``regs.dwell_cells`` and leaves 1.061 ns at 7.69 ns, and hold into ready
and into the gate keeps at least 0.207 ns at the fast corner.

Power, IR drop and grid current
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 117.5 MHz
     - 130 MHz
     - release 2.2 (S13)
   * - power at the workload
     - 47.79 mW
     - 52.86 mW (bar 54.0)
     - 47.61 and 52.67 mW
   * - static IR drop
     - 0.079% (0.95 mV)
     - 0.088% (1.06 mV)
     - 0.064% and 0.071%
   * - grid current, worst of the limit
     - 23.5% (0.165 mA/um, Metal1)
     - 26.1% (0.182 mA/um)
     - 35.2% and 39.0%

The worst grid segment is a minimum-width Metal1 piece at (1944.02,
381.45) um at both clocks; the limit is 70% of the LEF's figures.

Spares, revision and size
-------------------------

``make spare-cells`` finds 119 complete groups of the 15 kinds, 1,785
spare cells and 595 ties, every cell outside the SRAM halos within 198.9 um
of a complete group (median 74.6 um, 90% within 116.9 um), and reads the
revision pairs as 0x04 with one output of each pair in use. The netlist
has 32,526 synthesized cells (32,419 in release 2.1, 32,424 for release
2.2's patched RTL), and R13 places 45,552 cells in 879,039 um2 (limit 897,618), 46.8%
of the core with the macros. Placed timing with the planned SRAM clock
terms reads +0.182 ns at 7.69 ns (``make pnr-report``). Clock gating holds
6,339 of 8,173 flip-flops behind 112 gates (77.6%), every ungated group
with its reason, and the trunk report finds 585 of 585 trunk nets on
Metal4 and Metal5 with the clock rule.

Abstract
--------

``make lef-pins-compare`` against release 2.1's table
(``runs/lef_pins_2_1.tsv``) finds all 359 pins with the same direction,
layer and shape. 331 pins carry other antenna figures, listed by bus in the
integration notes (Release 2.3).

Own checks and CI
-----------------

The own checks passed 11 of 11 on R13 with S14's outputs (clock trunks,
clock slew, grid current, scan shift, reset from X, TopMetal2 spacing, L
utilization, clock gating, spare cells, LEF pins, route overflow), and the
grid current at the 130 MHz workload passed too.

``make test-own-checks`` passed 17 of 17 tests on R13 with the sign-off
outputs of A1's 117.5 MHz run (the same layout; 8 minutes). CI (``.ci/run``,
clean clone, empty ``HOME``) passed 13 of 13 steps on commit 1754516 in
797 s of steps, 13 min 16 s wall, while S14 ran beside it; the flow step
took 362 s of them, against the aim of 20 minutes.

Pictures
--------

``runs/layout.png`` is R13 (``make layout-picture``) and
``runs/congestion_r13.png`` its first global route in bands.

Not run
-------

The DRC deck's density rules (no metal fill), a timed gate-level
simulation, chip-level timing with the views, and a ``--release`` sign-off
were not run. The views were read back in an empty top after A1 in the
working folder, not in S14.
