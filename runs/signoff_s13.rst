Sign-off S13 and ECO layout E2
==============================

S13 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
1416a20, with an empty build folder and an empty ``HOME``. It rebuilt
release 2.1's layout R12 (its DEF equals the one ``make all`` gave in the
working folder, byte for byte), applied the metal-only ECO ``apply_drop``
to a copy of R12's routed database (layout E2, equal to the working
folder's too), synthesized the patched RTL as the reference of equivalence,
wrote E2's views at both grades and timed the new cells on them, and signed
off both layouts with the four configurations, each layout followed by its
own checks, its grid current at the 130 MHz workload and its views
compared at both grades. It took 177 minutes. It is the sign-off of release
2.2, and of release 2.1's layout once more.

::

  signoff 1.6d: ondes_plx (block, ihp-sg13g2); logs in build/signoff/ondes_plx
  PASS  bench        17 of 17 items passed, 26 s
  PASS  equiv        6 of 6 items passed, 142 s
  PASS  frozen       4 of 4 items passed, 241 s
  PASS  power        5 of 5 items passed, 417 s
  PASS  lvs          12 of 12 items passed, 884 s
  PASS  drc          3 of 3 items passed, 2233 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 41 s
  SIGNOFF PASS ondes_plx: 31 passed; not applicable: rebuilt, levels, record
  signoff 1.6d: ondes_plx_130 (block, ihp-sg13g2); logs in build/signoff/ondes_plx_130
  PASS  bench        17 of 17 items passed, 27 s
  PASS  equiv        6 of 6 items passed, 132 s
  PASS  frozen       4 of 4 items passed, 206 s
  PASS  power        5 of 5 items passed, 440 s
  PASS  lvs          12 of 12 items passed, 796 s
  PASS  drc          3 of 3 items passed, 2134 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 45 s
  SIGNOFF PASS ondes_plx_130: 31 passed; not applicable: rebuilt, levels, record
  signoff 1.6d: ondes_plx_eco_apply_drop (block, ihp-sg13g2); logs in build/signoff/ondes_plx_eco_apply_drop
  PASS  bench        17 of 17 items passed, 40 s
  PASS  equiv        6 of 6 items passed, 175 s
  PASS  frozen       15 of 15 items passed, 322 s
  PASS  power        5 of 5 items passed, 440 s
  PASS  lvs          12 of 12 items passed, 901 s
  PASS  drc          3 of 3 items passed, 2337 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 22 s
  SIGNOFF PASS ondes_plx_eco_apply_drop: 31 passed; not applicable: rebuilt, levels, record
  signoff 1.6d: ondes_plx_eco_apply_drop_130 (block, ihp-sg13g2); logs in build/signoff/ondes_plx_eco_apply_drop_130
  PASS  bench        17 of 17 items passed, 40 s
  PASS  equiv        6 of 6 items passed, 152 s
  PASS  frozen       15 of 15 items passed, 290 s
  PASS  power        5 of 5 items passed, 414 s
  PASS  lvs          12 of 12 items passed, 855 s
  PASS  drc          3 of 3 items passed, 2198 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 20 s
  SIGNOFF PASS ondes_plx_eco_apply_drop_130: 31 passed; not applicable: rebuilt, levels, record

The defect and its tests
------------------------

The ECO's test patch (``eco/apply_drop/tests.patch``) makes the extra
testbench's run ``apply_drop`` check the expected behaviour in 14 rounds,
and adds four such rounds to the lanes unit bench, which runs at ``LANES``
= 2 and 4. ``make eco-tests-release`` applies the test patch alone to
release 2.1's sources and runs both there. Every round but 10 and 11 fails
on release 2.1's RTL, and both lanes runs fail (``apply copied during the
dropped rest``). Rounds 10 and 11 end the rest while the clear still runs,
which is a true dwell boundary, and behave as before.

.. list-table:: ``apply_drop`` on release 2.1's RTL
   :header-rows: 1

   * - round
     - case
     - on release 2.1
     - first error
   * - 0
     - apply written after ``CLEAR_BUSY`` fell, length kept
     - fails
     - ready fell for the copy during the drop, not in the cycle after the last dropped beat
   * - 1
     - after, 2,048 to 1,024 cells
     - fails
     - ready low for 4,107 cycles during the drop
   * - 2
     - with ``SOFT_CLEAR`` (``CTRL`` 0x3), 1,024 to 2,048 cells
     - fails
     - ready low for 2,058 cycles; ``STATUS`` not pending when ``CLEAR_BUSY`` fell
   * - 3
     - with ``SOFT_CLEAR``, length kept
     - fails
     - ``STATUS`` not pending during the drop
   * - 4
     - while ``CLEAR_BUSY`` reads 1, 2,048 to 512 cells
     - fails
     - ready low for 4,106 cycles during the drop
   * - 5
     - while ``CLEAR_BUSY`` reads 1, length kept
     - fails
     - ``STATUS`` not pending when ``CLEAR_BUSY`` fell
   * - 6
     - written during the dwell before the clear, 512 to 2,048 cells
     - fails
     - ready low for 1,034 cycles during the drop
   * - 7
     - after, then ``APPLY`` again while pending
     - fails
     - ready low for 4,107 cycles during the drop
   * - 8
     - a second soft clear in the rest, which ends after it
     - fails
     - ``STATUS`` not pending after the second clear was written
   * - 9
     - a second soft clear, the rest ending within it
     - fails
     - ``STATUS`` not pending while the clear ran
   * - 10
     - with ``SOFT_CLEAR``, the rest ending within the clear, 2,048 to 1,024
     - passes
     -
   * - 11
     - during the dwell, the rest ending within the clear
     - passes
     -
   * - 12
     - first beat accepted in the cycle the 0x3 request reaches the core
     - fails
     - ready low for 2,058 cycles during the drop
   * - 13
     - first beat at the clear request, apply written after
     - fails
     - ready fell for the copy during the drop, not in the cycle after the last dropped beat

The expected-behaviour run was also run on the RTL of every earlier
release, each with its own ``ID`` in the testbench. It built on all of them,
and every release fails the same twelve rounds with cycle-identical logs, so
releases 1.0 (d922791), 1.1 (d21e650), 1.2 (a2666d2), 1.3 (c5c2579, with
``eco/clear_gap/rtl.patch`` applied and without), 2.0 (f47e227) and 2.1
(f2636e5) all have the defect. No release's copy term reads ``skip``.

With the patched RTL all five extra runs, the twelve block bench runs and
the four unit benches pass, in the simulator and in the Verilator build that
sign-off uses. With ``eco/apply_drop/faults/release_2_1_terms.patch``, which
puts release 2.1's copy and ready terms back into the RTL patch, only
``apply_drop`` and the lanes unit benches fail, and the block bench passes.
That is why each ECO configuration's fault runs the copy's extra testbench
by command: a fault with ``fails = "bench"`` is not caught, and one with
``coverage`` or ``mutants`` ends those checks in an error, which counts as
no catch (trial runs, ``signoff/pending``, tool row).

The patch and the netlist change
--------------------------------

The RTL patch (``eco/apply_drop/rtl.patch``) changes two lines of
``plx_video_in`` and the revision in ``plx_regs``:

::

  assign copy_config = !start_clear && apply_pending && !skip &&
                       (((mode == MODE_IDLE) && !s_video_tready) || (waiting && quiet_done));
  ...
  assign taking = ... || ((mode_choice == MODE_CLEAR) && skip_choice) || (skip && !LAST);

Both new terms read ``skip``, a ``clk`` register, and nothing from the
ports or from ``clk_reg``. In the routed netlist they are three changes at
the loads, built with four cells of spare group g101 and no flip-flop or
clock gate:

.. list-table::
   :header-rows: 1

   * - spare (master)
     - place (um)
     - inputs
     - drives, distance
     - term
   * - ``spare_g101_or2`` (``sg13g2_or2_1``)
     - (1140.48, 1341.90)
     - ``_01888_``, ``video_in.skip``
     - ``_26011_``/A 33.3 um, ``_48761_``/B 29.3 um, on ``eco_copy_blocked``
     - the copy held while ``skip`` is set, on the configuration gate's
       enable and ready's pending-apply term
   * - ``spare_g101_nor2`` (``sg13g2_nor2_1``)
     - (1132.80, 1338.12)
     - ``_24653_``, ``video_in.skip``
     - ``spare_g101_inv``/A 8.6 um, on ``eco_beat_ready_n``
     - ready's beat result ORed with ``skip`` ...
   * - ``spare_g101_inv`` (``sg13g2_inv_2``)
     - (1128.00, 1341.90)
     - ``eco_beat_ready_n``
     - ``_48768_``/B2 15.2 um, on ``eco_beat_ready``
     - ... inverted back, into the a22oi in front of ready's last gate
   * - ``spare_g101_mux2`` (``sg13g2_mux2_1``)
     - (1157.28, 1334.34)
     - ``_24649_`` on A0, its own tied-low A1, ``video_in.skip`` on S
     - ``_48769_``/A2 41.2 um, on ``eco_idle_ready_n``
     - the inverse of ready's no-beat result, cleared while ``skip`` is set

The last gates of ready (``_48768_`` and ``_48769_``), which take
``s_video_tvalid`` and ``s_video_tlast``, keep their port inputs. Revision
bit 0 moves from the tie-low to the tie-high cell of its pair. Thirteen nets
change: the four new ones, ``_01888_``, ``_24653_`` and ``_24649_`` (loads
moved), ``video_in.skip`` (three loads more), the three tie nets of group
g101 that lost spare inputs, the revision net ``_02237_`` and the open net
``_24807_`` that the pair's other output takes. Group g101 is no longer
complete; 118 of 119 groups are.

Layers, revision, frozen and equivalence
----------------------------------------

``make eco-layers`` compares E2's DEF with R12's net by net:

::

  By layer: nets changed, shapes added, shapes removed
    Metal1       12     20     16
    Via1         12     20     16
    Metal2       12     97     71
    Via2         12     30     18
    Metal3       12     75     43
    Via3          7     14      6
    Metal4        7     23      9
    Via4          0      0      0  unchanged
    Metal5        0      0      0  unchanged
    TopVia1       0      0      0  unchanged
    TopMetal1     0      0      0  unchanged
    TopVia2       0      0      0  unchanged
    TopMetal2     0      0      0  unchanged
  FAIL: revision net _02237_ changed on Metal3, Via2
  eco layers: FAIL (1 problems)

The Metal1 column counts the via elements that the DEF writes on Metal1.
The route step held 44,699 nets with 738,769 shapes, routed the 11 changed
logic and tie nets in 6 s with no overflow in its global route and no
violation on them (``eco.metrics``), and the splice moved revision bit 0.

Revision bit 0 misses its target of Metal1, Via1 and Metal2. The old
tie's access at (568.80, 1609.44) um is a Via1, a Metal2 patch and a Via2
up to the bit's Metal3, which runs east to the ID read gate. Release 2.1's
router ran ``_01089_`` on Metal2 between the pair's two pins, from y
1603.98 to 1611.12 um, and ``_01121_`` on Metal2 just above the access, and
the new pin's only access column (x 566.88 um) is closed below by
``regs.aw_held``. Release 1.3's drawn L stub comes within spacing of
``_01089_``; a search of three-piece Metal2 stubs with the run up to 4 um
above and below the pins finds none that keeps its spacing; and tracing the
nets round the access shows that no Metal2 path leaves it without moving a
held net. The splice therefore carries the bit's own Metal3 1.92 um west to
the new pin's column, drops a Via2 and a 1.68 um Metal2 run onto the pin's
Via1, and removes the old access's Via1, Metal2 patch and Via2, so that no
shape of the old tie's pin stays on the net. Sign-off's ``lvs`` and ``drc``
pass on it, and the spare report reads the pair as 0x03 with one output in
use. The row stands in ``signoff/pending``.

``frozen`` passed 15 of 15 items in both ECO configurations: ports, pins,
pin order, outline, placement, base layers and clock tree with no change,
the netlist with the nine excepted cells only, and the six layers Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged. Its figures
read 0 cells added, removed, resized or moved and 12 nets rerouted.
``equiv`` proved E2's netlist equal to the patched RTL's synthesis (6 of 6
items, compared with ``scan_en`` and ``test_mode`` at 0).

Worst paths
-----------

The tables come from sign-off's own reports of the ECO configurations
(``scripts/signoff_paths.py``). They are release 2.1's paths with the same
slacks to the picosecond (``runs/signoff_s12.rst``): no path through the
changed logic is among them at either clock.

.. generated by scripts/signoff_paths.py from build/signoff/ondes_plx_eco_apply_drop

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

.. list-table:: 117.5 MHz, Hold, shift, fast_1p32V_m40C (worst 5 of 15 in the report)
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

.. generated by scripts/signoff_paths.py from build/signoff/ondes_plx_eco_apply_drop_130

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

.. list-table:: 130 MHz, Setup, shift, slow_1p08V_125C (worst 5 of 20 in the report)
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

.. list-table:: 130 MHz, Hold, shift, fast_1p32V_m40C (worst 5 of 15 in the report)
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

Paths through the changed logic
-------------------------------

``make eco-paths`` times the worst path from a register through each used
spare and each rewired load pin, one mode and corner a session as sign-off
times them, with S13's parasitics of the 117.5 MHz ECO configuration, at
both periods (``build/eco/apply_drop/reports/eco_paths.rpt``). ``make
eco-paths-views``, part of ``make eco``, does the same on the views'
extraction before sign-off and fails on a negative slack there; on E2's
views in the working folder it read the same paths within 0.1 ns.

.. list-table::
   :header-rows: 1

   * - through
     - setup, 8.51 ns (ns)
     - setup, 7.69 ns (ns)
     - hold, fast (ns)
     - worst setup path
   * - ``spare_g101_or2``, ``_26011_``/A
     - +1.653
     - +0.833
     - +0.415
     - ``detect.slot_busy[3]`` to ``video_in.expect_gate``
   * - ``_48761_``/B
     - +2.815
     - +1.995
     - +0.449
     - ``detect.slot_busy[3]`` to ``video_in.s_video_tready``
   * - ``spare_g101_nor2``, ``spare_g101_inv``, ``_48768_``/B2
     - +1.200
     - +0.380
     - +0.343
     - ``regs.dwell_cells[6]`` (``clk_reg``) to ``video_in.s_video_tready``
   * - ``spare_g101_mux2``, ``_48769_``/A2
     - +1.591
     - +0.771
     - +0.342
     - ``regs.dwell_cells[6]`` to ``video_in.s_video_tready``

Every hold path through the new cells starts at ``video_in.skip`` and ends
at ``s_video_tready`` or ``flush_start``, in ``clk``, so no hold repair was
needed. The tightest setup path through them runs from ``DWELL_CELLS``
(``clk_reg``) through the nor2 and inverter into ready; it is the path that
sets the 130 MHz window's late edge in the views (below). None of these
paths is among the five worst of either clock. In S13 the report also gave
a first line per run with the session's worst slack over every path; that
session times the input ports against budgets at the clock pins, which
sign-off moves along the tree, so it read lower than sign-off (a hold of
-0.686 ns at an input port). The line was not a sign-off figure and has
been dropped from the report (commit after 1416a20).

Power and the ``clk_reg`` window at both clocks
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 117.5 MHz
     - 130 MHz
     - release 2.1 (S12 and S13's base runs), 117.5 and 130 MHz
   * - power at the workload
     - 47.61 mW
     - 52.67 mW
     - 47.61 and 52.67 mW
   * - clock
     - 7.13 mW
     - 7.88 mW
     - 7.13 and 7.88 mW
   * - macros
     - 16.34 mW
     - 18.07 mW
     - 16.34 and 18.07 mW
   * - static IR drop
     - 0.064% (0.77 mV)
     - 0.071% (0.85 mV)
     - 0.064% and 0.071%
   * - grid current, worst of the limit
     - 35.2% (Metal1, 0.247 mA/um)
     - 39.0% (Metal1, 0.273 mA/um)
     - 35.2% and 39.0%
   * - ``clk_reg`` window, early
     - 0.36 ns
     - 0.36 ns
     - 0.36 ns at both
   * - ``clk_reg`` window, late
     - 0.61 ns
     - 0.51 ns
     - 0.61 ns at both

The four new cells add 0.0001 mW of clock power at 117.5 MHz and nothing
else that the report shows to 0.01 mW; the workload's energy moves from
10,390.217 to 10,390.222 nJ. The window is measured as the integration
notes measure it (``make eco-views-compare`` on E2's views, each mode and
corner in a session of its own). The early edge is set, as in release 2.1,
by hold from ``clk_reg`` into ``clk`` at the fast corner (0.3877 ns). At 130
MHz the late edge is now set by setup from ``clk_reg`` into ``clk`` at the
slow corner, 0.5345 ns in the views against 0.8404 ns in release 2.1's, on
the path from ``regs.dwell_cells`` through the nor2 and inverter into ready.
It stays above the promise of 0.45 ns.

Views, abstract and own checks
------------------------------

E2's views were written from its database at both grades, as release
2.1's are (``make eco-views``), and read back in an empty top by ``make
eco-own-checks``. ``make lef-pins-compare`` against release 2.1's pin table
(``runs/lef_pins_2_1.tsv``, made from R12's rebuilt views) reads every one
of the 359 pins with the same direction, layer and shape, and no pin with
other antenna figures: the ECO's nets lie inside the block and touch no
port net.

The own checks on E2 (``make eco-own-checks``) and on R12 (``make
own-checks``), with the grid current at the 130 MHz workload and the views
compared at both grades on each layout:

::

  clock_trunks: PASS, 630 trunk nets on Metal4/Metal5 with rule clock_trunk
  grid_current: PASS, 583875 segments and vias within their limits
  own-checks: tm2-spacing
  spare cells: PASS
  lef_pins: 321 pins with other antenna figures
  lef_pins: PASS, 359 pins with the same direction, layer and shape
  route_overflow: PASS, 4 global routes without overflow
  own-checks: PASS, 11 checks
  grid_current: PASS, 583875 segments and vias within their limits
  views_compare: func window, clk_reg early by at most 0.36 ns, set by hold from clk_reg to clk at fast (0.3877 ns)
  views_compare: func window, clk_reg late by at most 0.61 ns, set by hold from clk to clk_reg at fast (0.6398 ns)
  views_compare: func130 window, clk_reg early by at most 0.36 ns, set by hold from clk_reg to clk at fast (0.3877 ns)
  views_compare: func130 window, clk_reg late by at most 0.61 ns, set by hold from clk to clk_reg at fast (0.6398 ns)
  views_compare: func and func130 windows keep the promise of 0.27 ns early and 0.45 ns late
  clock_trunks: PASS, 630 trunk nets on Metal4/Metal5 with rule clock_trunk
  grid_current: PASS, 583875 segments and vias within their limits
  own-checks: tm2-spacing
  spare cells: PASS
  lef_pins: 0 pins with other antenna figures
  lef_pins: PASS, 359 pins with the same direction, layer and shape
  route_overflow: PASS, 5 global routes without overflow
  own-checks: PASS, 11 checks
  chains: 8182 links traced, 0 chains broken
  eco layers: FAIL (1 problems)
  eco-own-checks: FAIL
  grid_current: PASS, 583875 segments and vias within their limits
  views_compare: func window, clk_reg early by at most 0.36 ns, set by hold from clk_reg to clk at fast (0.3877 ns)
  views_compare: func window, clk_reg late by at most 0.61 ns, set by hold from clk to clk_reg at fast (0.6398 ns)
  views_compare: func130 window, clk_reg early by at most 0.36 ns, set by hold from clk_reg to clk at fast (0.3877 ns)
  views_compare: func130 window, clk_reg late by at most 0.51 ns, set by setup from clk_reg to clk at slow (0.5345 ns)
  views_compare: func and func130 windows keep the promise of 0.27 ns early and 0.45 ns late
  signoff: FAIL: eco-own-checks

The spare report on E2 takes the used spares and revision 0x03. Its
distances to the complete groups left are reported and not held to 200 um:
median 74.8 um, 90% within 119.4 um, the farthest cell 212.8 um from a
complete group (``_47777_``, beside the used group g101).

Pictures
--------

``runs/layout.png`` is E2. ``runs/eco_apply_drop_block.png`` marks the used
spares of group g101 in red and the revision pairs in yellow over the
placed cells, and ``runs/eco_apply_drop_close.png`` shows the group, its
rerouted nets and their loads at 0.25 um a pixel (``make eco-picture``).
``runs/congestion_2_1_bands.png`` paints each gcell's usage of the derated
capacity at R12's first global route in five bands (``make
pnr-congestion-map``): no gcell is over, the lanes 2/3 history channel is
the fullest horizontally (79% on average, with 85-100% gcells along it),
and the vertical usage is highest just west of lane 0's SRAM. The ECO
routed its nets through group g101's area, away from those channels.

CI
--

CI (``.ci/run``, clean clone, empty ``HOME``) passed 17 of 17 steps on
1416a20 in 909 s of steps, against the aim of 20 minutes: tests 101 s,
sign-off of the sources at 117.5 MHz 177 s and at 130 MHz 19 s, the ECO's
copy 1 s, its extra testbench 9 s, the ECO's sources at 117.5 MHz (lock,
design, bench, coverage, mutants) 190 s and at 130 MHz 23 s, the flow 281
s, and the checks after it 108 s. A trial whole sign-off of the 130 MHz ECO
configuration ran beside it.

What was not run or failed
--------------------------

* ``make eco-layers`` fails on revision bit 0 (above), so ``make
  signoff`` ends in a failure that names ``eco-own-checks`` alone.
* The fault of each ECO configuration runs the copy's extra testbench by
  command, since a fault with ``fails = "bench"`` is not caught
  (``signoff/pending``, tool row).
* No hold repair was needed on the new nets, so the stage's repair by spare
  cells was not exercised.
* Not run: DRC density rules (no metal fill), timed gate-level simulation,
  chip-level timing with the views, a ``--release`` sign-off, and the ECO's
  window-saving alternatives for ready's beat term (a single OR or the mux2
  used as one).
