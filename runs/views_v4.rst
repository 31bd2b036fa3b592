Views V4
========

V4 is the hand-off views of release 1.2, from the routed layout of run R8,
built by ``make`` on commit bab026d into ``build/views/`` (sign-off S6
rebuilt the same DEF), then read against the block and read back with::

  make views-compare views-readback

The views are made as V1 describes. The abstract (``ondes_plx.lef``) has
the same outline, obstructions and pins as release 1.1's, and sign-off's
``frozen`` check held ports, pins, pin order and outline to release 1.1's
floorplan (``signoff_s6.rst``). The timing models are new.

Models against the block
------------------------

``make views-compare`` put 48 figures of the models beside the routed
block's own timing of the same paths. They agree within 1.9 ps. The
functional models, model first, in ns:

.. list-table::
   :header-rows: 1

   * - port
     - check
     - func slow
     - func fast
   * - ``s_video_tdata[0]``
     - setup
     - -0.454 / -0.454
     - -0.229 / -0.228
   * - ``s_video_tdata[0]``
     - hold
     - 1.099 / 1.099
     - 0.507 / 0.507
   * - ``m_plot_tvalid``
     - clock to output, late
     - 3.000 / 2.999
     - 1.226 / 1.225
   * - ``m_plot_tvalid``
     - clock to output, early
     - 2.443 / 2.444
     - 0.980 / 0.980
   * - ``s_axil_rdata[0]``
     - clock to output, late
     - 1.651 / 1.649
     - 0.675 / 0.675
   * - ``s_axil_rdata[0]``
     - clock to output, early
     - 1.355 / 1.356
     - 0.551 / 0.551
   * - ``ssr_data[0]``
     - setup
     - 0.292 / 0.292
     - 0.076 / 0.076
   * - ``ssr_data[0]``
     - hold
     - 0.398 / 0.398
     - 0.194 / 0.194

Against V3 (R7) the clock trees are shallower. Sign-off reads the mean
arrival at the registers at the slow corner as 1.53 ns for ``clk`` and
0.87 ns for ``clk_reg`` (S5: 1.94 ns and 1.33 ns), and the models' clock
tree path arcs give an insertion delay at the slow corner of 1.26 to
2.32 ns for ``clk`` and 0.45 to 1.13 ns for ``clk_reg`` over the tables'
input slews (V3: 1.67 to 2.74 ns and 1.09 to 1.83 ns). The largest hold
entries at ``s_video_tdata`` are 1.49 ns at the slow corner and 0.68 ns at
the fast corner (V3: 1.95 ns and 0.82 ns). The integration notes give the
new figures.

The paths between ``clk`` and ``clk_reg`` that set the window read hold of
+0.331 ns from ``clk_reg`` into ``clk`` and +0.609 ns from ``clk`` into
``clk_reg`` at the fast corner (``build/views/work/crossing_func_fast.rpt``),
which allows ``clk_reg`` 0.31 ns early and 0.58 ns late. The notes keep
promising release 1.0's 0.27 ns and 0.45 ns.

Read back
---------

``make views-readback`` loaded the abstract, each model and both mode SDCs
in each session, placed the block with every pin on track and met setup in
every session. The messages were those of V1, the six port budgets that
name inner registers among them. Hold fails only at inputs, whose budgets
count from the clock at the block's pin there (total negative hold slack
-158.1 ns at the slow corner and -79.5 ns at the fast one, against -220.9
and -101.9 ns on V3).

Not run
-------

A chip-level use of the abstract beyond this read-back, and the views'
SPEF against sign-off's extraction (V1 measured it on R2).
