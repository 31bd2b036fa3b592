Route R3
========

R3 is the layout that closes: ``make all`` on commit 47823e6, eight
threads, about four minutes from the netlist to the routed DEF. It changes
three things against R2: the macro placement and the routing capacity, the
clock trunk routing, and the via resistance with which the flow times.
Sign-off S4 (``signoff_s4.rst``) judged it.

Routing capacity
----------------

R2 routed globally with no capacity derating, because any derating
overflowed. Routed again with the shares that suit a block of this size
(0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5), R2's placement
overflowed 961 gcell edges, 567 of them vertical
(``congestion_r2.png``). The SRAMs block Metal1 to Metal4, so wires
running north and south pass only between them. Three places crowded:

* the 80 um gap between the two bank columns, with the bank channel's
  wiring to the logic north of the banks: repair buffers of the bank read
  data, the ``detect.stored`` registers and the write data
* the 80 um bank channel itself, where the east banks' read data and the
  ``detect.slot[*].record`` bits crossed to the multiplexer in the west half
* the strip along the west edge beside the history column, only the 40 um
  halo wide, which carried the history channels' wiring to the lanes north
  of the column

The history column and the bank block shared the long arm's width, so
neither gap could widen. The trials below moved the history column into
the west arm, above the bank rows, which gives the bank block the whole
width of the long arm. They ran floorplan to global route at four or five
threads, so their placements differ from the flow's at eight. The count is
of gcell edges over capacity at global route.

.. list-table::
   :header-rows: 1

   * - run
     - history column
     - history channels (um)
     - bank channel (um)
     - bank gap (um)
     - placement
     - overflow
   * - R2
     - west end of the long arm, on the west edge
     - 80
     - 80
     - 80
     - timing
     - 961
   * - T1
     - west arm, 80 um of rows to its west
     - 80
     - 120
     - 160
     - timing
     - 50
   * - T2
     - west arm, on the west edge
     - 80
     - 120
     - 160
     - timing
     - 210
   * - T3
     - west arm, 80 um of rows to its west
     - 80
     - 160
     - 160
     - timing
     - 16
   * - T4
     - west arm, 80 um of rows to its west
     - 80
     - 120
     - 240
     - timing
     - 2
   * - T5
     - west arm, 320 um of rows to its west
     - 100
     - 140
     - 240
     - timing
     - 16
   * - T6
     - west arm, 80 um of rows to its west
     - 120
     - 140
     - 240
     - routability
     - 4
   * - T7
     - west arm, 80 um of rows to its west
     - 120
     - 160
     - 240
     - routability
     - 126
   * - T8
     - west arm, 200 um of rows to its west
     - 120
     - 160
     - 240
     - routability
     - 0
   * - R3
     - as T8
     - 120
     - 160
     - 240
     - routability
     - 0

T2 shows the strip along the west edge crowding again once the column
stands on it. In T4 to T7 the last overflow moved between the mouths of the
channels from run to run, and T7 put a burst of logic at the west mouth of
the lowest history channel. T8 gave the column 200 um of rows to its west,
and the placer now judges congestion with the router's derated capacity
(routability-driven). R3 routes with no overflow before and after timing
repair, and its tightest area is at 86% of what detailed routing can fill
(``congestion_r3.png``). Detailed routing leaves no violation on the
wiring. The router still marks the 66 pins on the notch's inner edges where
their shapes touch the outline, which it takes for an obstruction; no wire
is involved, and sign-off's DRC is clean.

Clock trunks
------------

In R2, 84 of 465 trunk nets left Metal4 and Metal5 beyond the 3 um
pin-access allowance, through Metal2 and Metal3 jogs of 5.8 um at the
median and 31 um at most, or had default-width Metal4 pieces. The floorplan
set the clock layers to Metal2 to Metal5, and the tree stage's Metal4 to
Metal5 was not kept in the database, so the route stage ran with the
floorplan's range.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - trunk nets failing
     - what remained
   * - R2
     - none
     - 84 of 465
     - lower-layer jogs, 3 Metal4 stubs
   * - T4
     - clock layers Metal4 to Metal5 at global route
     - 96 of 447
     - the detailed router still ran short hops and turns near the buffers
       on Metal2 and Metal3
   * - T6
     - trunk nets held to Metal4 and Metal5 in both routers
     - 1 of 496
     - a 0.25 um default-width Metal4 stub where the trunk drops from Metal5
   * - T9
     - the same, with the trunk ECO stage
     - 1 of 432 after routing, 0 after the ECO
     - see below
   * - R3
     - the same
     - 0 of 475
     - none, and the ECO stage had nothing to reroute

T9 and T10 are the flow itself at eight threads on T8's floorplan, before
the via resistance below was changed. T10 differs from T9 only in a bank
position snapped half a site further west, so that the gap between the bank
columns is at least 240 um.

Two kinds of stub remained. Most lay wholly inside the same net's 0.4 um
wire and its end extension, so the metal there is drawn at rule width. The
report now counts such a stub as rule width, and its test fails a stub that
sticks out. The others were 0.25 um stubs where a trunk dropped to Metal4
0.37 um from an SRAM's long edge, whose Metal4 obstructions run up to the
edge: the wide wire cannot keep its spacing there. Rerouting such a net
around the stub alone moved the stub along the same SRAM edge in each
round. The ECO stage therefore also holds a 0.6 um band of Metal4 along
each SRAM's long edges while it reroutes. On T9 one net needed it, and the
stub then became one that lies inside its own wire.

Hold
----

On T10, with the platform's wire values, sign-off's slack check read hold
at +0.057 ns at the fast corner, below R2's +0.071 ns. The worst path ran from
``regs.thresh_0[12]`` on ``clk_reg`` to ``video_in.cfg_k[12]`` on ``clk``,
and sign-off read the capture clock 0.08 ns later than the flow did. A
wider hold margin in the route stage did not help (0.13 ns gave +0.068 ns,
0.16 ns gave +0.065 ns), and 0.1 ns more hold uncertainty from ``clk_reg``
into ``clk`` only moved the worst path into a lane (+0.062 ns). The cause
was the platform's wire values, which set Via1 to Via4 at 2 ohm a cut,
against the 20 ohm of the technology LEF that the sign-off extraction uses.
The clock trees' via stacks then read up to 0.1 ns fast in the flow. The
flow now takes each via layer's resistance from the technology LEF and
keeps the 0.1 ns for ``clk_reg`` into ``clk``. Sign-off then read hold
+0.101 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R2 (S2)
     - R3 (S4)
   * - setup, func, slow corner
     - +0.509 ns
     - +0.510 ns
   * - setup, shift, slow corner
     - +22.30 ns
     - +22.08 ns
   * - hold, fast corner
     - +0.071 ns
     - +0.101 ns
   * - hold, slow corner
     - not recorded
     - +0.312 ns
   * - overflow with the derated capacity
     - 961 gcell edges
     - 0
   * - router violations on wires
     - 0
     - 0
   * - trunk nets failing
     - 84 of 465
     - 0 of 475
   * - longest trunk piece below Metal4
     - 31 um, beyond pin access
     - 2.16 um (Metal3), pin access
   * - trunk wiring below Metal4, all pin access in R3
     - not summed
     - 120.8 um on Metal2, 159.5 um on Metal3
   * - placed cells (``make cell-split``)
     - 49,365 in 892,739 um2
     - 50,040 in 897,618 um2
   * - hold buffers
     - 2,580
     - 2,922
   * - utilization of the L core
     - 54.95%
     - 55.08%

The stage figures of the flow's own summary for R3, in ns:

::

  stage     setup_func    hold_func  setup_shift   hold_shift  overflow    drc cell_area_um2
  place          0.327       -0.308       26.958       -0.307         -      -        839017
  stitch         0.295       -0.285       21.791       -0.285         -      -        842121
  cts             0.57       -0.017       22.165       -0.017         -      -        885162
  shift_hold      0.57         0.05       22.165         0.05         -      -        887341
  route          0.454        0.005       22.191        0.005         0      0        897660

The flow's own hold at the fast corner (+0.005 ns) reads lower than
sign-off's +0.101 ns, because the flow asks 0.1 ns more hold at the SRAM
clock pins than the constraints do. Its worst path ends at the history RAM
of lane 3 (from ``g_lane[3].cfar.addr_lead_q[3]``), which has about 0.1 ns
to spare without that margin. Placed timing before routing is
+0.327 ns, inside the 5% of the period that the plan allows.

Not checked here: the trials' timing beyond the tree stage, and any
floorplan that keeps the history column in the long arm with its channels
widened, which the long arm's width does not allow.
