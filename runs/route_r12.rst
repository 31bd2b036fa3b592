Route R12
=========

R12 is the layout of release 2.1: ``make all`` with eight threads on the
commits from ebd1771 to d9315a0, with synthesis and every layout stage at
``clk`` 7.69 ns, the RTL, pins and outline of release 2.0, and the flow's
new repair stage. Every global route of the flow reads no gcell over the
derated capacity (``make route-overflow``, ``reports/*.metrics``), and the
detailed routes leave no violation. Sign-off S12 (``signoff_s12.rst``)
judges R12 at both grades.

.. list-table::
   :header-rows: 1

   * - global route
     - R11 (release 2.0)
     - R12
   * - route stage, first route
     - 3
     - 0
   * - route stage, after repair
     - 3
     - 0
   * - repair stage, round 1
     - no such stage
     - 0
   * - trunk ECO, round 1
     - not measured
     - 0

Where the overflow came from
----------------------------

R11 overflowed one or two tracks at three gcells: at lane 2's north-east
corner, where the lanes 2/3 channel's east mouth meets the SRAM's pin edge,
and beside lane 0's SRAM on its west side. Run U1 (R11's floorplan and
placement under the new flow, with the hold margins of the first trial,
0.37 ns into ``clk`` and 0.55 ns into ``clk_reg``) overflowed six gcells at
the first route and four after repair, at the same places, so the overflow
was not an accident of R11's tree.

Three readings of U1 and R11 gave the cause:

* The history SRAMs' partners lie away from their pins. Traced through
  buffers to the first register or gate, lane 0's 64 read registers lie
  south of its SRAM, where the placer puts lanes 0 and 1, while its pins
  faced north into the lanes 0/1 channel. Its read data left that channel
  through its ends and ran down beside the SRAM (92 nets round lane 0's
  north-west corner on R11). Lane 2's address and enable drivers sat in the
  lanes 0/1 channel, so their wires ran round the east side of lanes 1 and 2
  into the lanes 2/3 channel: 11 of the 31 nets in R11's two gcells over
  at lane 2's north-east corner were these.
* The channels ran full along their whole length. At U1's first global
  route the horizontal usage was 73% of the derated capacity in the lanes
  0/1 channel and 83% in the lanes 2/3 channel, against 38% in the 86 um
  between lanes 1 and 2, which only the SRAMs' back edges face.
* The clock trunks take about two tracks each under the double-width and
  double-spacing rule, and 12 to 15 of them crossed each of the three
  busiest channel mouths on R11 (5 the fourth).

The fix turns lane 0's SRAM to face south, toward its read registers and
its logic, and gives each history SRAM 20 um on its back edge instead of
40 um, so that both channels take 140 um and the gap between lanes 1 and 2
44 um. On R12 the lanes 0/1 channel runs at 67% and the lanes 2/3 channel
at 79% (the gap at 38%), 245 nets cross the lanes 0/1 channel's west mouth
(290 on R11), 9 of them trunks (12), and 66 nets turn round lane 0's
north-west corner (92). The lanes 2/3 channel's mouths carry about as many
nets as on R11, 306 and 225, but through 140 um. The bank block, the plot
FIFO, the outline, the pins and the starting utilization (50.9%) are those
of release 2.0.

.. list-table:: Nets and clock trunks (nets / trunks) on the routed DEFs
   :header-rows: 1

   * - place
     - R11
     - U1
     - T0
     - F1
     - F3
     - R12
   * - history 0/1 channel, west mouth
     - 290 / 12
     - 296 / 13
     - 244 / 8
     - 334 / 12
     - 276 / 13
     - 245 / 9
   * - history 0/1 channel, east mouth
     - 148 / 5
     - 145 / 4
     - 127 / 7
     - 225 / 9
     - 205 / 8
     - 168 / 6
   * - history 2/3 channel, west mouth
     - 291 / 13
     - 294 / 14
     - 311 / 15
     - 329 / 13
     - 330 / 13
     - 306 / 11
   * - history 2/3 channel, east mouth
     - 217 / 15
     - 218 / 14
     - 205 / 12
     - 155 / 11
     - 170 / 8
     - 225 / 13
   * - history lane 0, south-west corner
     - 64 / 2
     - 69 / 0
     - 78 / 4
     - 76 / 1
     - 74 / 4
     - 79 / 1
   * - history lane 0, north-west corner
     - 92 / 3
     - 93 / 3
     - 72 / 1
     - 100 / 2
     - 69 / 4
     - 66 / 1
   * - history lane 0, north-east corner
     - 58 / 0
     - 55 / 0
     - 31 / 1
     - 86 / 1
     - 48 / 1
     - 38 / 0
   * - history lane 1, south-east corner
     - 53 / 4
     - 58 / 4
     - 59 / 5
     - 56 / 4
     - 72 / 4
     - 56 / 2
   * - history lane 2, north-east corner
     - 75 / 6
     - 79 / 6
     - 68 / 4
     - 44 / 4
     - 56 / 5
     - 68 / 3
   * - history lane 3, south-west corner
     - 78 / 0
     - 80 / 2
     - 82 / 4
     - 101 / 3
     - 83 / 1
     - 88 / 2
   * - history lane 3, north-east corner
     - 45 / 3
     - 42 / 2
     - 28 / 5
     - 50 / 5
     - 46 / 5
     - 60 / 4

F2, the attempt that became R12, has R12's floorplan, and its counts are
within ten nets of R12's at every place counted. ``make crossing-counts`` writes the table for
the whole die on ``final.def``.

Attempts
--------

Each attempt ran from placement (or from the floorplan where that changed)
to the routed DEF in a folder of its own, with eight threads, and is judged
by the overflow of the route stage's first global route and of its route
after repair. U1, T0, F1, F2 and F3 ran with the trial margins of U1 (K1
with release 2.0's) and a 0.6 um SRAM edge band, R12a with U1's margins
and the 1.5 um band, R12 with the final ones.

.. list-table::
   :header-rows: 1

   * - attempt
     - change, and the cause that it answers
     - overflow, first and after repair
   * - U1
     - R11's floorplan and placement under the new flow
     - 6, 4
   * - K1
     - each history SRAM's interface cells (the first registers and gates
       behind its pins) held by an inclusive region in its half of the
       channel, for the partners far from their pins
     - 3,828 at the first route, stopped: the regions packed their cells
       at the channel ends, whose mouths ran full horizontally
   * - T0
     - lane 0's SRAM facing south, for its read registers and logic south of
       it
     - 2, 5, at lane 0's south-west corner and at the lanes 2/3 channel's
       west end
   * - F1
     - channels of 140 um from 20 um back-edge halos, for the full channels;
       the column's start moved lane 0 19 um down
     - 12, 12, all beside lane 0's west side
   * - F2
     - T0 and F1 with lane 0 at its place
     - 0, 0; repair round and five trunk ECO rounds 0
   * - F3
     - F2 with the column 40 um east, for more room in the west arm
     - 2, 1
   * - R12a
     - F2 with the 1.5 um edge band and the trunk ECO's Metal5 hold (below),
       U1's margins; ``make all`` on 125ff74 in the working folder
     - 0, 0; repair round 0, trunk ECO rounds 0; views read 0.28 ns early,
       which sized the final margin into ``clk`` (below)
   * - R12
     - R12a with the final margins
     - 0, 0; repair round 0, trunk ECO round 0

On F2 one clock trunk piece on Metal4, 1.0 to 1.2 um above bank 0's pin
edge, came back in all five trunk ECO rounds. The 0.6 um edge band let the
trunk drop to Metal4 right beyond it, where the rule's spacing to the band
made the router narrow the wire. A 1.5 um band moved the drop, and the piece
moved with it. From the second round the ECO now holds Metal5 above such a
piece too, since the trunk kept its Metal5 run along the edge. On the build
of R12's floorplan just before R12a (U1's margins, the 1.5 um band) the ECO
needed four rounds without the Metal5 hold and two with it, R12a two, and
R12 one.

The repair stage
----------------

The route stage repairs on the global route's estimate. The repair stage
then extracts ``route.odb`` as the views do, in a session that writes
nothing, and repairs on those parasitics (``reports/repair.rpt``):

.. list-table::
   :header-rows: 1

   * - R12, ns
     - setup slow
     - hold slow
     - setup fast
     - hold fast
     - slew and load violations
   * - route stage's database, extracted
     - +0.296
     - +0.070
     - +2.271
     - -0.024
     - 0
   * - after round 1, extracted
     - +0.296
     - +0.070
     - +2.271
     - +0.003
     - 0

Round 2 found the database clean and repaired nothing. The stage took 41 s
of the 3.5 minutes that the flow took from the floorplan to the final
database; CI's time is in ``signoff_s12.rst``. The worst path of each
class on the route stage's estimate after its repair, against extraction
(``reports/route_estimate.classes`` and ``reports/repair_1.classes``, ns,
slack with the flow's margins):

.. list-table::
   :header-rows: 1

   * - class
     - estimate
     - extracted
     - after the repair
   * - setup, all paths
     - +0.305
     - +0.296
     - +0.296
   * - setup, SRAM reads
     - +0.305
     - +0.315
     - +0.316
   * - setup, SRAM inputs
     - +2.454
     - +2.348
     - +2.348
   * - hold, all paths
     - +0.008
     - -0.024
     - +0.003
   * - hold, SRAM inputs
     - +0.015
     - -0.024
     - +0.003
   * - hold, ``clk_reg`` into ``clk``
     - +0.061
     - +0.061
     - +0.061
   * - hold, ``clk`` into ``clk_reg``
     - +0.119
     - +0.011
     - +0.054

The estimate reads setup within 0.11 ns of extraction, and hold 0.04 ns
better into the SRAMs and 0.11 ns better into ``clk_reg`` (the scan link into
``regs.az_win[15]``). The old 0.10 ns SRAM margin had stood for the first;
the repair stage now mends both on extraction. The worst paths of a class
need not be the same path in both columns.

Hold margins between ``clk`` and ``clk_reg``
--------------------------------------------

The flow asks the promised window on top of the clocks' 0.05 ns of hold and
the integration notes' 0.02 ns, which gives floors of 0.34 ns into ``clk``
and 0.52 ns into ``clk_reg``, plus 0.03 ns for what the last routes move.
On run R12a, this floorplan with those margins, the views read
+0.3069 ns from ``clk_reg`` into ``clk`` (0.28 ns early after the 0.02 ns in
hand) while the flow's final check read +0.066 ns over the floor: the flow's
constraints drive the clock ports through a buffer, which delays
``clk_reg``'s tree 0.065 ns and ``clk``'s 0.016 ns, and the views leave it
out as the chip drives the ports. So the margin into ``clk`` carries that
0.05 ns too: 0.42 ns into ``clk`` and 0.55 ns into ``clk_reg`` (release 2.0:
0.47 and 0.55 ns), and the SRAM clock pins ask 0.08 ns (0.15 ns). The final
check now times the crossings with the views' constraints. On R12 it reads
+0.098 ns over 0.34 ns and +0.158 ns over 0.52 ns
(``reports/crossing_hold.rpt``), and the views 0.36 ns early and 0.61 ns
late at both clocks. Between the repair stage's last extraction and the
final database the crossings moved about +0.006 and +0.025 ns, taking the
port driver's 0.049 ns as measured on the trial, inside the 0.03 ns
margin.

What was not tried or not checked
---------------------------------

The history read registers are still placed freely; K1 showed that a region
packs them at the channel ends. Turning lane 3's SRAM, or the other lanes',
was not tried, since F2 closed the overflow. The counts are taken on the
route stage's routed DEF for T0, F1 and F3 and on the final DEF for R11, U1
and R12; K1 stopped before detailed routing and has none.
