Views V3
========

V3 is the hand-off views of release 1.1, from the routed layout of run R7,
built by ``make`` on commit 84f4c0a into ``build/views/`` (sign-off S5
rebuilt the same DEF), then read against the block and read back with::

  make views-compare views-readback

The views are made as V1 describes. The layout changed, so the figures
moved; the method did not.

Models against the block
------------------------

``make views-compare`` put 48 figures of the models beside the routed
block's own timing of the same paths, one port of each interface, in each
mode at the slow and fast corners. They agree within 2.2 ps. The
functional models, model first, in ns:

.. list-table::
   :header-rows: 1

   * - port
     - check
     - func slow
     - func fast
   * - ``s_video_tdata[0]``
     - setup
     - -0.543 / -0.543
     - -0.260 / -0.260
   * - ``s_video_tdata[0]``
     - hold
     - 1.488 / 1.488
     - 0.612 / 0.612
   * - ``m_plot_tvalid``
     - clock to output, late
     - 3.877 / 3.877
     - 1.543 / 1.543
   * - ``m_plot_tvalid``
     - clock to output, early
     - 3.150 / 3.152
     - 1.244 / 1.244
   * - ``s_axil_rdata[0]``
     - clock to output, late
     - 2.592 / 2.591
     - 1.053 / 1.053
   * - ``s_axil_rdata[0]``
     - clock to output, early
     - 2.122 / 2.123
     - 0.861 / 0.862
   * - ``ssr_data[0]``
     - setup
     - -0.007 / -0.007
     - -0.043 / -0.043
   * - ``ssr_data[0]``
     - hold
     - 0.426 / 0.426
     - 0.230 / 0.231

Against V2 (R3) the ``clk`` figures moved by 0.3 to 1.3 ns: the clock gates
deepen the ``clk`` tree, whose insertion delay at the slow corner is now
1.67 to 2.74 ns (1.23 to 2.08 ns on R3). The integration notes give the
new input hold and insertion delays. The paths between ``clk`` and
``clk_reg`` that set the window read hold of +0.333 ns and +0.512 ns at
the fast corner (``route_r7.rst``).

Read back
---------

``make views-readback`` loaded the abstract, each model and both mode SDCs
in each session, placed the block with every pin on track and met setup in
every session. The warnings were those of V1. Hold fails only at inputs,
whose budgets count from the clock at the block's pin there, and by more
than on V2 because the ``clk`` tree is deeper (total negative hold slack
-220.9 ns at the slow corner and -101.9 ns at the fast one, against
-140.9 and -73.9 ns on V2).

Not run
-------

A chip-level use of the abstract beyond this read-back, and the views'
SPEF against sign-off's extraction (V1 measured it on R2).
