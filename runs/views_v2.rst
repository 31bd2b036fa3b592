Views V2
========

V2 is the hand-off views of the routed layout of run R3, built by ``make``
on commit 47823e6 into ``build/views/``, then read against the block and
read back with::

  make views-compare views-readback PNR_THREADS=4

The views are made as V1 describes. Only the layout and the flow's via
resistance changed, so this record gives the figures of R3 and what moved.

Models against the block
------------------------

Each pair is the model's figure and the routed block's own timing of the
same path at the same corner, model first, in ns. Setup and hold are the
checks that the model asks at the pin. The shift models give the same
figures as the functional ones on these ports.

.. list-table::
   :header-rows: 1

   * - port
     - check
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - ``s_video_tdata[0]``
     - setup
     - -0.122 / -0.122
     - -0.127 / -0.127
     - -0.122 / -0.122
     - -0.127 / -0.127
   * - ``s_video_tdata[0]``
     - hold
     - 0.688 / 0.688
     - 0.368 / 0.368
     - 0.688 / 0.688
     - 0.368 / 0.368
   * - ``m_plot_tvalid``
     - clock to output, late
     - 2.590 / 2.590
     - 1.098 / 1.098
     - 2.590 / 2.590
     - 1.098 / 1.098
   * - ``m_plot_tvalid``
     - clock to output, early
     - 2.125 / 2.127
     - 0.894 / 0.895
     - 2.125 / 2.127
     - 0.894 / 0.895
   * - ``s_axil_rdata[0]``
     - clock to output, late
     - 2.216 / 2.215
     - 0.877 / 0.876
     - 2.216 / 2.215
     - 0.877 / 0.876
   * - ``s_axil_rdata[0]``
     - clock to output, early
     - 1.799 / 1.800
     - 0.708 / 0.709
     - 1.799 / 1.800
     - 0.708 / 0.709
   * - ``ssr_data[0]``
     - setup
     - 0.364 / 0.364
     - 0.105 / 0.105
     - 0.364 / 0.364
     - 0.105 / 0.105
   * - ``ssr_data[0]``
     - hold
     - 0.360 / 0.360
     - 0.190 / 0.190
     - 0.360 / 0.360
     - 0.190 / 0.190
   * - ``scan_in[1]``
     - setup
     - 0.189 / 0.189
     - -0.015 / -0.015
     - 0.189 / 0.189
     - -0.015 / -0.015
   * - ``scan_in[1]``
     - hold
     - 0.516 / 0.516
     - 0.307 / 0.307
     - 0.516 / 0.516
     - 0.307 / 0.307
   * - ``scan_out[1]``
     - clock to output, late
     - 3.111 / 3.111
     - 1.329 / 1.329
     - 3.111 / 3.111
     - 1.329 / 1.329
   * - ``scan_out[1]``
     - clock to output, early
     - 2.537 / 2.537
     - 1.076 / 1.076
     - 2.537 / 2.537
     - 1.076 / 1.076

All figures agree within 2 ps. The setup of ``s_video_tdata[0]`` is
negative because it counts from the clock edge at the block's pin, and the
clock reaches the input registers about 1.3 ns later; the block meets the
video budget against its own register clock.

Read back
---------

``make views-readback`` loaded the abstract, each model and both mode SDCs
in every session, placed the block with every pin on track, and met setup
in every session. The warnings were those of V1. Hold again fails only at
inputs, whose budgets count from the clock at the block's pin there:

.. list-table::
   :header-rows: 1

   * - model
     - setup
     - worst hold slack
     - total negative hold slack
   * - func slow
     - met
     - -0.974 ns
     - -140.9 ns
   * - func fast
     - met
     - -0.501 ns
     - -73.9 ns
   * - func typ
     - met
     - -0.672 ns
     - -98.5 ns
   * - shift slow
     - met
     - -0.974 ns
     - -140.9 ns
   * - shift fast
     - met
     - -0.501 ns
     - -73.9 ns

Clock relation
--------------

The worst register paths between ``clk`` and ``clk_reg`` in the views'
sessions, in ns:

.. list-table::
   :header-rows: 1

   * - paths
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``clk`` to ``clk_reg``
     - 5.281
     - 1.195
     - 7.031
     - 0.480
   * - ``clk_reg`` to ``clk``
     - 1.270
     - 0.951
     - 5.640
     - 0.299

With d the arrival of ``clk_reg`` at its port less that of ``clk``, the
block tolerates -0.299 to +0.480 ns at the fast corner and -0.951 to
+1.195 ns at the slow corner. The integration notes give -0.27 to +0.45 ns,
which keeps 0.02 ns in hand at each end for the difference between the
views' extraction and sign-off's. The early limit grew from 0.096 ns on R2,
because the flow now asks 0.1 ns more hold from ``clk_reg`` into ``clk`` and
times the clock trees with the kit's via resistance.

Not checked
-----------

The views were not used in a chip's flow beyond this read-back, and pin
access by a router at a top was not tried. The models were not compared
with sign-off's own timing of the ports, only with the block's timing in
the same sessions.
