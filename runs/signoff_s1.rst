Sign-off S1
===========

S1 is the first whole run of the sign-off command, on the routed layout of
commit 5e8e494 (run R1), in both modes and at the slow, typical and fast
corners. It took 35 minutes, most of it the DRC deck with the extra rules
(2,106 s).

::

  SIGNOFF FAIL ondes_plx (not signed off): 27 passed; failed: structure,
    constrained, record; not applicable: frozen, rebuilt, levels, faults
  FAIL  structure    fail latch: 1 latches not listed under [[allow]] what =
                     "latch": scan_lockup_0_1
  FAIL  constrained  fail input_delay/func: 8 inputs have no set_input_delay:
                     scan_in[0] ...; fail output_delay/func: 8 outputs have no
                     set_output_delay: scan_out[0] ...
  ERROR record       no runs/signoff.csv yet

Every other check passed, DRC and LVS included, with no router violation and
no antenna fault.

.. list-table::
   :header-rows: 1

   * - figure
     - S1
   * - setup slack, slow corner
     - +0.487 ns
   * - hold slack, fast corner
     - +0.068 ns
   * - clock skew, clock-pin slew at typical
     - 0.233 ns, 98 ps
   * - port skew
     - 0.114 ns
   * - power at the workload
     - 59.8 mW (16.3 mW in the SRAMs)
   * - static IR drop
     - 0.10% (1.22 mV)
   * - DRC markers, router violations
     - 0, 0
   * - cells placed, cell area
     - 49,530, 894,592 um2
   * - mutants caught, lines, branches
     - 90%, 99.83%, 99.77%

Cause and fix:

* The scan lockup latches, which the stitching adds between the ``clk_reg``
  and ``clk`` parts of a chain, were not listed. They are now listed under
  ``[[allow]]`` with their reason.
* The scan ports had delays in shift only. They are now constrained in func
  too, at a nominal 2 ns because the 10 ns shift budget does not fit the
  8.51 ns period, and chain 7, which runs on ``ssr_clk``, is timed against
  ``ssr_clk``. The early run then passed ``constrained`` on the stitched
  design.
* The record file is written by the next whole run with ``--record``.

The IR drop is static with ideal supplies at the 43 TopMetal1 pin shapes of
each rail. The DRC deck did not check density, because the block has no
metal fill.

The project's own checks after S1: the clock trunk report failed, 71 of 458
trunk nets with Metal2 or Metal3 pieces outside the 3 um pin-access
allowance (69) or a piece at default width on Metal4 (2). The clock-pin slew
was at most 0.306 ns at the slow corner against the 0.5 ns limit.

The timing reports of S1 were not kept, so this record has no table of its
worst paths. S2 and S4 have one.
