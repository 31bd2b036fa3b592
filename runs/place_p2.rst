Placement P2
============

P2 repeats P1 with the SSR read-side reset bounded as a crossing, and with
the flow reading the platform's technology and cell LEF views, which the
sign-off command also reads. With the kit's copy of the technology LEF the
early sign-off could not read the placed DEF, because a via rule name
(``viaTop1Array``) exists in one file and not in the other.

.. list-table::
   :header-rows: 1

   * - figure
     - P1
     - P2
   * - WNS func
     - -0.982 ns
     - +0.274 ns
   * - TNS func
     - -1.96 ns
     - 0.00 ns
   * - WNS shift
     - +26.76 ns
     - +26.93 ns
   * - utilization of the L core
     - 53.6%
     - 53.6%
   * - slew over 1.0 ns
     - 2 pins
     - 6 pins, worst 1.30 ns

The worst path is now the guard-cell select of the CFAR lanes,
``video_in.cfg_guard`` into ``cfar.lag_sum`` (+0.274 ns). The configuration
only changes between dwells, but the path is timed as an ordinary one.

The early sign-off (``signoff run --early`` on ``place.def``) passes lock,
sdc, constrained and exceptions in both modes, with 8,173 scan inputs left
open before stitching. The slew violations are left to the repair after the
clock tree.

Not run: clock tree, routing, hold, extraction.
