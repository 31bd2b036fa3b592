Sign-off S5
===========

S5 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
84f4c0a, with an empty build folder: synthesis, the layout to GDS as run
R7, the views, the whole sign-off run and the project's own checks, in 33
minutes, 26 of them in the DRC deck with the extra rules. The routed DEF is
the same, byte for byte, as that of ``make all`` in the working folder.
It is the sign-off of release 1.1.

::

  PASS  slack        39 of 39 items passed
  PASS  power        5 of 5 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF PASS ondes_plx: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record
  own-checks: PASS, 8 checks

The sign-off command passes every check that applies, and the project's
eight own checks pass. ``record`` wrote the run's figures to
``runs/signoff.csv``, so it counts as not applicable here. The block misses
one target that neither measures: R7's global routes overflow five gcell
edges by one track at the derated capacity (``route_r7.rst``), which stands
in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - S4 (R3, release 1.0)
     - S5 (R7, release 1.1)
   * - power at the workload
     - 60.04 mW
     - 48.00 mW
   * - setup slack, func, slow corner
     - +0.510 ns
     - +0.483 ns
   * - setup slack, shift, slow corner
     - +22.08 ns
     - +21.88 ns
   * - hold slack, fast corner
     - +0.101 ns
     - +0.030 ns
   * - hold slack, slow corner
     - +0.312 ns
     - +0.151 ns
   * - clock skew, clock-pin slew at typical
     - 0.184 ns, 95 ps
     - 0.346 ns, 94 ps
   * - static IR drop
     - 0.06% (0.76 mV)
     - 0.08% (0.98 mV)
   * - wire length
     - 2,917,523 um
     - 2,986,746 um
   * - DRC markers, router violations on wires
     - 0, 0
     - 0, 0
   * - synthesized cells
     - 37,014
     - 32,290
   * - cells placed, cell area
     - 50,040, 897,618 um2
     - 43,983, 854,884 um2
   * - line and branch coverage
     - 99.83%, 99.77%
     - 99.83%, 99.77%
   * - mutants caught, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 19 of 20

Power
-----

Power at the same workload (the bench's ``workload`` run, 218 us at the
signed-off period) fell by 12.04 mW, 20.0%, against the target of at most
54.0 mW. Another 3,027 flip-flops now sit behind gates, 6,339 of the 8,173,
and their clock pins switch only in the cycles in which they load. The
sequential power, mostly those clock pins, falls by 7.47 mW, the clock tree
below the gates switches less, and the enable multiplexers that the gates
replace are gone. The SRAMs' power does not move.

.. list-table::
   :header-rows: 1

   * - group
     - S4 (mW)
     - S5 (mW)
     - change
   * - sequential
     - 27.11
     - 19.64
     - -7.47
   * - clock
     - 8.81
     - 6.99
     - -1.83
   * - combinational
     - 7.78
     - 5.04
     - -2.74
   * - macros
     - 16.34
     - 16.33
     - -0.01
   * - total
     - 60.04
     - 48.00
     - -12.04

Clock gating
------------

``make clock-gating`` (``scripts/clock_gating.py``) on the routed netlist
of this run. Excerpt of ``build/reports/clock_gating.rpt``:

::

  unit                         flip-flops   gated   share
  assoc                              1042    1037   99.5%
  combine                              81       0    0.0%
  detect                             2174    1321   60.8%
  former                              364     364  100.0%
  g_lane[0]                           783     599   76.5%
  g_lane[1]                           761     577   75.8%
  g_lane[2]                           761     577   75.8%
  g_lane[3]                           761     577   75.8%
  plot_out                            296     221   74.7%
  regs                                378     359   95.0%
  ssr_cdc                             452     416   92.0%
  sync_core_reset                       2       0    0.0%
  sync_reg_reset                        2       0    0.0%
  sync_ssr_read_reset                   2       0    0.0%
  sync_ssr_write_reset                  2       0    0.0%
  video_in                            312     291   93.3%
  total                              8173    6339   77.6%
  clock gates: 112

  PASS clock gating: 6339 of 8173 flip-flops behind 112 gates, 0 ungated groups without a reason, 0 unused reasons, 0 clock traces that end elsewhere

The tree stage places each gate near its flip-flops. Measured on R7's
placement by the same script, run again after S5 with ``--def`` added, a
gate stands a median 22 um from the centre of its flip-flops, 90% of the
gates within 98 um, and lane 0's step gate, whose 67 flip-flops spread from
the west strip into the history channel, 326 um.

The ungated groups are listed in ``flow/ungated_groups.tsv`` with their
reasons: pipeline stages that load every cycle beside their valid bit,
the bank and plot FIFO read capture registers on their SRAMs' leaves,
synchronizers and crossing registers, and groups under 8 bits with an
enable of their own.

Worst paths
-----------

The five worst paths of the sign-off timing reports, written by
``scripts/signoff_paths.py`` from this run's output. The setup paths are
still the bank reads into their capture flops, which stay ungated on their
SRAM's leaf. No gate enable is among the 25 setup paths of the func report
at the slow corner but a release 1.0 gate of the SSR FIFO, in its own path
group at +27.1 ns. The worst hold paths are scan-chain paths into the plot
FIFO's read capture registers and pipeline registers (their ``SCD`` pins),
which are timed in both modes.

.. generated by scripts/signoff_paths.py from build/signoff/ondes_plx of the S5 checkout

.. list-table:: Setup, func, slow_1p08V_125C (worst 5 of 25 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``detect.bank[2].ram.memory``
     - ``detect.bank[2].ram.rdata[53]$_DFF_P_``
     - setup (clk)
     - +0.483
   * - ``detect.bank[2].ram.memory``
     - ``detect.bank[2].ram.rdata[54]$_DFF_P_``
     - setup (clk)
     - +0.485
   * - ``detect.bank[2].ram.memory``
     - ``detect.bank[2].ram.rdata[55]$_DFF_P_``
     - setup (clk)
     - +0.485
   * - ``detect.bank[2].ram.memory``
     - ``detect.bank[2].ram.rdata[52]$_DFF_P_``
     - setup (clk)
     - +0.485
   * - ``detect.bank[2].ram.memory``
     - ``detect.bank[2].ram.rdata[56]$_DFF_P_``
     - setup (clk)
     - +0.491

.. list-table:: Hold, func, fast_1p32V_m40C (worst 5 of 20 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``former.plot_fields[5]$_DFF_P_``
     - ``plot_out.memory.rdata[5]$_DFF_P_``
     - hold (clk)
     - +0.030
   * - ``detect.stage[4][19]$_DFF_P_``
     - ``detect.stage[3][20]$_DFF_P_``
     - hold (clk)
     - +0.035
   * - ``combine.stage_range[4]$_DFF_PP0_``
     - ``combine.det_range[4]$_DFF_PP0_``
     - hold (clk)
     - +0.035
   * - ``assoc.plot_amplitude[24]$_DFF_P_``
     - ``plot_out.memory.rdata[4]$_DFF_P_``
     - hold (clk)
     - +0.036
   * - ``assoc.plot_tag[3]$_DFF_P_``
     - ``plot_out.memory.rdata[3]$_DFF_P_``
     - hold (clk)
     - +0.036

.. list-table:: Setup, shift, slow_1p08V_125C (worst 5 of 20 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``scan_lockup_0_1``
     - ``g_lane[0].cfar.part_high[12]$_DFF_PP0_``
     - setup (clk)
     - +21.882
   * - ``sync_reg_reset.stages[1]$_DFF_PN0_``
     - ``scan_lockup_0_1``
     - setup (clk_reg)
     - +24.275
   * - ``ssr_valid``
     - ``ssr_cdc.ssr_ready$_DFF_PP0_``
     - setup (ssr_clk)
     - +26.547
   * - ``ssr_valid``
     - ``ssr_cdc.write_bin[3]$_DFF_PP0_``
     - setup (ssr_clk)
     - +27.048
   * - ``ssr_valid``
     - ``ssr_cdc.write_gray[3]$_DFF_PP0_``
     - setup (ssr_clk)
     - +27.050

.. list-table:: Hold, shift, fast_1p32V_m40C (worst 5 of 15 in the report)
   :header-rows: 1

   * - start point
     - end point
     - check (path group)
     - slack (ns)
   * - ``former.plot_fields[5]$_DFF_P_``
     - ``plot_out.memory.rdata[5]$_DFF_P_``
     - hold (clk)
     - +0.030
   * - ``detect.stage[4][19]$_DFF_P_``
     - ``detect.stage[3][20]$_DFF_P_``
     - hold (clk)
     - +0.035
   * - ``combine.stage_range[4]$_DFF_PP0_``
     - ``combine.det_range[4]$_DFF_PP0_``
     - hold (clk)
     - +0.035
   * - ``assoc.plot_amplitude[24]$_DFF_P_``
     - ``plot_out.memory.rdata[4]$_DFF_P_``
     - hold (clk)
     - +0.036
   * - ``assoc.plot_tag[3]$_DFF_P_``
     - ``plot_out.memory.rdata[3]$_DFF_P_``
     - hold (clk)
     - +0.036


The ``clk_reg`` window
----------------------

The window that the integration notes promise, ``clk_reg`` 0.27 ns early to
0.45 ns late against ``clk``, holds on R7. Measured as the notes measure it
(``make views-compare``, hold of the paths between the two clocks at the
fast corner, less 0.02 ns, rounded inward), R7 allows 0.31 ns early
(+0.333 ns, ``regs.guard_cells[2]`` to ``video_in.cfg_guard[2]``) and
0.49 ns late (+0.512 ns, ``regs.counter[4][21]`` to
``regs.s_axil_rdata[21]``).

Layout
------

``layout.png`` is R7, drawn by ``make layout-picture``;
``congestion_r7.png`` marks its five overflowing gcell edges.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock trunks
     - PASS, 600 trunk nets on Metal4 and Metal5 under ``clock_trunk``
   * - clock-pin slew, every corner and mode
     - PASS, at most 0.332 ns against 0.5 ns
   * - grid current density
     - PASS, worst Metal1 0.205 mA/um against 0.70 mA/um, 29% of the
       limit
   * - scan shift through every chain
     - PASS
   * - no unknown control output after reset
     - PASS
   * - TopMetal2 spacing
     - PASS, no TopMetal2 shapes
   * - utilization of the L core
     - PASS, 53.89%
   * - clock gating
     - PASS, 6,339 of 8,173 flip-flops behind 112 gates, every ungated
       group listed

Outside sign-off, the stricter copy of the kit's antenna deck that
``signoff help closing`` gives (a driver joined only through a higher metal
counts for nothing) ran on this run's GDS in 15 minutes and marked nothing,
as on R3.

Not run
-------

The DRC deck's density rules (no metal fill) and a timed gate-level
simulation were not run.
