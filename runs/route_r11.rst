Route R9 to R11
===============

R11 is the layout of release 2.0: ``make all`` on commit 30d64ff, eight
threads, with synthesis and every layout stage at ``clk`` 7.69 ns. R9, on
commit 4bba747, is the same flow with the setup repair at placement free
to rebuild logic; R10 keeps the logic's form there, and R11 asks 0.07 ns
more hold from ``clk_reg`` into ``clk`` than R10 (below). It keeps
release 1.1's outline, pins and SRAM positions, and the spare groups and
revision pairs of release 1.2. Three things are new against R8: the SRAM
clocks are advanced against their read registers (the plan's Clock tree
section), the place stage legalizes before it repairs, and clock gates that
the placer leaves in a history channel move to the centre of their
registers. Sign-off S11 (``signoff_s11.rst``) judges R11 at both grades;
S9 judged R9 and S10 R10.

.. list-table::
   :header-rows: 1

   * - figure
     - R8 (release 1.2, 8.51 ns)
     - R11
   * - synthesized cells
     - 32,224
     - 32,428
   * - placed slack, flow's estimate at the place stage
     - -0.480 ns, limit -0.43 ns
     - +0.182 ns at 7.69 ns, limit -0.385 ns
   * - global route overflow, before and after repair
     - 0 and 0
     - 3 and 3, at lane 2's north-east corner (one edge two tracks over)
       and at lane 0's north-west or south-west corner
   * - wire violations after detailed routing
     - 0
     - 0
   * - flow's slack after routing, extracted, func slow / fast
     - not recorded
     - +0.237 ns / -0.029 ns, the fast one with the flow's extra hold
       margins into the SRAMs and from ``clk_reg`` into ``clk`` on it
   * - placed cell area
     - 886,995 um2
     - see ``signoff_s11.rst`` (cell split)

Attempts
--------

Each attempt ran from placement to the routed DEF in a folder of its own,
and is judged by the overflow at the first global route and after repair,
and by the placed slack. G1 to L60 ran on release 1.3's RTL as merged into
the sources (9fe198f), the rest on the RTL with the shortened ready, video
and azimuth-difference paths (b1fda3b). The history channels keep 40 um
free at their east ends in every attempt.

.. list-table::
   :header-rows: 1

   * - attempt
     - change, and the cause that it answers
     - overflow
     - placed slack
   * - G1
     - SRAM clocks advanced from the read registers' common path, channel
       ends 40 and 40 um
     - 6, 4
     - +0.157 ns
   * - C60, C80
     - channel ends of 60 and 80 um at both ends, for the overflow at the
       west mouths
     - 2, 2; 0, 0
     - C80: -0.747 ns
   * - W60, W80
     - 60 and 80 um at the west end only, where the overflow was
     - 0, 0; 4, 4
     - -1.862 ns; +0.182 ns
   * - R60, R80
     - W60 and W80 with setup repair at the place stage, for the placed
       slack
     - 1, 1; 2, 2
     - -2.209 ns; +0.044 ns
   * - H130
     - R60 with 130 um history channels, for more tracks at the mouths (140
       um does not fit the west arm)
     - 3, 2
     - +0.182 ns
   * - L60
     - W60 with the place stage legalizing before it repairs, since
       legalizing had moved lane cells up to 193 um after the repair (R60)
     - 0, 0
     - +0.182 ns
   * - N60
     - L60's flow on the new RTL
     - 20, 24
     - +0.182 ns
   * - N60b
     - feed of each SRAM clock buffer chosen nearest the pin, buffer at the
       pin, since N60 fed three state banks from the root
     - 41, 34
     -
   * - X40, X60, X80
     - buffer beside its feed's driver, so that the long run is a leaf wire;
       west ends of 40, 60 and 80 um
     - 2, 2; 33, 35; 4, 4
     - +0.182 ns
   * - XD60
     - X60 with a partial blockage of 60% over the channels
     - 2,016, 2,979
     -
   * - Y40, Y60, Y80
     - X40 to X80 with the clock gates moved out of the channels
     - 0, 2; 34, 36; 1, 1
     - +0.182 ns
   * - P80
     - Y80 with the SRAM grid's Metal5 straps kept inside the macros, in
       case their ends took the corner's tracks
     - 1, 1
     -
   * - R9
     - Y80, as committed at 4bba747; signed off at both grades (S9)
     - 1, 1
     - +0.182 ns
   * - R10
     - R9 with the setup repair at placement keeping the logic's form
       (``-skip_pin_swap``), since the 49 cones that it rebuilt kept CI's
       proof of the stitched netlist running past 20 minutes (9 s before,
       10 s after)
     - 2, 3
     - +0.182 ns
   * - R11
     - R10 with 0.47 ns of hold asked from ``clk_reg`` into ``clk`` (0.40
       before), since R10's views read +0.232 ns there, a ``clk_reg``
       window of 0.21 ns early against the promised 0.27 ns
     - 3, 3
     - +0.182 ns

The placed slack of +0.182 ns in most rows is state bank 0's read path with
its planned clock term, which the read registers fixed at the pin make the
same in every placement. The flow's summary reads -0.068 ns at the place
stage because it times the stage without the planned terms.

Where the overflow comes from
-----------------------------

The overflow sits in the lane 0/1 channel's west end or at the north-west
corner of lane 0's SRAM, as in R7. The wires between the channel and the
lane logic in the south-west of the long arm leave through the west end and
turn round the SRAM's corner. Counted on the routed DEFs, 273 nets crossed
the west end in L60 and X40, 311 in X60 and Y60, and 265 to 268 once the
clock gates were moved (Y40, Y80). Of these, 14 to 16 are clock trunks
under the double-width rule, which must run on Metal5 there, where the
derating leaves 15% of the tracks. The 13 gates that the placer had left in
the channels (lane step, sum, held and result gates, and lane 1's B read
gate) each drove between 17 and 186 registers outside them, so their gated
trees crossed the ends. Moving them took 45 nets off the crossing. The
corner gcell has a capacity of 17 where its neighbours have 19 to 22.
P80 shows that the SRAM grid's straps are not the cause.

Y40 routed with no overflow at the first global route, but the route
stage's repair added two edges and left setup at -0.338 ns and hold at
-0.108 ns after routing. Y80 keeps one edge, one track over, before and
after repair, and reads +0.282 ns and 0.000 ns. R9 is Y80. R10 changes the
placement repair so that the stitched netlist stays easy to prove, and its
placement differs in detail: the corner that overflows moves to the
north-east corner of lane 2's SRAM, at the east end of the lane 2/3
channel, two edges at the first global route and three after repair, each
one track over at the end. R11 keeps R10's placement and builds a new tree
and routes from the clock tree stage on, and overflows three edges before
and after repair: two at lane 2's north-east corner, one of them by two
tracks, and one at lane 0's west side. The overflow stays open
(``signoff/pending``, ``routing_overflow``).

On R10, S10 gave SIGNOFF PASS at both grades, but the views read hold of
+0.232 ns from ``clk_reg`` into ``clk`` at the fast corner, on the scan
link from the lockup latch ``scan_lockup_0_1`` into
``g_lane[0].cfar.part_low[23]``. The route stage's estimate had met the
flow's 0.40 ns there, and extraction read 0.061 ns less, so the window that
the chip is promised, 0.27 ns early, was not kept. R11 asks 0.47 ns and
reads +0.407 ns (0.38 ns early, 0.59 ns late). The detailed router finishes with no violation, and
sign-off's routing check passed both layouts.

What was not tried
------------------

The history read registers behind their gates are still placed freely, so
lane 1's B read registers sit 355 um from its SRAM. Fixing them at the pin
edge gave 22 edges of overflow on R8's flow (attempt K of R8's record), and
was not tried again. Moving the history column or turning lane 0's SRAM was
not tried, since R8's twelve floorplan attempts routed worse than release
1.1's floorplan.
