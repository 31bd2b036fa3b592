Route R7
========

R7 is the layout of release 1.1: ``make all`` on commit 84f4c0a, eight
threads, about four minutes from the netlist to the routed DEF. It is the
gated netlist (``doc/plan.rst``, RTL freeze) inside release 1.0's outline,
SRAM positions and pins. Runs R4 to R6 led to it, and sign-off S5
(``signoff_s5.rst``) judged it.

.. list-table::
   :header-rows: 1

   * - figure
     - R3 (release 1.0)
     - R7
   * - synthesized cells
     - 37,014
     - 32,290
   * - flip-flops behind a clock gate
     - 3,312 of 8,173 (52 gates)
     - 6,339 of 8,173 (112 gates)
   * - starting utilization
     - 51.9%
     - 50.8%
   * - placed cells, area
     - 50,040, 897,618 um2
     - 43,983, 854,884 um2
   * - hold buffers
     - 2,922
     - 2,008
   * - set-up repair buffers (``rebuffer*``, ``split*``)
     - 6,686
     - 5,550
   * - setup slack at placement (flow's estimate)
     - +0.327 ns
     - +0.485 ns
   * - global route overflow, before and after repair
     - 0 and 0
     - 5 and 5 gcell edges, one track each
   * - wire violations after detailed routing
     - 0
     - 0
   * - clock trunk nets on rule
     - 475 of 475
     - 600 of 600 (two ECO rounds)

Routing the gated netlist
-------------------------

The first build of the gated netlist (placement as in R3, at a density of
0.60) overflowed 92 to 108 gcell edges at its first global route, all at
the two ends of the history channels. Every wire between a history pair
and the lane logic leaves the channel at its ends: the lanes' logic lies
west and south of the column, and lane 0's read data, for one, leaves the
channel at its west end and runs round the SRAM to the capture registers
below it. The SRAMs block Metal1 to Metal4, and Metal5 has 15% of its
tracks, so the 120 um channel ends carry little more than that traffic.

The trials below ran the flow from placement to the first global route on
the gated netlist, at five threads unless named, so their placements
differ from the flow's at eight. The count is of gcell edges over
capacity.

.. list-table::
   :header-rows: 1

   * - trial
     - change against R3's placement
     - overflow
   * - first build
     - history read capture registers fixed at their pins
     - 30, then 108 once the gates' test enable changed
   * - A
     - capture registers left to the placer (as in R3)
     - 92
   * - B
     - density 0.55
     - 3
   * - C
     - the placer judges congestion at 0.7 / 0.6 / 0.25 derating
     - 92
   * - D
     - B and C
     - 3
   * - E, F, G
     - density 0.52, 0.50, 0.45
     - 2, 4, 1
   * - H, I, J
     - cells kept out of the last 20 um of each channel end at 0.60,
       20 um at 0.55, 40 um at 0.55
     - 32, 4, 1
   * - K
     - J with the placer's routability aim at 85% of capacity
     - 2
   * - L
     - J with steeper and larger swelling of crowded cells
     - 1
   * - M
     - B with 200 rounds of overflow removal, or routed without timing
     - 1 to 6
   * - N
     - J with SRAM tie cells shared among neighbouring pins
     - 2; 67 and 70 without the channel-end keep-out
   * - O
     - history capture registers ungated again (release 1.0's wrapper),
       at 0.60 and 0.55
     - 44, 3
   * - P
     - L's density and swelling with each SRAM's tie cells fixed at its
       pins, without the keep-out (eight threads) and with a soft one (six)
     - 6, 2

Density and the channel-end keep-out take the overflow from about 100
edges to a handful, and nothing tried takes it to zero. What is left is
one track short on a few gcell edges in the halo column beside the west
ends of the two history channels, at the corner of lane 0's and lane 2's
SRAMs, where the read data and the lanes' gated clock trunks turn the
corner. The trials move it from edge to edge rather than remove it. R4
keeps L's settings (commit 00212c6).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - overflow, first and after repair
     - trunk nets off rule
     - hold at sign-off (fast)
   * - R4
     - 00212c6
     - placement as trial L, hold repaired with 0.1 ns in hand
     - 1 and 5
     - 1 of 600
     - not run
   * - R5
     - c6b5a55
     - Metal4 band along the SRAM edges while routing, hold repaired to
       zero
     - 1 and 1
     - 0 of 600
     - +0.016 ns
   * - R6
     - (not committed)
     - hold uncertainty of 0.37 / 0.55 ns between ``clk`` and ``clk_reg``
     - 4 and 4
     - 0 of 600
     - not run
   * - R7
     - 84f4c0a
     - 0.40 ns from ``clk_reg`` into ``clk``
     - 5 and 5
     - 0 of 600
     - +0.030 ns

The overflow that remains is listed as open: zero overflow at the derated
capacity is a target of the block, and R7 misses it by one track on five
gcell edges. The detailed router leaves no violation on the wiring.

Clock trunks
------------

The gated netlist has 600 trunk nets, against 475. On R4 the trunk ECO
left one net with a short default-width piece of Metal4 1 um above a bank's
top edge after three rounds, each round moving it along the edge. Holding
the ECO's 0.6 um Metal4 band along every SRAM long edge during the main
detailed route as well keeps most such drops off the edges in the first
place: R5 and R7 need one and two ECO rounds, and all 600 nets pass. A
wider band (1.2 um) and holding a whole edge once a piece lay beside it
both left more pieces (R4's database, 13 and 9 after the rounds).

Repair margins
--------------

Release 1.0's flow repaired hold at the route stage with 0.1 ns in hand, on
top of 0.1 ns of extra hold uncertainty at the SRAM clock pins and from
``clk_reg`` into ``clk``. Trials on R4's placement judged each one with
sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - trial
     - margins left
     - hold buffers added at the route stage
     - hold at sign-off (fast)
   * - R4
     - all three
     - 1,765
     - not run
   * - a
     - SRAM and ``clk_reg`` into ``clk``; route repair to zero
     - 1,366
     - +0.032 ns
   * - b
     - ``clk_reg`` into ``clk`` only
     - 1,392
     - +0.031 ns
   * - c
     - none
     - 1,403
     - -0.021 ns, a history RAM address pin
   * - R5
     - as a, without the router's own padding
     - about 30
     - +0.016 ns

The router pads endpoints that meet hold narrowly, for coupling and
variation, unless the margin is just under zero; that padding, not the
0.1 ns, was most of the route stage's hold buffers. The 0.1 ns route
margin and the padding go (R5). The SRAM margin stays: with every margin
gone a history RAM address pin missed hold, and the SRAM inputs are the
block's tightest hold endpoints. The set-up repair target (zero slack on
the flow's own estimate) was not changed: sign-off reads +0.48 ns at the
slow corner, and the 5,550 set-up repair buffers were not judged path by
path.

The ``clk_reg`` window
----------------------

The window that the integration notes promise the chip is set by the hold
of the paths between the two clocks. On R5 the views' timer read hold at
+0.079 ns from ``clk_reg`` into ``clk`` (into ``video_in.cfg_guard``,
behind the new configuration gate) and +0.365 ns from ``clk`` into
``clk_reg`` (into ``regs.s_axil_rdata``, behind the new read data gate), a
window of 0.05 ns early to 0.34 ns late, narrower than release 1.0's 0.27
and 0.45 ns. The flow now asks the window as hold uncertainty between the
two clocks. With 0.37 ns into ``clk`` (R6) the views read +0.282 ns, so
the flow's estimate read those paths 0.04 ns better than extraction. R7
asks 0.40 ns and 0.55 ns and reads +0.333 ns and +0.512 ns, a window of
0.31 ns early and 0.49 ns late, so release 1.0's window holds.

Not run
-------

The trials' timing was judged only where the tables say. R6 was not
committed. The set-up repair target and the SRAM hold margin were not
trimmed further. Trials at five threads do not repeat at eight.
