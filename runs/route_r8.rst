Route R8
========

R8 is the layout of release 1.2: ``make all`` on commit bab026d, eight
threads. It is release 1.1's floorplan with the revision pairs fixed before
global placement and 104 spare groups added after scan stitching, and its
global routes fit the derated capacity (0.65 / 0.5 / 0.15 on Metal2 /
Metal3 / above) with no overflow, before and after repair. Sign-off S6
(``signoff_s6.rst``) judged it.

.. list-table::
   :header-rows: 1

   * - figure
     - R7 (release 1.1)
     - R8
   * - synthesized cells
     - 32,290
     - 32,224, the 16 revision tie cells among them
   * - SRAM positions, outline, pins
     - release 1.0's
     - unchanged
   * - spare groups, cells and ties
     - none
     - 104 groups, 1,560 cells and 520 ties, 33,400 um2
   * - placed slack, flow's estimate at the place stage
     - +0.485 ns
     - -0.480 ns
   * - global route overflow, before and after repair
     - 5 and 5 gcell edges
     - 0 and 0
   * - wire violations after detailed routing
     - 0
     - 0
   * - clock trunk nets on rule
     - 600 of 600
     - 595 of 595, after four ECO rounds

Where the overflow came from
----------------------------

R7 overflowed at the west ends of the two history channels, one track over
on five gcell edges next to the north-west corners of lane 0's and lane 2's
SRAMs. The nets through those edges were read data of the channel's SRAMs
running to capture flip-flops that the placer had put south of the lower
SRAM, clock nets of the same gated branches, and wires from the channel
rows to the lane logic in the strip west of the column and in the south-west
of the long arm. Every such wire leaves the channel at one of its two ends
and turns round the lower SRAM's corner, because the SRAMs block Metal1 to
Metal4. Counted on R7's DEF, 861 nets left the lower channel (316 at its west
end, 545 at its east end) and 412 the upper one. The channel rows held any
logic: besides the 480 wrapper cells of the pair, the lower channel held
782 synthesized cells, 415 set-up buffers, 272 hold buffers and cells of
lanes 2 and 3.

Floorplan attempts
------------------

Each attempt below was run from the floorplan to the routed DEF, and is
judged by the overflow at the first global route and after repair, and by
the flow's placed slack. Attempts up to J ran the release 1.1 flow on the
release 1.2 netlist (A on the release 1.1 netlist), K to M the release 1.2
flow.

.. list-table::
   :header-rows: 1

   * - attempt
     - change against R7, and the cause that it answers
     - overflow
     - placed slack
   * - A
     - 80 um more rows west of the column (320 um), to spread the traffic
       that turns south at the west corners
     - 3, 3
     - -0.43 ns
   * - B
     - the same at 400 and 480 um
     - 96 and 130
     - +0.33, +0.11 ns
   * - C
     - channels of 135 um, all the height the column leaves, for more
       tracks through the channel ends
     - 6, 5
     - +0.26 ns
   * - D
     - lower SRAM of each pair 80 um east of the upper one, so that the
       west end opens southwards
     - 6, 5
     - +0.19 ns
   * - E
     - lane 0's SRAM turned to face the logic south of it, lanes 1 and 2
       sharing one channel and lane 3 facing the north edge; without and
       with keep-outs at the shared channel's ends
     - 24, 28; 44, 41
     - +0.08, -0.32 ns
   * - F
     - every SRAM its own 109 um channel, all pins facing south
     - 59, 57
     - +0.30 ns
   * - G
     - keep-outs of 40 and 80 um outside each channel end as well
     - 46, 37; 2, 2
     - -0.16, -1.39 ns
   * - H
     - each channel reserved for its pair's wrapper cells: read capture
       flip-flops, gates and the SRAMs' tie cells fixed in eight rows along
       the pin edge, the rest of the channel blocked during global
       placement and opened again for buffers
     - 1, 3
     - -0.00 ns
   * - I
     - H with 320 um of rows west of the column
     - 3, 2
     - -6.42 ns
   * - J
     - SRAM edges along the channels moved to lie just past a gcell
       boundary (0.18 to 1.8 um), since a gcell cut in half by an SRAM
       edge loses half its tracks
     - 52, 42
     - +0.11 ns
   * - K
     - history read capture flip-flops fixed at the pin edge, as release
       1.0 had them
     - 22, 22
     - +0.13 ns
   * - L
     - 120, 160 and 200 um of rows west of the column
     - 379, 11 and 0
     - +0.25, +0.17, +0.14 ns
   * - M (R8)
     - none; release 1.2 as committed
     - 0, 0
     - -0.48 ns

Reserving the channels (H) took the nets through the lower channel's ends
from 861 to 669 and left one edge over, now in the strip beside lane 0's
SRAM rather than at the channel end. None of the floorplan changes gave
room that grew with the change: the count moved between 0 and 400 from one
placement to the next, and the placements differ in detail for small
changes of the netlist or the floorplan. R8 keeps release 1.1's floorplan,
which routes with no overflow once the revision pairs and spares are in.
L at 200 um also routes with none and meets the placed-timing target, but
leaves 160 um of rows west of the column where the plan asks 200 um, and
was not taken.

The margin is thin. A spare grid of 190 um on the same placement, which
changes no cell of the logic, left two edges over; the grid of 230 um that
R8 uses left none.

Placed slack
------------

The flow's placed slack is -0.480 ns on R8, 0.05 ns past the plan's limit
of 5% of the period (-0.43 ns). The path runs from lane 2's history SRAM
(``B_DOUT[19]``) to its read capture flip-flop, which the placer put 200 um
west of the pin in the strip beside the column. The capture flip-flops stand
behind a gate and are left to the placer, and the SRAM's read takes 5.95 ns
of the 8.51 ns period at the slow corner. The clock tree stage repairs it
(+0.53 ns after the tree, +0.53 ns at the route stage). Fixing the capture
flip-flops at the pin edge (attempt K) gives +0.13 ns but 22 edges of
overflow. Repairing setup at the place stage as well, on R8's flow, gave
+0.71 ns at placement but overflowed 4 edges at the first global route and
2 after repair, so it was not taken either.

Trunk ECO
---------

The trunk of ``clknet_1_0_0_clk`` dropped to Metal4 about 1 um above the
north edge of the lower-west state bank and narrowed there (a taper of
0.14 um at default width). Each ECO round held the failing piece and the
router dropped beside it again, 13 um further west in the third round. The
ECO stage now runs up to five rounds; the fourth left the net on rule.
