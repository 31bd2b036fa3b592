Sign-off S2
===========

S2 is the second whole run of the sign-off command, by ``make all`` and
``signoff run --record`` from commit 9f9aa74, after the two fixes that S1
called for (the scan lockup latches listed, the scan ports constrained in
func). The layout was rebuilt from synthesis as run R2. It took 45
minutes, 35 of them in the DRC deck with the extra rules.

::

  PASS  structure    7 of 7 items passed
  PASS  constrained  19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  SIGNOFF PASS ondes_plx: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The sign-off command passes every check that applies. ``record`` wrote the
run's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - S1
     - S2
   * - setup slack, slow corner
     - +0.487 ns
     - +0.509 ns
   * - hold slack, fast corner
     - +0.068 ns
     - +0.071 ns
   * - setup slack in shift
     - +22.90 ns
     - +22.30 ns
   * - clock skew, clock-pin slew at typical
     - 0.233 ns, 98 ps
     - 0.244 ns, 97 ps
   * - power at the workload
     - 59.8 mW
     - 59.8 mW
   * - static IR drop
     - 0.10%
     - 0.10% (1.23 mV)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - cells placed, cell area
     - 49,530, 894,592 um2
     - 49,365, 892,739 um2

The project's own checks, run by ``make own-checks`` on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock trunks
     - FAIL: 84 of 465 trunk nets
   * - clock-pin slew, every corner and mode
     - PASS, at most 0.306 ns against 0.5 ns
   * - grid current density
     - PASS, worst Metal1 0.173 mA/um against 0.70 mA/um
   * - scan shift through every chain
     - PASS, eight chains at their lengths (7 x 1,105 or 1,106, 1 x 437)
   * - no unknown control output after reset
     - PASS
   * - TopMetal2 spacing
     - PASS, no TopMetal2 shape
   * - utilization of the L core
     - PASS, 54.95%

The first scan shift run failed because its make rule did not build the
routed netlist that it reads. The rule now depends on it, and the run above
is the second one.

The clock trunk report fails on 84 nets: 81 have pieces on Metal2 or Metal3
that lie further than 3 um from a pin (most under 16 um, where the router
jogs on a lower layer before it climbs to Metal4), and 3 have a piece of
Metal4 at default width next to a pin. The trunks are otherwise on Metal4 and
Metal5 under the double-width, double-spacing rule. This stays open in
``signoff/pending``.
