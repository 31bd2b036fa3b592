Sign-off S6
===========

S6 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
bab026d, with an empty build folder: synthesis, the layout to GDS as run
R8, the views, release 1.1's floorplan rebuilt in a worktree, the whole
sign-off run and the project's own checks, in 41 minutes, 32 of them in
the DRC deck with the extra rules. The routed DEF is the same, byte for
byte, as that of ``make all`` in the working folder. It is the sign-off of
release 1.2.

::

  PASS  frozen       4 of 4 items passed
  PASS  slack        39 of 39 items passed
  PASS  power        5 of 5 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF PASS ondes_plx: 30 passed; not applicable: rebuilt, levels,
    faults, record
  own-checks: PASS, 9 checks

Every check that applies passes, ``frozen`` among them for the first time,
and the nine own checks pass. ``make test-own-checks`` on this run's
layout then showed each of the eleven check tests failing its damaged
inputs (0 of 11 tests failed). ``record`` wrote the figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - S5 (R7, release 1.1)
     - S6 (R8, release 1.2)
   * - power at the workload
     - 48.00 mW
     - 47.81 mW
   * - setup slack, func, slow corner
     - +0.483 ns
     - +0.580 ns
   * - setup slack, shift, slow corner
     - +21.88 ns
     - +22.07 ns
   * - hold slack, fast corner
     - +0.030 ns
     - +0.030 ns
   * - hold slack, slow corner
     - +0.151 ns
     - +0.153 ns
   * - clock skew, clock-pin slew at typical
     - 0.346 ns, 94 ps
     - 0.361 ns, 98 ps
   * - static IR drop
     - 0.08% (0.98 mV)
     - 0.11% (1.31 mV)
   * - wire length
     - 2,986,746 um
     - 3,017,288 um
   * - DRC markers, router violations on wires
     - 0, 0
     - 0, 0
   * - synthesized cells (sign-off's count)
     - 32,290
     - 32,215
   * - cells placed, cell area
     - 43,983, 854,884 um2
     - 46,057, 886,995 um2, the spares among them
   * - line and branch coverage
     - 99.83%, 99.77%
     - 99.83%, 99.77%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Power
-----

Power at the workload moved by -0.19 mW. The spares switch nothing: their
leakage is 0.42 uW at the typical corner, and the block's leakage in all is
0.013 mW.

.. list-table::
   :header-rows: 1

   * - group
     - S5 (mW)
     - S6 (mW)
   * - sequential
     - 19.64
     - 19.62
   * - clock
     - 6.99
     - 7.02
   * - combinational
     - 5.04
     - 4.83
   * - macros
     - 16.33
     - 16.34
   * - total
     - 48.00
     - 47.81

Spare cells and revision
------------------------

``make spare-cells`` (``scripts/spare_cells.py``) on the routed DEF and
netlist of this run. Excerpt of ``build/reports/spare_cells.rpt``::

  spare cells 1560, ties 520, in all 2080 in the DEF
  groups 104, complete 104
  area 33399.5 um2 with the ties, 29625.5 um2 without
  leakage at the typical corner 0.4164 uW with the ties, 0.3863 uW without
  Revision pairs
    bit 0: tie_high used, value 1, pair at (565.44, 1606.50) FS and (567.36, 1606.50) FS, FIXED and FIXED
    bit 1: tie_low used, value 0, pair at (570.24, 1606.50) FS and (572.16, 1606.50) FS, FIXED and FIXED
    ...
    bit 7: tie_low used, value 0, pair at (599.04, 1606.50) FS and (600.96, 1606.50) FS, FIXED and FIXED
    revision 0x01, as expected
  cells measured 43977; left out: 100890 fill and decap, 9 macros, 2080 spare cells and ties
  median 77.7, 90% within 123.3, most 199.2 (max_cap13440 at (203.04, 695.52), to group g017)
  spare cells: PASS

Each of the 104 groups has one cell of each of the 15 kinds of
``flow/spare_kinds.tsv`` and five tie cells, and no spare was moved or
resized after the spare stage. The farthest cell, a repair buffer in the
strip west of lane 0's SRAM, is 199.2 um from its group, within the
200 um target by 0.8 um. Sign-off took the spares with no entry, as the
plan expected. The area of the spares, 33,399 um2, is within the placed
area that the release 1.0 limit leaves (886,995 um2 of 897,618 um2).

Abstract
--------

``frozen`` compared the routed DEF with release 1.1's floorplan, rebuilt
from commit 84f4c0a by ``make release-1.1-floorplan``::

  ports      0 changes
  pins       0 changes
  pin_order  0 changes
  outline    0 changes

The figures that it prints beside them (15,671 cells added, 30,335 moved)
count from a floorplan, which holds the synthesized cells unplaced, and say
nothing about the abstract.

Worst paths
-----------

From ``make signoff-paths`` on this run. Setup at the slow corner in func
is bound by the state bank read, as in every release:

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ns)
   * - ``detect.bank[0].ram.memory``
     - ``detect.bank[0].ram.rdata[4]$_DFF_P_``
     - +0.580
   * - ``detect.bank[0].ram.memory``
     - ``detect.bank[0].ram.rdata[3]$_DFF_P_``
     - +0.581
   * - ``detect.bank[0].ram.memory``
     - ``detect.bank[0].ram.rdata[0]$_DFF_P_``
     - +0.584
   * - ``detect.bank[0].ram.memory``
     - ``detect.bank[0].ram.rdata[6]$_DFF_P_``
     - +0.584
   * - ``detect.bank[0].ram.memory``
     - ``detect.bank[0].ram.rdata[1]$_DFF_P_``
     - +0.584

Hold at the fast corner, the same in both modes:

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - clock
     - slack (ns)
   * - ``g_lane[2].cfar.g_ram[0].u_history.a_rdata[25]$_DFF_P_``
     - ``g_lane[3].cfar.slot[1][4][13]$_DFF_PP0_``
     - ``clk``
     - +0.030
   * - ``s_axil_awaddr[3]``
     - ``regs.aw_word_held[1]$_DFF_P_``
     - ``clk_reg``
     - +0.031
   * - ``g_lane[2].cfar.g_ram[0].u_history.a_rdata[29]$_DFF_P_``
     - ``g_lane[3].cfar.slot[1][8][13]$_DFF_PP0_``
     - ``clk``
     - +0.040
   * - ``s_axil_awaddr[4]``
     - ``regs.aw_word_held[2]$_DFF_P_``
     - ``clk_reg``
     - +0.041
   * - ``s_axil_awaddr[5]``
     - ``regs.aw_word_held[3]$_DFF_P_``
     - ``clk_reg``
     - +0.041

The worst shift setup is +22.07 ns, from the lockup latch of chain 0 into
``detect.merge_record[42]``.

Clock window
------------

``make views-compare`` on R8 (run V4) reads the paths between ``clk`` and
``clk_reg`` at the fast corner with hold of +0.331 ns from ``clk_reg`` into
``clk`` and +0.609 ns from ``clk`` into ``clk_reg``. With the 0.02 ns kept
for the extraction difference, the layout allows ``clk_reg`` 0.31 ns early
and 0.58 ns late, wider than the 0.27 ns and 0.45 ns that the integration
notes promise (R7: 0.31 ns and 0.49 ns).

Pictures
--------

``runs/layout.png`` is the routed layout. ``runs/congestion_r8.png`` is the
placement before routing with the SRAMs in blue and each spare cell marked
in cyan, so that the 104 groups show as dots on their grid. No gcell edge
overflows, so none is marked.

Not run
-------

DRC density rules (no metal fill), timed gate-level simulation, and a
trial metal-only change on this base.
