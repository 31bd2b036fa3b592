Ondes-PLX integration notes
===========================

Ondes-PLX is delivered as one hard block, ``ondes_plx``, with an L-shaped
outline. This page lists what the chip must provide at its boundary.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - 117.5 MHz grade
     - 130 MHz grade
     - source
   * - ``clk``
     - 117.5 MHz (8.51 ns)
     - 130 MHz (7.69 ns)
     - core clock of the signal processor
   * - ``clk_reg``
     - 58.75 MHz
     - 65 MHz
     - ``clk`` divided by two outside the block, rising edges aligned
   * - ``ssr_clk``
     - 20 MHz
     - 20 MHz
     - SSR decoder clock, asynchronous

From release 2.0 one layout serves both grades. The 117.5 MHz grade is the
specification's. At 130 MHz the port budgets stay as they are (video 3.4
ns, plots 4.3 ns, AXI4-Lite 7.7 ns, SSR 20 ns outside the block), so your
side keeps the same external delays and the block takes 0.82 ns less of
each ``clk`` period.

``clk`` and ``clk_reg`` are timed inside the block as one synchronous pair,
so you must deliver them to the two ports with matched insertion delay. The
paths between the two clocks stay inside the block, and the timing models
describe only the ports, so your timer cannot check them. Instead, keep the
arrival of ``clk_reg`` at its port within this window of the arrival of
``clk`` at its port, at every corner:

.. list-table::
   :header-rows: 1

   * - ``clk_reg`` against ``clk``
     - limit
     - set by
   * - earliest
     - 0.27 ns before
     - hold of the paths from ``clk_reg`` to ``clk``, fast corner
   * - latest
     - 0.45 ns after
     - hold of the paths from ``clk`` to ``clk_reg``, fast corner

A ``clk_reg`` that arrives later gives the paths from ``clk`` to ``clk_reg``
more setup slack and less hold slack, and the paths from ``clk_reg`` to
``clk`` the reverse. The window is therefore bounded by the worst slack of
each kind on the routed layout, and the block's clock uncertainty (0.26 ns
for setup, 0.05 ns for hold) stays in place on top of it. Each limit keeps
0.02 ns of that slack in hand, because the views' extraction reads hold up
to 0.02 ns better than the sign-off's (run V1), and is rounded inward to
10 ps. Your own spread between the two ports, on-chip variation included,
must fit inside it.

The window is release 1.0's, and releases 1.1 to 1.3 keep it. In release 1.1 the
``video_in`` configuration words and the AXI4-Lite read data sit behind
clock gates, whose later capture clocks cut into the hold of the paths
between the two clocks, so the flow now asks hold of 0.40 ns from
``clk_reg`` into ``clk`` and 0.55 ns from ``clk`` into ``clk_reg`` to keep
the window. On R8, the layout of release 1.2, the views' timer reads hold
at +0.331 ns from ``clk_reg`` to ``clk`` and +0.609 ns from ``clk`` to
``clk_reg``, both at the fast corner, which would allow 0.31 ns early and
0.58 ns late (R7: 0.31 ns and 0.49 ns; R3: +0.299 ns and +0.480 ns of
hold). The ECO of release 1.3 left those paths alone, and its views read the
same hold, +0.331 ns and +0.609 ns (E1, ``make eco-views-compare``). The
window moves with every layout, and ``make views-compare`` reports the
paths that set it (``build/views/work/crossing_*.rpt``). On R11, the layout
of release 2.0, the views read hold at +0.407 ns from ``clk_reg`` to
``clk`` and +0.619 ns from ``clk`` to ``clk_reg``, both at the fast corner,
which would allow 0.38 ns early and 0.59 ns late, and the 130 MHz models
read the same, since hold does not depend on the period (S11). On R12, the
layout of release 2.1, they read +0.388 ns and +0.640 ns, which allow
0.36 ns early and 0.61 ns late at both clocks (S12). From release 2.1 the
flow asks hold of 0.42 ns from ``clk_reg`` into ``clk`` and 0.55 ns from
``clk`` into ``clk_reg``, repairs it on extracted parasitics, and stops if
the final layout keeps less than the window's floor, timed as the views
time it. ``make views-compare`` fails if either window reads under 0.27 ns
early or 0.45 ns late.

Setup bounds the window as well, at the other corner: a later ``clk_reg``
takes setup from the paths from ``clk_reg`` into ``clk``, and an earlier
one from the paths from ``clk`` into ``clk_reg``. ``make views-compare``
takes each edge as the smaller of the two kinds, less 0.02 ns. In release
2.2 at 130 MHz the late edge was set by setup, at 0.51 ns (S13). From
release 2.3 the flow also holds the setup of both crossings at 7.69 ns to
at least 0.47 ns from ``clk_reg`` into ``clk`` and 0.29 ns from ``clk`` into
``clk_reg``, and its final check tests setup as well as hold. On R13, the
layout of release 2.3, the views read hold at +0.3295 ns from ``clk_reg`` to
``clk`` and +0.6420 ns from ``clk`` to ``clk_reg`` at the fast corner, and
setup at 130 MHz no tighter than 1.2588 ns, which allow 0.30 ns early and
0.62 ns late at both clocks (S14). On R14, the layout of release 2.4, they
read +0.3589 ns and +0.6057 ns of hold and no less than 1.3187 ns of setup,
which allow 0.33 ns early and 0.58 ns late at both clocks (S16).

Each timing model gives the insertion delay of its clocks as clock tree
path arcs (at the slow corner 0.90 to 2.42 ns for ``clk`` and 0.46 to
1.01 ns for ``clk_reg`` over the tables' input slews, on R14; 1.03 to 2.54
and 0.45 to 1.05 ns on R13; 1.02 to 2.55
and 0.53 to 1.12 ns on R12; 0.93 to 2.48
and 0.54 to 1.16 ns on R11; 1.26 to 2.32
and 0.45 to 1.13 ns on R8, 1.67 to 2.74 and 1.09 to 1.83 ns on R7, 1.23 to
2.08 and 0.87 to 1.52 ns on R3), which your clock tree builder can balance
against. From release 2.0 the SRAM clocks are advanced against their read
registers inside the block, so the shortest ``clk`` arcs are the SRAMs'. The trees of each release
differ, so balance against the models of the release that you use.
``ssr_clk`` needs no relation to the others.

In scan shift all three clocks run at 20 MHz.

Resets
------

``rst_n`` and ``ssr_rst_n`` are active low and may be asserted
asynchronously. ``rst_n`` must stay low for at least two ``ssr_clk`` cycles
plus three ``clk`` cycles (about 126 ns) and ``ssr_rst_n`` for at least three
``ssr_clk`` cycles plus three ``clk`` cycles (about 176 ns), with every clock
running, so that every synchronizer and the SSR FIFO's pointers are cleared.
``rst_n`` clears the block at once and its release is synchronized inside
the block. ``ssr_rst_n`` is taken by a synchronizer on each side of the SSR
FIFO, so each side is cleared and released on its own clock, and the order
of the two clears needs ``clk`` to run over three times as fast as
``ssr_clk``. The two resets need no order between them:
each may be asserted and released on its own, and ``ssr_ready`` stays low
until both sides of the SSR FIFO are out of reset. After ``rst_n`` the
block clears its
detection state for 512 ``clk`` cycles, and ``s_video_tready`` stays low
until that is done.

Ports and sides
---------------

.. list-table::
   :header-rows: 1

   * - group
     - side
     - layer
   * - ``s_video_*``
     - west edge of the upper arm
     - Metal3
   * - ``m_plot_*``
     - east edge, below the notch
     - Metal3
   * - ``ssr_valid``, ``ssr_ready``, ``ssr_data[31:0]``
     - the notch's west inner edge, facing the SSR decoder
     - Metal3
   * - ``ssr_data[63:32]``
     - the notch's south inner edge, facing the SSR decoder
     - Metal2
   * - ``s_axil_*``
     - north edge, west of the notch
     - Metal2
   * - clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north edge, beside the AXI4-Lite group
     - Metal2

Each pin is 0.2 um wide and 0.72 um deep, on the block's track grid, and the
LEF abstract gives its exact place. The pins of a group are spread evenly
along their stretch of edge in name order.

Every input is timed as driven by ``sg13g2_buf_4`` and every output as
loaded with 20 fF. The input and output budgets outside the block are
3.4 ns for the video port, 4.3 ns for the plot port, 7.7 ns for AXI4-Lite
(against ``clk_reg``) and 20 ns for the SSR port (against ``ssr_clk``).
These budgets hold in both modes.

At the SSR port the decoder must launch ``ssr_valid`` and ``ssr_data`` from
``ssr_clk`` within its 20 ns, and hold both until a rising ``ssr_clk`` edge
sees ``ssr_ready`` high. ``ssr_ready`` is low while either side of the SSR
FIFO is in reset and while the FIFO is full, so the decoder must not treat
a low ``ssr_ready`` after reset as a fault. The port needs no relation
between ``ssr_clk`` and the other clocks.

Outline and power
-----------------

The outline is an L whose bounding box has a 1.6:1 aspect ratio. The
northeast notch, about 35% of the width by 40% of the height, is not part of
the block and is left for the SSR decoder. The DEF outline is a six-point
polygon, and the LEF abstract gives the L as two OVERLAP rectangles.

Signals use Metal1 to Metal5. The block's ``VDD`` and ``VSS`` pins are
vertical TopMetal1 straps, and the chip's grid joins them from TopMetal2,
which the block leaves free. The static drop inside the block is held
within 2.5% of the supply at the sustained workload, and sign-off S11
measured 0.07% (0.80 mV) from the TopMetal1 pins at 48.0 mW at 117.5 MHz and
0.07% (0.89 mV) at 53.1 mW at 130 MHz (S6, release 1.2: 0.11% at 47.8 mW; S5, release
1.1: 0.08% at 48.0 mW; S4, release 1.0: 0.06% at 60.0 mW). The chip's
own grid adds its drop to this, measured to the block's pins.

Test
----

``scan_en`` and ``test_mode`` must be 0 in functional use. In test mode the
reset synchronizers are bypassed, so ``rst_n`` reaches every flip-flop that
has a reset directly, and ``ssr_rst_n`` the pointers of both sides of the SSR
FIFO. The block has eight scan chains, from ``scan_in[i]`` to
``scan_out[i]``. Their order, length and clock are in the scan-chain
definitions file that is delivered with the layout.

Spare cells and revision
------------------------

From release 1.2 the block carries spare cells and a metal-programmable
revision, so that a later fix to its function can be made in the metal
layers alone. The abstract is release 1.1's: the outline, the pins and
their order, the obstructions and the supply pins are unchanged, and
sign-off's frozen check holds ports, pins, pin order and outline to release
1.1's floorplan (run S6). The chip's floorplan and wiring to the block
need no change to take release 1.2 in place of 1.1, but the timing models
are new (run V4), so time the chip again with them.

The 104 spare groups (1,560 cells and 520 tie cells, run S6) stand on a
grid over the block, and every standard cell outside the SRAM halos has a
complete group within 200 um (199.2 um at most on S6). Their inputs are tied low and their outputs are open,
so they carry no signal and no timing path, and they are on no scan chain.
The netlist view lists them under names that start with ``spare_``.

The version field of ``ID`` (bits [7:0]) reads 0x05 in release 2.4
(``ID`` = 0x504C5805), 0x04 in release 2.3, 0x03 in release 2.2, 0x02 in releases 1.3 to 2.1 and
0x01 in releases 1.0 to 1.2. Each bit comes from a tie-high and a tie-low
cell side by side, so a revision is a change of Metal1, Via1 and Metal2 at
those cells, and software can tell the revisions apart by ``ID``. From
release 2.3 the flow keeps each pair's other access free of other nets.

Release 1.3 is the first metal-only change on this base (ECO clear_gap,
see Errata). It uses three spares of group g034 (an inverter, an AOI and a
strong buffer) and moves revision bits 0 and 1. The abstract is unchanged:
the LEF view of the ECO's layout has the same pins, shapes and obstructions
as release 1.2's, and sign-off's frozen check holds ports, pins, pin order,
outline, placement, base layers and the clock tree to release 1.2's routed
layout (run S7). The chip takes release 1.3 in place of 1.2 with no change
of floorplan or wiring. The timing models were rebuilt from the ECO's
layout (E1), and only three arcs moved by more than 1 ps: at the slow corner
the setup of ``m_plot_tready`` grew by up to 0.12 ns (2.09 ns at most) and
its hold fell by up to 0.12 ns, and the clock-to-output of
``m_plot_tlast`` grew by up to 0.05 ns. Time the chip again with the new
models. Of the 104 spare groups, 103 are complete after the ECO, and every
cell lies within 203.9 um of one (90% within 124.9 um, run S7).

Release 2.4
~~~~~~~~~~~

Release 2.4 is a new all-layer base that mends the two defects of release
2.3 in the Errata below, with ``ID`` 0x504C5805 and release 2.3's pins,
outline and grades. A soft clear written during the clear after ``rst_n``
keeps ``s_video_tready`` low until its own pass has ended, and
``ssr_rst_n`` reaches each side of the SSR FIFO through that side's
synchronizer. Hold ``ssr_rst_n`` low for at least 176 ns (Resets). The
synthesis, placement, clock trees and routing are new, built by release
2.3's flow on its floorplan. Sign-off's frozen check holds ports, pins,
pin order and outline to release 1.1's floorplan at both grades (run S16).
The ``clk_reg`` window is 0.33 ns early to 0.58 ns late at both clocks
(above); the promise of 0.27 ns early and 0.45 ns late holds.

The abstract's pins, their layers, shapes and order are release 2.1's:
``make lef-pins-compare`` against release 2.1's pin table
(``runs/lef_pins_2_1.tsv``) finds every one of the 359 pins with the same
direction, layer and shape (run S16). 320 pins carry other antenna figures
than release 2.1's, so run your antenna check at the block's pins again
with this LEF. The timing models change with the layout. Balance your tree
against release 2.4's insertion delays (above). Release 2.4 takes the place
of 2.1, 2.2 or 2.3 with no change of floorplan or wiring.

Release 2.3
~~~~~~~~~~~

Release 2.3 is a new all-layer base with release 2.2's function, ``ID``
0x504C5804, pins, outline and grades. The RTL holds release 2.2's fix (see
Errata), so the function is release 2.2's; the synthesis, placement, clock
trees and routing are new, built by release 2.1's flow on release 2.1's
floorplan. Sign-off's frozen check holds ports, pins, pin order and outline
to release 1.1's floorplan at both grades (run S14). The ``clk_reg`` window
is 0.30 ns early to 0.62 ns late at both clocks (above); the promise of
0.27 ns early and 0.45 ns late holds.

The abstract's pins, their layers, shapes and order are release 2.1's:
``make lef-pins-compare`` against release 2.1's pin table
(``runs/lef_pins_2_1.tsv``) finds every one of the 359 pins with the same
direction, layer and shape (run S14). 331 pins carry other antenna figures,
so run your antenna check at the block's pins again with this LEF. The pins
whose figures changed, by bus:

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - any antenna figure
     - gate area
     - diffusion area
   * - ``clk``
     - 1
     - 1
     - 0
     - 0
   * - ``clk_reg``
     - 1
     - 1
     - 1
     - 1
   * - ``m_plot_tdata``
     - 64
     - 62
     - 0
     - 1
   * - ``m_plot_tlast``
     - 1
     - 1
     - 0
     - 0
   * - ``m_plot_tready``
     - 1
     - 1
     - 1
     - 1
   * - ``m_plot_tvalid``
     - 1
     - 1
     - 0
     - 1
   * - ``rst_n``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_araddr``
     - 12
     - 10
     - 8
     - 3
   * - ``s_axil_arready``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_arvalid``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_awaddr``
     - 12
     - 10
     - 0
     - 2
   * - ``s_axil_awready``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_awvalid``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_bready``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_bresp``
     - 2
     - 2
     - 0
     - 0
   * - ``s_axil_bvalid``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_rdata``
     - 32
     - 32
     - 0
     - 1
   * - ``s_axil_rready``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_rresp``
     - 2
     - 2
     - 0
     - 0
   * - ``s_axil_rvalid``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_wdata``
     - 32
     - 32
     - 0
     - 2
   * - ``s_axil_wready``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_wstrb``
     - 4
     - 4
     - 2
     - 0
   * - ``s_axil_wvalid``
     - 1
     - 1
     - 0
     - 0
   * - ``s_video_tdata``
     - 64
     - 64
     - 35
     - 9
   * - ``s_video_tlast``
     - 1
     - 1
     - 0
     - 0
   * - ``s_video_tready``
     - 1
     - 1
     - 0
     - 1
   * - ``s_video_tuser``
     - 28
     - 28
     - 19
     - 6
   * - ``s_video_tvalid``
     - 1
     - 1
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 1
     - 0
     - 0
   * - ``scan_in``
     - 8
     - 5
     - 0
     - 0
   * - ``scan_out``
     - 8
     - 6
     - 0
     - 0
   * - ``ssr_clk``
     - 1
     - 1
     - 1
     - 0
   * - ``ssr_data``
     - 64
     - 50
     - 1
     - 0
   * - ``ssr_ready``
     - 1
     - 1
     - 0
     - 0
   * - ``ssr_rst_n``
     - 1
     - 1
     - 0
     - 0
   * - ``ssr_valid``
     - 1
     - 1
     - 0
     - 0

The timing models change with the layout. Balance your tree against
release 2.3's insertion delays (above). Release 2.3 takes the place of 2.1
or 2.2 with no change of floorplan or wiring.

Release 2.2
~~~~~~~~~~~

Release 2.2 is release 2.1 with the metal-only ECO ``apply_drop``, which
mends the apply defect in the Errata below. Its function differs from
release 2.1's only there, and ``ID`` reads 0x504C5803. The abstract is
release 2.1's: ``make eco-own-checks`` compares the ECO's LEF with release
2.1's pin table (``runs/lef_pins_2_1.tsv``) and finds every pin with the
same direction, layer, shape and antenna figures (run S13). The clock trees
are release 2.1's cell for cell (sign-off ``frozen``); take the insertion
delays from release 2.2's timing models, which ``make eco-views`` writes. The ``clk_reg`` window measured as above is
0.36 ns early to 0.61 ns late at 117.5 MHz and 0.36 ns early to
0.51 ns late at 130 MHz (run S13). The late edge
at 130 MHz moved from 0.61 ns, because the ECO adds two gates to a setup
path from ``clk_reg`` into ``clk``; the promise of 0.27 ns early and
0.45 ns late holds at both clocks.

Release 2.1
~~~~~~~~~~~

Release 2.1 is a new all-layer base with release 2.0's function, ``ID``
0x504C5802, pins, outline and grades. Inside the outline, the history
SRAMs have moved: lane 0's SRAM faces south and the history channels are
140 um wide, which closes release 2.0's routing overflow. The synthesized
netlist is release 2.0's; the placement, the clock trees and the routing
are new, and a repair stage on extracted parasitics follows the routing. Sign-off's frozen check
holds ports, pins, pin order and outline to release 1.1's floorplan at both
grades (run S12).

The abstract is not release 2.0's. Its pins, their layers, shapes and
order are the same, but ``make lef-pins-compare`` against release 2.0's pin
table (``runs/lef_pins_2_0.tsv``, run S11) finds other antenna figures on
321 of the 359 pins, 74 of them with another gate or diffusion area. Run
your antenna check at the block's pins again with this LEF. The pins whose
figures changed, by bus:

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - any antenna figure
     - gate area
     - diffusion area
   * - ``clk``
     - 1
     - 1
     - 0
     - 0
   * - ``clk_reg``
     - 1
     - 1
     - 1
     - 1
   * - ``m_plot_tdata``
     - 64
     - 62
     - 0
     - 0
   * - ``m_plot_tlast``
     - 1
     - 1
     - 0
     - 0
   * - ``m_plot_tready``
     - 1
     - 1
     - 1
     - 0
   * - ``m_plot_tvalid``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_araddr``
     - 12
     - 10
     - 5
     - 3
   * - ``s_axil_arready``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_arvalid``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_awaddr``
     - 12
     - 10
     - 0
     - 5
   * - ``s_axil_awready``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_awvalid``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_bready``
     - 1
     - 1
     - 0
     - 1
   * - ``s_axil_bresp``
     - 2
     - 2
     - 0
     - 0
   * - ``s_axil_bvalid``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_rdata``
     - 32
     - 32
     - 0
     - 5
   * - ``s_axil_rready``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_rresp``
     - 2
     - 2
     - 0
     - 0
   * - ``s_axil_rvalid``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_wdata``
     - 32
     - 32
     - 0
     - 6
   * - ``s_axil_wready``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_wstrb``
     - 4
     - 4
     - 4
     - 0
   * - ``s_axil_wvalid``
     - 1
     - 1
     - 0
     - 0
   * - ``s_video_tdata``
     - 64
     - 64
     - 24
     - 11
   * - ``s_video_tlast``
     - 1
     - 1
     - 0
     - 0
   * - ``s_video_tready``
     - 1
     - 1
     - 0
     - 0
   * - ``s_video_tuser``
     - 28
     - 28
     - 10
     - 6
   * - ``s_video_tvalid``
     - 1
     - 1
     - 1
     - 1
   * - ``scan_in``
     - 8
     - 2
     - 0
     - 0
   * - ``scan_out``
     - 8
     - 7
     - 0
     - 0
   * - ``ssr_clk``
     - 1
     - 1
     - 1
     - 0
   * - ``ssr_data``
     - 64
     - 45
     - 0
     - 0
   * - ``ssr_ready``
     - 1
     - 1
     - 0
     - 0
   * - ``ssr_valid``
     - 1
     - 1
     - 0
     - 0

The timing models change with the layout. Balance your tree against
release 2.1's insertion delays (above), and take the ``clk_reg`` window of
0.27 ns early and 0.45 ns late as before.

Release 2.0
~~~~~~~~~~~

Release 2.0 is a new all-layer base with release 1.3's function, ``ID``
0x504C5802 and the same pins and outline: sign-off's frozen check holds
ports, pins, pin order and outline to release 1.1's floorplan at both
grades (run S11). Everything inside the outline is new: the netlist, the
placement, the clock trees and the routing. Release 2.0 reads the same
``ID`` as release 1.3, because the function is the same. Its 104 spare
groups are all complete, every cell lies within 200.0 um of one (90%
within 122.6 um), and the revision pairs read 0x02 (S11).

The abstract is not release 1.3's. Its pins, their layers, shapes and
order, the obstructions and the supply pins are the same, but the antenna
figures of a pin come from the cells on its net and from its routing, and
both are new. ``make lef-pins-compare`` compares the LEF view pin by pin
with release 1.3's (run S7, layout E1) and lists every figure that moved.
On release 2.0's LEF, 326 of the 359 pins carry other antenna figures
(S11). Most changes are in the partial metal and cut areas of the
routing, and 102 pins have another gate area or diffusion area. Run your
antenna check at the block's pins again with this LEF, and do not reuse
release 1.3's results.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - any antenna figure
     - gate area
     - diffusion area
   * - ``clk``
     - 1
     - 1
     - 1
     - 0
   * - ``clk_reg``
     - 1
     - 1
     - 1
     - 1
   * - ``m_plot_tdata``
     - 64
     - 61
     - 0
     - 0
   * - ``m_plot_tlast``
     - 1
     - 1
     - 0
     - 1
   * - ``m_plot_tready``
     - 1
     - 1
     - 1
     - 0
   * - ``m_plot_tvalid``
     - 1
     - 1
     - 0
     - 1
   * - ``rst_n``
     - 1
     - 1
     - 1
     - 0
   * - ``s_axil_araddr``
     - 12
     - 10
     - 6
     - 6
   * - ``s_axil_arready``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_arvalid``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_awaddr``
     - 12
     - 10
     - 0
     - 5
   * - ``s_axil_awready``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_awvalid``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_bready``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_bresp``
     - 2
     - 2
     - 0
     - 0
   * - ``s_axil_bvalid``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_rdata``
     - 32
     - 32
     - 0
     - 13
   * - ``s_axil_rready``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_rresp``
     - 2
     - 2
     - 0
     - 0
   * - ``s_axil_rvalid``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_wdata``
     - 32
     - 32
     - 0
     - 8
   * - ``s_axil_wready``
     - 1
     - 1
     - 0
     - 0
   * - ``s_axil_wstrb``
     - 4
     - 4
     - 0
     - 0
   * - ``s_axil_wvalid``
     - 1
     - 1
     - 0
     - 0
   * - ``s_video_tdata``
     - 64
     - 64
     - 40
     - 14
   * - ``s_video_tlast``
     - 1
     - 1
     - 0
     - 0
   * - ``s_video_tready``
     - 1
     - 1
     - 0
     - 0
   * - ``s_video_tuser``
     - 28
     - 28
     - 7
     - 5
   * - ``s_video_tvalid``
     - 1
     - 1
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
     - 0
     - 0
   * - ``scan_in``
     - 8
     - 3
     - 0
     - 0
   * - ``scan_out``
     - 8
     - 6
     - 0
     - 0
   * - ``ssr_clk``
     - 1
     - 1
     - 1
     - 1
   * - ``ssr_data``
     - 64
     - 49
     - 1
     - 0
   * - ``ssr_ready``
     - 1
     - 1
     - 0
     - 0
   * - ``ssr_rst_n``
     - 1
     - 1
     - 0
     - 0
   * - ``ssr_valid``
     - 1
     - 1
     - 0
     - 0
   * - ``test_mode``
     - 1
     - 0
     - 0
     - 0

The timing models, insertion delays and hold requirements are new too
(Timing models, below), so time the chip again with the models of the
grade that you build.

Errata
------

.. list-table::
   :header-rows: 1

   * - fault
     - releases
     - ``ID``
   * - A soft clear between a plot's two beats loses the second beat.
     - 1.0, 1.1, 1.2
     - 0x504C5801
   * - A pending apply is copied while the rest of a dwell that a soft
       clear interrupted is still being dropped.
     - 1.0 to 2.1
     - 0x504C5801, 0x504C5802
   * - A soft clear written during the clear after ``rst_n`` drops the
       dwell waiting at the video port.
     - 1.0 to 2.3
     - 0x504C5801 to 0x504C5804
   * - ``ssr_rst_n`` alone can store a stale or mixed reply and count a
       reply that was never stored.
     - 1.0 to 2.3
     - 0x504C5801 to 0x504C5804
   * - none known
     - 2.4
     - 0x504C5805

The plot FIFO writes a plot while it reads out the plots before it, and a
write takes the RAM for its cycle. When the sink takes a plot's first beat
while plots are still arriving, ``m_plot_tvalid`` can stay low for two cycles
before the second beat. In releases 1.0 to 1.2, a ``CTRL.SOFT_CLEAR`` write
that reaches the FIFO in one of those two cycles empties it, and the second
beat is never sent. Your sink then sees a first beat without ``m_plot_tlast``,
followed by the next plot's two beats, so one packet of three beats arrives.
A sink that pairs beats by count mis-pairs every later plot, and
``PLOTS_SENT`` does not count the plot. It can happen only when a soft clear
is written while plots drain after ``m_plot_tready`` was low; a clear
written with the output idle, or with the sink always ready, is not affected.

Release 1.3 fixes it by a metal-only change of release 1.2: a plot is kept
from the cycle its first beat is offered until its second beat is loaded,
so it leaves whole. The block's abstract, pins and timing budgets are
unchanged. Software tells the revisions apart by ``ID`` (0x504C5801 in
releases 1.0 to 1.2, 0x504C5802 in release 1.3). With an older revision,
discard a packet that does not end in ``m_plot_tlast`` on its second beat,
or keep ``m_plot_tready`` high whenever a soft clear may be written, so that
no backlog of plots builds up.

A soft clear that interrupts a dwell leaves the block accepting and
dropping the rest of that dwell up to its ``s_video_tlast``. Releases 1.0 to
2.1 take the end of the clear for a dwell boundary all the same, so a
pending apply is copied during the drop: when the clear ends if the apply
was written with the clear or while ``CLEAR_BUSY`` read 1, or in the cycle
after the request reaches the core if it was written later. Your Doppler
processor then sees ``s_video_tready`` fall inside what it sends as one
dwell, for one cycle without a change of ``DWELL_CELLS`` and for the whole
flush pass of the old length with one (two cycles a cell, up to 4,096
cycles, during which it must hold its beat). Software sees
``STATUS.APPLY_PENDING`` read 0 while the dwell is still arriving. No beat
is lost and the next dwell is processed with the new set.

Release 2.2 fixes it by a metal-only change of release 2.1: the copy waits
for the interrupted dwell's ``s_video_tlast``, ``APPLY_PENDING`` stays 1
until then, and ``s_video_tready`` stays high at the dwell rate for every
dropped beat. The block's abstract, pins and timing budgets are unchanged.
Software tells the revisions apart by ``ID`` (0x504C5801 in releases 1.0 to
1.2, 0x504C5802 in releases 1.3 to 2.1, 0x504C5803 in release 2.2). With an
older revision, write ``CTRL.APPLY`` only after the interrupted dwell has
ended, or write it with no soft clear pending and no dwell cut short.

Release 2.3 carries the same fix in its sources, on a new all-layer base,
and behaves as release 2.2 does. Releases 1.0 to 2.1 have the defect and
releases 2.2 to 2.4 do not; ``ID`` tells them apart (0x504C5803 in release
2.2, 0x504C5804 in release 2.3, 0x504C5805 in release 2.4).

A ``CTRL.SOFT_CLEAR`` written while the 512-cycle clear after ``rst_n`` is
still running waits for that clear. In releases 1.0 to 2.3,
``s_video_tready`` then rises for one cycle when the reset's clear ends
(the 520th ``clk`` edge after the release), a beat waiting there is taken as
the soft clear starts, and the whole dwell is accepted and dropped with no
plot and no protocol error. With no dwell offered, ``s_video_tready`` is high
for that one cycle and low again until the soft clear's own pass ends. A
driver that writes the soft clear in its start-up sequence loses the first
dwell. With those releases, wait until ``STATUS.CLEAR_BUSY`` reads 0 after
the reset before writing ``CTRL.SOFT_CLEAR``, or start the Doppler
processor only after the soft clear has ended. Release 2.4 keeps the port
closed until the soft clear's pass has ended and then takes the waiting
dwell whole.

In releases 1.0 to 2.3, ``ssr_rst_n`` clears the SSR FIFO's read side
asynchronously to ``clk``, while the reply store and the SSR counters read
it. A clear that lands in the cycle that moves a reply into the store, or
while the pointers are settling, can store a stale or mixed reply as the
newest one, so every primary plot that overlaps it leaves with a wrong
mode 3/A code and mode C altitude until 16 newer replies have replaced it,
and ``SSR_REPLIES`` or ``SSR_OVERFLOW`` can count a reply that was never
stored. It is rare and does not repeat. With those releases, assert
``rst_n`` with ``ssr_rst_n``, or discard the SSR association of the plots
that follow an SSR reset until 16 replies have arrived. Release 2.4 clears
each side of the FIFO on its own clock, and ``ssr_rst_n`` must then be held
for at least 176 ns (Resets). The releases from 1.0 to 2.3 carry the same
ready term and the same SSR reset structure in their sources (read at each
release's commit, not simulated).

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/views/``, and plain ``make`` builds them with the layout. These are
release 2.3's. Every file is generated from the layout, so a new layout
needs only a new ``make views``, which fails if the views disagree with
each other or with the routed DEF. The functional models and SDC come once
for each grade: ``func`` at 117.5 MHz and ``func130`` at 130 MHz. The
abstract, netlist, parasitics, scan definitions and the shift models serve
both grades, since scan shift runs at 20 MHz in either.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ondes_plx.gds``
     - the layout
   * - ``ondes_plx.lef``
     - abstract with the L outline, obstructions and antenna areas
   * - ``ondes_plx.v``
     - routed netlist without fill and decap cells
   * - ``ondes_plx_func_slow.lib``, ``ondes_plx_func_fast.lib``,
       ``ondes_plx_func_typ.lib``
     - timing models of the functional mode at 117.5 MHz
   * - ``ondes_plx_func130_slow.lib``, ``ondes_plx_func130_fast.lib``,
       ``ondes_plx_func130_typ.lib``
     - timing models of the functional mode at 130 MHz
   * - ``ondes_plx_shift_slow.lib``, ``ondes_plx_shift_fast.lib``
     - timing models of scan shift
   * - ``ondes_plx_slow.spef``, ``ondes_plx_fast.spef``,
       ``ondes_plx_typ.spef``
     - parasitics of each corner, for flat timing with the netlist
   * - ``ondes_plx_func.sdc``, ``ondes_plx_func130.sdc``,
       ``ondes_plx_shift.sdc``
     - the block's own constraints of each mode and grade, one file each
   * - ``ondes_plx.scan``
     - scan-chain definitions

Timing models
~~~~~~~~~~~~~

Each model is a library of one cell, ``ondes_plx``, for one mode at one
corner, and is written in a session that has only that corner and that mode
loaded. A chip timer reads one library for the cell in each mode scenario,
so the modes are separate libraries rather than one library that merges
their arcs. Load the ``func`` models in your functional scenarios and the
``shift`` models in your scan shift scenarios. A timer that is given both
modes' libraries as corners of one scenario warns that the ``scan_en`` and
``test_mode`` arcs of the shift model are missing from the functional one.

The functional models hold ``scan_en`` and ``test_mode`` at 0, as the block
is signed off. The shift models leave both free, so that they carry:

* setup and hold from ``scan_en`` and ``test_mode`` against each clock
* setup and hold from each ``scan_in[i]`` to the first flip-flop of its
  chain, against that flip-flop's clock
* clock to output from the last flip-flop of each chain to ``scan_out[i]``

The block's own shift constraints hold ``scan_en`` and ``test_mode`` at 1,
so sign-off does not time their arcs. The arcs agree with the block's own
timing of the same paths.

The models carry the long-life derates. Every late delay and the late clock
tree path are 1.113 times the extracted value, and every early one 0.95
times. Each clock-to-output arc is given twice, the early one marked by an
``sdf_cond``, and a timer takes the larger for setup and the smaller for
hold. The setup and hold checks are derated alike. Take the block out of
your own derates (``set_timing_derate -cell_delay 1.0`` on its instance), or
they apply twice.

Setup and hold count from the clock edge at the block's pin and leave out
the clock uncertainty, which you apply yourself. Time the block behind your
clock tree with propagated clocks. With ideal clocks a timer clocks the
block's registers at zero, and so moves the block's clock pins early by the
model's insertion delay.

The block's constraints count its port budgets from the mean clock arrival
at its registers, not from its clock pins. Seen from the block's pins, an
input must therefore stay stable for up to 1.93 ns after the clock edge at
the slow corner and 0.84 ns at the fast corner (the largest hold entries of
the R11 models, at ``s_video_tuser[19]``, over the tables' input slews;
1.49 and 0.68 ns on R8, 1.95 and 0.82 ns on R7, 1.32 and 0.63 ns on R3), so
the paths that feed the block need hold timing against the models.

Parasitics
~~~~~~~~~~

The three SPEF files carry the RC that sign-off uses at each corner.
Sign-off extracts the routed layout once with the platform's nominal rules,
with every via at the kit's resistance, and then scales the wire
capacitance by 1.12 at the slow corner and by 0.88 at the fast corner. The
resistance stays nominal at every corner. The views are made in the same
way, and each file notes its factor in a comment line ahead of the units.

Known gaps
~~~~~~~~~~

These are open, and your integration must allow for them:

* The parasitics are extracted by the router's extractor with sign-off's
  rules and factors. Its wire capacitance is 2.9% above that of sign-off's
  extractor on the same layout, which makes the models slightly
  pessimistic in setup and slightly optimistic in hold. Use the SPEF for a
  flat read of the netlist view only. The models need none.
* The mode SDC files are the block's own sign-off constraints. Their port
  budgets name registers inside the block as reference pins, and their
  crossing exceptions name its cells, so a top cannot read them as they
  are.
* The abstract's ``SIZE`` is the bounding box of the L. The ``OVERLAP``
  rectangles give the L, so a floorplanner that counts ``SIZE`` only sees
  the notch as taken.
* The obstructions cover Metal1 to Metal5 over the whole L, the pin shapes
  included. Pin access by your router through an obstruction on the pin's
  own layer has not been tried.
* The block's pins sit on a 0.48 um by 0.42 um track grid on Metal1 to
  Metal5. Your tracks over the block's edge must follow that grid, or most
  pins lie off track.
* Sixteen inputs drive no gate (``s_axil_araddr[1:0]``,
  ``s_axil_awaddr[1:0]`` and ``ssr_data[63:52]``), and their antenna gate
  area is 0.

Antenna data
~~~~~~~~~~~~

Every input pin of the abstract carries the sum of the gate areas of the
cell inputs on its net as ``ANTENNAGATEAREA``, and every output pin the
diffusion area of its driver as ``ANTENNADIFFAREA``. An input with an
antenna diode on its net also carries the diode's diffusion area. The areas
are taken from the platform's cell LEF. ``make views`` fails if a used
routing layer has a wire outside the obstructions of its layer, or if an
obstruction or a pin reaches into the notch.

Reading the views back
----------------------

``make views-readback`` reads the views into an empty top, as your chip
would, in one session for each model. It is a use of the views, not a
sign-off check. The top, ``plx_readback_top``, is generated from the
netlist view and passes every pin of one ``ondes_plx`` out to a top port of
the same name. Each session:

#. reads the technology and cell LEF, the abstract, the kit's cell Liberty
   of the corner and the model
#. places the block 100 um inside a die that is 200 um larger than its
   bounding box, on the block's own track grid
#. reads the mode's SDC command by command, and gives each port budget
   whose reference pin is missing against the clock at the block's pin
   instead
#. takes the block out of the derates, propagates the clocks, and reports
   the worst paths, the compared ports and the total negative slack

The summary of each session is in ``readback_<mode>_<corner>.txt`` in the
views' work folder. The LEF, the models and the SDC load, and the block is
placed with every pin on track. On release 2.4 setup is met in every
session, at both grades (R14's views, read back in S16's checkout after
the run). In the 130 MHz slow session the plot outputs missed by 0.235 ns
on release 2.3 (``m_plot_tvalid``, R13's views, read back after run A1 in
the working folder), by 0.097 ns on release 2.1 (``m_plot_tdata[5]``,
S12) and by 0.146 ns on release 2.0 (its views from S11, read back after
S12), because the empty top's clock reaches the block's pin with
no tree while the port budget counts from the clock at the registers, on
average 1.78 ns later at the slow corner. A chip whose tree balances
against the block's insertion delay, as above, gives the outputs that time
back. Hold fails at the inputs, because the budgets then count from the
clock pins with a minimum of 0, which is shorter than the models' hold
requirement (see Timing models above).
