Ondes-PLX integration notes
===========================

Ondes-PLX is delivered as one hard block, ``ondes_plx``, with an L-shaped
outline. This page lists what the chip must provide at its boundary.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
   * - ``clk``
     - 117.5 MHz
     - core clock of the signal processor
   * - ``clk_reg``
     - 58.75 MHz
     - ``clk`` divided by two outside the block, rising edges aligned
   * - ``ssr_clk``
     - 20 MHz
     - SSR decoder clock, asynchronous

``clk`` and ``clk_reg`` are timed inside the block as one synchronous pair,
so the chip must deliver them to the two ports with matched insertion delay.
The block's constraints allow the two port arrivals to differ by at most
100 ps in either direction, an allowance that is added to the clock
uncertainty of every path between the two clocks. ``ssr_clk`` needs no
relation to the others.

In scan shift all three clocks run at 20 MHz.

Resets
------

``rst_n`` and ``ssr_rst_n`` are active low and may be asserted
asynchronously. Each must stay low for at least two ``ssr_clk`` cycles plus
three ``clk`` cycles (about 126 ns), with every clock running, so that every
synchronizer and the SSR FIFO's pointers are cleared. The release is
synchronized inside the block. After ``rst_n`` the block clears its
detection state for 512 ``clk`` cycles, and ``s_video_tready`` stays low
until that is done.

Ports and sides
---------------

.. list-table::
   :header-rows: 1

   * - group
     - side
   * - ``s_video_*``
     - west edge of the upper arm
   * - ``m_plot_*``
     - east edge, below the notch
   * - ``ssr_*``
     - the notch's two inner edges, facing the SSR decoder
   * - ``s_axil_*``
     - north edge, west of the notch
   * - clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north edge, beside the AXI4-Lite group

Every input is timed as driven by ``sg13g2_buf_4`` and every output as
loaded with 20 fF. The input and output budgets outside the block are
3.4 ns for the video port, 4.3 ns for the plot port, 7.7 ns for AXI4-Lite
(against ``clk_reg``) and 20 ns for the SSR port (against ``ssr_clk``).

Outline and power
-----------------

The outline is an L whose bounding box has a 1.6:1 aspect ratio. The
northeast notch, about 35% of the width by 40% of the height, is not part of
the block and is left for the SSR decoder. The DEF outline is a six-point
polygon, and the LEF abstract gives the L as two OVERLAP rectangles.

Signals use Metal1 to Metal5. The block's ``VDD`` and ``VSS`` pins are
vertical TopMetal1 straps, and the chip's grid joins them from TopMetal2,
which the block leaves free. The static drop inside the block is held
within 2.5% of the supply at the sustained workload. The chip's own grid
adds its drop to this.

Test
----

``scan_en`` and ``test_mode`` must be 0 in functional use. In test mode the
reset synchronizers are bypassed, so ``rst_n`` and ``ssr_rst_n`` reach every
flip-flop directly. The block has eight scan chains, from ``scan_in[i]`` to
``scan_out[i]``. Their order, length and clock are in the scan-chain
definitions file that is delivered with the layout.

Views
-----

``make views`` writes the hand-off views under ``build/views/``: the GDS, the
LEF abstract, slow, fast and typical Liberty models with their SPEF, the
routed netlist, one self-contained SDC per mode and the scan-chain
definitions. The Liberty models carry the long-life derates: the slow model's
delays are 1.113 times and the fast model's 0.95 times the extracted values,
and their setup and hold checks are derated alike, so the chip must not
derate the block's arcs again. The models describe the functional mode.
