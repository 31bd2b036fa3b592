Views V1
========

V1 rebuilt the hand-off views of the routed layout of run S3 with
timing models of both modes, corner parasitics, antenna areas in the
abstract and a check of the obstructions. The figures come from the working
tree over commit dc0e0a6. The routed files of ``build/pnr`` were copied to a
folder of their own and the views built there::

  make views VIEWS_DIR=build/h_views2/views PNR_DIR=build/h_views2/pnr PNR_THREADS=4 \
      -o build/longlife/longlife.sdc -o build/h_views2/pnr/final.odb -o build/h_views2/pnr/final.def \
      -o build/h_views2/pnr/ondes_plx.scan -o build/h_views2/pnr/ondes_plx.gds
  make views-compare views-readback test-views-check   (same variables and options)

``make views`` took 59 s and the other three targets 24 s. The ``-o``
options are needed in a copied folder, because the flow's rules would
otherwise remake the routed database from the placement and the long-life
set-up from its script.

Before and after
----------------

The views of the earlier flow were built from the same layout first.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - timing models
     - func at slow, fast and typ
     - func at slow, fast and typ, shift at slow and fast
   * - arcs of ``scan_en`` and ``test_mode``
     - none
     - setup and hold against each clock in the shift models
   * - derate of the delay arcs
     - one factor a corner on every arc, first table row only
     - late 1.113 and early 0.95 at every corner, every row
   * - early clock to output of ``m_plot_tvalid``, slow, model / block
     - 2.654 / 2.265 ns
     - 2.429 / 2.429 ns
   * - late clock to output of ``m_plot_tvalid``, fast, model / block
     - 1.003 / 1.175 ns
     - 1.217 / 1.217 ns
   * - via resistance in the extraction (Via1 to Via4)
     - 2 ohm, from the flow's wire values
     - 20 ohm, the kit's
   * - wire capacitance, slow / typ / fast
     - 478.3 / 478.3 / 478.3 pF
     - 535.7 / 478.3 / 420.9 pF
   * - wire resistance, every corner
     - 2.10 Mohm
     - 8.86 Mohm
   * - worst slack in the model sessions, setup slow / hold fast
     - +0.463 / +0.064 ns
     - +0.296 / +0.053 ns
   * - antenna areas on the abstract's pins
     - the writer's, on 341 of 357 pins
     - counted from the cell LEF on all 357, equal on those 341
   * - obstruction and notch check
     - none
     - every wire of a used layer inside its OBS, notch free

The old derate step scaled only the first line of each table and gave the
early clock-to-output arcs the late factor at the slow corner, so the slow
model showed outputs 0.39 ns later than the block does at hold. At the fast
corner it gave the late arcs the early factor. The new step scales each
group by its own side and refuses a model whose arcs lack an early or a late
group.

Models against the block
------------------------

``make views-compare`` times the routed block in one session per mode and
corner with the SDC that its model was written from, and sets the model's
figure beside the block's for the same port, in ns (model / block). Setup
and hold count from the clock edge at the block's pin without the clock
uncertainty, and clock to output is at zero clock slew and 20 fF.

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
     - -0.016 / -0.016
     - -0.087 / -0.087
     - -0.016 / -0.016
     - -0.087 / -0.087
   * - ``s_video_tdata[0]``
     - hold
     - 0.656 / 0.656
     - 0.347 / 0.347
     - 0.656 / 0.656
     - 0.347 / 0.347
   * - ``m_plot_tvalid``
     - clock to output, late
     - 2.979 / 2.978
     - 1.217 / 1.217
     - 2.979 / 2.978
     - 1.217 / 1.217
   * - ``m_plot_tvalid``
     - clock to output, early
     - 2.429 / 2.429
     - 0.985 / 0.985
     - 2.429 / 2.429
     - 0.985 / 0.985
   * - ``s_axil_rdata[0]``
     - clock to output, late
     - 1.945 / 1.944
     - 0.785 / 0.785
     - 1.945 / 1.944
     - 0.785 / 0.785
   * - ``s_axil_rdata[0]``
     - clock to output, early
     - 1.612 / 1.612
     - 0.645 / 0.645
     - 1.612 / 1.612
     - 0.645 / 0.645
   * - ``ssr_data[0]``
     - setup
     - 0.333 / 0.333
     - 0.089 / 0.089
     - 0.333 / 0.333
     - 0.089 / 0.089
   * - ``ssr_data[0]``
     - hold
     - 0.088 / 0.088
     - 0.087 / 0.087
     - 0.088 / 0.088
     - 0.087 / 0.087
   * - ``scan_in[1]``
     - setup
     - -0.197 / -0.197
     - -0.144 / -0.144
     - -0.197 / -0.197
     - -0.144 / -0.144
   * - ``scan_in[1]``
     - hold
     - 0.763 / 0.763
     - 0.372 / 0.372
     - 0.763 / 0.763
     - 0.372 / 0.372
   * - ``scan_out[1]``
     - clock to output, late
     - 3.357 / 3.356
     - 1.364 / 1.364
     - 3.357 / 3.356
     - 1.364 / 1.364
   * - ``scan_out[1]``
     - clock to output, early
     - 2.736 / 2.736
     - 1.105 / 1.105
     - 2.736 / 2.736
     - 1.105 / 1.105

All 48 figures agree within 1 ps. The path from ``scan_in[1]`` ends at
``detect.slot[4].record[6]`` and the one to ``scan_out[1]`` starts at
``plot_out.memory.rdata[53]``, the first and last flip-flops of chain 1 in
the scan-chain definitions. The functional ports have the same arcs in both
modes, because the arcs do not depend on the period. The arcs of
``scan_en`` and ``test_mode``, which the block's shift constraints hold
constant, were compared once in a separate session with a zero input delay
against ``clk``: setup 5.470 / 5.470 and hold 1.254 / 1.254 for
``scan_en``, setup 4.306 / 4.306 and hold 0.888 / 0.888 for ``test_mode``,
at the slow corner.

Parasitics by corner
--------------------

Sign-off extracts the routed layout once with ``IHP_rcx_patterns.rules``,
with every cut layer set to the resistance of the technology LEF (22 ohm
contacts, 20 ohm Via1 to Via4, 4 and 2.2 ohm TopVia1 and TopVia2), and
writes one file per corner that differs only in ``*C_UNIT``: 1.12 pF at the
slow corner, 1 pF at the typical and 0.88 pF at the fast. The kit's rules
have one density model, so there is no per-corner rule set. The views now
do the same, scaling every capacitance by the factor instead of the unit.

OpenROAD's extractor, run as sign-off runs it on the same DEF, wrote exactly
sign-off's nominal file (465.028 pF, 8.918 Mohm, 50,138 nets). The router's
extractor, which makes the views, gives 478.281 pF (+2.85%) and 8.859 Mohm
(-0.7%). In the view sessions' timer, sign-off's extraction gives a worst
setup slack of +0.391 ns at the slow corner and a worst hold slack of
+0.034 ns at the fast, against +0.296 and +0.053 ns with the views' own.
Sign-off reported +0.509 and +0.071 ns on this layout with its own timer.

Abstract
--------

Every signal pin now carries its antenna area, counted from the nets of the
routed DEF and the platform's cell LEF: 240 inputs with ``ANTENNAGATEAREA``
(27 of them also with the ``ANTENNADIFFAREA`` of a diode) and 117 outputs
with ``ANTENNADIFFAREA``. The counts equal the abstract writer's own figures
on every pin that had one. Sixteen inputs drive no gate and get a gate area
of 0. The check found wires on Metal1 to Metal5 and TopMetal1, all inside
the obstructions, and the 595,765 um2 notch free of obstructions and pins.

``make test-views-check`` damaged a copy of the views and saw the check
fail on each damage, among them::

  views_check: obs: Metal4 is used by the block but has no OBS
  views_check: notch: OBS on Metal3 reaches into the notch
  views_check: antenna: input s_video_tvalid has no single gate area
  views_check: scan .../ondes_plx_shift_slow.lib: no scan_in[3] setup_rising arc
  views_check: spef .../slow.spef: capacitance 1.0000 times the typical file, not 1.12

``make views`` on an abstract without its Metal4 obstructions stopped with
the first of these lines.

Read back
---------

``make views-readback`` loaded the technology and cell LEF, the abstract,
the cell Liberty of the corner and one model in each of the five sessions,
and placed the block with every pin on track. Of the 75 commands of each
mode's SDC, 6 port budgets failed on their reference pin and were given
again against the clock at the block's pin, which then served the other
budgets of their group too. All other commands loaded. The warnings were
the same in every session:

* the core's corner was moved onto the site grid (once)
* four outputs, ``s_axil_bresp[1:0]`` and ``s_axil_rresp[1:0]``, have no
  arc, since the block drives them constant
* the reference pins of the six budget groups name registers inside the
  block (6 warnings and 6 errors)
* the crossing exceptions name cells inside the block, so 9 cell lists are
  empty and 8 exceptions do nothing
* ``rst_n`` and ``ssr_rst_n`` have no input delay, as their paths are bound
  by a maximum delay, and with the four constant outputs and the two reset
  pins of the model make 6 unconstrained endpoints
* in shift, the case analysis on ``scan_en`` and ``test_mode`` reaches pins
  of a model, whose inside the timer cannot follow

.. list-table::
   :header-rows: 1

   * - model
     - setup
     - worst hold slack
     - total negative hold slack
   * - func slow
     - met
     - -1.096 ns
     - -146.1 ns
   * - func fast
     - met
     - -0.509 ns
     - -73.5 ns
   * - func typ
     - met
     - -0.724 ns
     - -100.8 ns
   * - shift slow
     - met
     - -1.096 ns
     - -146.1 ns
   * - shift fast
     - met
     - -0.509 ns
     - -73.5 ns

The hold misses are all at inputs, whose budgets then count from the clock
at the block's pin with a minimum of 0, while the models ask the data to
stay until up to 1.06 ns after that edge. Three more things were seen on the
way. On the platform's own tracks only 51 of 354 pins lined up, so the
script makes the block's 0.48 by 0.42 um grid. With ideal clocks the timer
moved the block's ``clk`` pin 1.276 ns early, the model's insertion delay,
so the script propagates the clocks. OpenSTA read all five models and the
slow SPEF of the netlist view with no driver left unannotated, and warned 48
times that the shift arcs of ``scan_en`` and ``test_mode`` are missing from
the functional library when all five were read into one session.

Clock relation
--------------

The worst register paths between ``clk`` and ``clk_reg``, in ns:

.. list-table::
   :header-rows: 1

   * - paths
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``clk`` to ``clk_reg``
     - 5.383
     - 0.999
     - 7.125
     - 0.380
   * - ``clk_reg`` to ``clk``
     - 2.762
     - 0.384
     - 6.145
     - 0.096

Shift gives the same hold slacks. Let d be the arrival of ``clk_reg`` at its
port less that of ``clk``. A later ``clk_reg`` adds d to the setup slack and
takes it from the hold slack of the paths from ``clk`` to ``clk_reg``, and
does the reverse on the paths back. The block therefore tolerates

  -min(hold back, setup forth) <= d <= min(hold forth, setup back)

which is -0.384 to +0.999 ns at the slow corner and -0.096 to +0.380 ns at
the fast corner, where both limits bind. The integration notes give -0.09 to
+0.37 ns. The tight early limit is one path through a hold buffer, whose
launch clock arrives 0.255 ns before its capture clock::

  Startpoint: regs.counter_clear_toggle[4]$_DFF_PP0_
              (rising edge-triggered flip-flop clocked by clk_reg)
  Endpoint: regs.counter_clear_seen[4]$_DFF_PP0_
            (rising edge-triggered flip-flop clocked by clk)
  Path Type: min
     0.4234    0.4234   clock network delay (propagated)
     0.1338    0.7269 ^ hold18113/X (sg13g2_dlygate4sd2_1)
     0.6788    0.6788   clock network delay (propagated)
               0.0959   slack (MET)

The integration notes used to allow 100 ps either way and said that the
allowance was added to the clock uncertainty between the two clocks. The
constraints add no such allowance, and the early limit is 96 ps.

Open and unchecked
------------------

* The models were compared with the block on six ports and the two enables,
  not on every port.
* The router's extractor differs from sign-off's by 2.9% in wire
  capacitance, which leaves the models 0.1 ns pessimistic in setup and
  0.02 ns optimistic in hold on the worst internal paths.
* No route was tried at the readback top, so pin access through the
  obstructions, which cover the pins' own layers, is unchecked.
* The views SDC files cannot be read by a top as they are, and no top-level
  SDC is delivered.
* The typical model carries the long-life derates, as sign-off times the
  typical corner with them.
