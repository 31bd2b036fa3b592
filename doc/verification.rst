Ondes-PLX verification
======================

The block is verified against a bit-exact reference model of the
specification (``model/plx_model.py``). The model generates the case files in
``tests/cases/`` with ``model/gen_cases.py``: register writes, the seed and
targets of the video stimulus, SSR replies, and the expected plots and
counters. The case files are generated and must not be edited; ``make
cases-check`` fails if they differ from what the model writes.

The self-checking testbench ``tb/ondes_plx_tb.sv`` was written from the
specification alone. It produces the video samples with the same
generator as the model, so the case files stay small, and compares every
plot bit for bit. In every run it checks the AXI4-Stream, AXI4-Lite and SSR
handshakes and that no ready is high while the logic behind it is in reset.

Runs
----

You run every case with ``make bench`` (Verilator) or ``make sim-bench``
(the four-state simulator). Each run is one plusargs entry.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - six back-to-back 2,048-cell dwells with targets and noise and the
       output always ready; prints the cycles per accepted range cell and
       gives the activity for power
   * - ``backpressure``
     - random and stopped ``m_plot_tready``, plot FIFO overflow,
       ``PLOTS_DROPPED``
   * - ``ssr``
     - association windows and their exact edges, most recent match, across
       north, store overflow, the FIFO full at eight replies
   * - ``resets``
     - ``rst_n``, ``ssr_rst_n`` and the soft clear alone and together at
       their minimum length, at eight offsets of an SSR transfer, with the
       core clock stopped, and an access in the first cycle after each
       release
   * - ``clear``
     - soft clear with a plot's first beat offered and not taken (R10, S5)
   * - ``config``
     - several registers applied together (R9), a ``DWELL_CELLS`` change with
       open runs and back (R6, S4), limits, byte strobes, counter clears,
       reset in test mode; a soft clear written as the AXI4-Lite port opens
       after ``rst_n``, with a dwell waiting from the release and with none
       (M1), and ``ssr_rst_n`` alone and with ``rst_n`` at its minimum
       length, also at each cycle of a reply crossing (M3)
   * - ``protocol``
     - early ``s_video_tlast``, extra beats, beats out of order,
       ``PROTOCOL_ERRORS``
   * - ``review_runs``
     - full-scale amplitudes over 32 dwells and an eight-cell stretch (R1),
       a longer stretch that splits, a pending cell closed as cut (S1)
   * - ``review_cells``
     - a two-cell target whose cells close one dwell apart (R3), a target
       across north (R2), a 16-cell dwell with 32 reference and 4 guard
       cells (R7), a false alarm before a target with M = 3 and N = 5 (S2),
       a weak target below magnitude 16 (S3)
   * - ``stretches``
     - eight-cell stretches on every write-back slot, a stretch at the last
       cell of a dwell, a cell whose leading window just completes
   * - ``random``
     - 132 dwells with random settings, targets and replies
   * - ``idle_clear``, ``late_end`` (seeds 1 and 2), ``early_end``
     - the extra testbench ``tests/extra/ondes_plx_extra_tb.sv``, which
       sign-off counts for coverage and mutants but not at a release. It
       writes a soft clear with no dwell in progress, early in a dwell whose
       dropped rest ends after ``CLEAR_BUSY`` has fallen, and late in a dwell
       that ends while the clear runs. It checks ``s_video_tready`` in every
       cycle of the dwell and in the cycle after its ``s_video_tlast``, and
       ``PROTOCOL_ERRORS``. It catches the mutant that holds the video
       input's last-beat ready term low, so sign-off run h5 catches 19 of 20
       control mutants (18 by the block bench alone) and 28 of 30 in all
   * - ``apply_drop``
     - the extra testbench's run of an apply that is pending while the rest
       of a dwell interrupted by a soft clear is dropped, in 14 rounds: an
       apply written with ``SOFT_CLEAR``, while ``CLEAR_BUSY`` reads 1 and
       after it has fallen, with and without a change of ``DWELL_CELLS``,
       rests that end before and after the clear, ``APPLY`` written again
       while pending, a second soft clear in the rest, and a dwell whose
       first beat is accepted in the cycle the clear request reaches the
       core. Each round checks ``s_video_tready`` at the dwell rate for
       every dropped beat, ``APPLY_PENDING`` until the rest's
       ``s_video_tlast``, the cycle of the copy through the ports, and the
       next dwell's length, as the interface's Registers section gives them

All eleven runs pass (sign-off S4, bench check), in about 3.3 s together as timed in S2. The
ECO of release 1.3 adds a twelfth, ``clear_gap``, in its patched copy (below), and from release 2.0
the sources carry it, so every sign-off runs twelve. Unit testbenches for the
detection unit, the lanes at ``LANES`` = 4 and 2, and the back end run with
``make unit``. The lanes unit testbench adds four rounds of an apply during
a dropped rest, at ``LANES`` = 2 and 4, which check the copy cycle and the
whole new set. ``make extra-bench`` runs the extra testbench's runs, which it
reads from the sign-off configuration, in the simulator. ``make test`` runs
the case check, the block testbench, the extra testbench, the latency
testbench, the unit testbenches and the long-life refusal test, and it is
the first step of CI.

Latency bench
-------------

The latency testbench ``tests/latency/ondes_plx_latency_tb.sv`` checks the
cycle bounds of the interface page through the ports: the Video input's
drain and flush, and the Registers section's soft clear and Latencies table.
``make latency-bench`` runs each of its nine runs at ``LANES`` = 4 and 2 in
the simulator, in about 12 s. Every bound is checked as an upper limit, and
each run prints the measured value beside it. With
``LATENCY_BENCH_PLUSARGS=+tighten=1`` every bound is one cycle lower, and
the runs whose worst case meets its bound fail. Run L1 has the figures.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``drain``
     - a dwell that opens one-cell runs at cells L-3 and L-1 and one that
       closes both at its end, at five ``REF`` and ``GUARD`` pairs, with
       full dwells, an early ``s_video_tlast`` (also on a cell's first
       beat), gaps and a late last beat; a dwell with no plot; two, eight
       and sixteen adjacent cells and eight single cells at the end
   * - ``extra``
     - one, two and five extra beats: the dwell rate, one protocol error
       each, the drain from the ``s_video_tlast`` beat
   * - ``rate``
     - ``s_video_tready`` in every cycle of six dwells, ``s_video_tvalid``
       gapped from 0 to 900 per mille
   * - ``flush``
     - a ``DWELL_CELLS`` change from 64 to 48 and back, applied between
       dwells and pending at a dwell's end, with ``FLUSH_BUSY`` and the
       ``FLUSH`` flag of the flushed plots
   * - ``clear``
     - the soft clear's 518 cycles with ``STATUS`` polled at four rates,
       and a second ``SOFT_CLEAR`` that must not lengthen it
   * - ``clear_held``
     - a plot's first beat held at the output by ``m_plot_tready``, released
       at five times around the clear's end
   * - ``counters``
     - an out-of-place beat and a read at each offset after it, and reads
       after a counter write
   * - ``ssr``
     - 200 replies at every phase of ``clk`` and reads of ``SSR_REPLIES``
   * - ``reset``
     - ``STATUS`` in and after the clear after ``rst_n``, the port at eight
       release phases, and an apply written during that clear

Coverage and mutants
--------------------

The sign-off command measures both (``--only coverage,mutants``). The
gated RTL of release 1.1 was measured before its layout, with the bench
unchanged; release 1.0's figures stand beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - release 1.1
     - release 1.0
   * - line coverage
     - 90%
     - 99.83% (1,165 of 1,167)
     - 99.83% (1,157 of 1,159)
   * - branch coverage
     - 90%
     - 99.77% (430 of 431)
     - 99.77% (441 of 442)
   * - mutants caught, all modules
     - 26 of 30
     - 28 of 30 (one more proved equivalent)
     - 27 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 19 of 20
     - 20 of 20

The 1.1 figures come from ``signoff run --only bench,coverage,mutants`` on
commit 21c3b00 with the default draw; the 1.0 figures from commit a0311d5,
and sign-offs S2 and S4 gave the same. The gates draw a new set of mutants,
and three survive. None changes an output, so no test can catch them, and
the bench is locked in any case:

* the history RAM wrapper's port A read strobe stuck at 1 in lane 1, which
  then reloads its read capture register on write and idle cycles, where
  the RAM model holds its output,
* lane 1's ``pick_emit`` stuck at 1 (only lane 0's result strobe is used),
* ``full_on`` stuck at 1 in the enable of lane 0's second result gate,
  which then reloads ``res_hit`` and ``res_mag`` in cycles where
  ``res_valid`` is low and nothing reads them.

The last one is a gate enable that a stuck-at-1 does not expose: the result
registers are read only beside their valid bit.

Clock gates and the frozen RTL
------------------------------

Release 1.1 writes clock gates into the RTL frozen at commit e93e0cc, so a
proof against the new RTL alone cannot show that the function stayed the
same. ``make eq-frozen`` proves the synthesized netlist equal to the frozen
RTL, from both resets, with ``scan_en`` at 0 and each clock gate standing
for the enable of its flip-flops. It also runs in CI. With the soft-clear
term taken out of the plot FIFO's write pointer gate, it finds the two
different and names that gate, which the locked bench would see only in a
``clear`` case with plots queued.

The gates added in 1.1 take ``scan_en`` alone as their test enable. The
``resets`` run resets the block under ``test_mode``, and with ``scan_en |
test_mode`` on the new gates it failed (``make bench`` on the gated RTL
before commit 21c3b00 took ``scan_en`` alone): every gated register then loaded on
every edge, and ``s_video_tready`` rose 10,401 edges after the reset, where
at most 520 are allowed. Which register held the clear back was not traced.

Revision field
--------------

Release 1.2 takes the version field of ``ID`` from tie pairs in
``plx_revision``. The locked bench reads ``ID`` in the ``resets`` and
``config`` runs and passed all eleven runs on the changed RTL. ``make
eq-frozen`` still proves the synthesized netlist equal to the RTL frozen at
e93e0cc (EQUIVALENT, 32 seconds). Sign-off S6 measured coverage and mutants
on it with the figures of release 1.1 (99.83% and 99.77%, 28 of 30 and
19 of 20, the same three survivors); the tie cells add no line, branch or
mutant of their own. The spare cells are not in the RTL and carry no
signal, so no simulation covers them; ``make spare-cells`` checks that they
are tied and unconnected.

Release 1.3: soft clear between a plot's beats
----------------------------------------------

Release 1.3 changes the plot output's clear terms by a metal-only ECO
(``eco/clear_gap/``), and its tests come as a patch that ``make eco-copy``
applies to a copy of the sources, because the bench and its cases are
locked for release 1.2. The patch adds two tests and sets the bench's and
the model's ``ID`` to 0x504C5802.

* The back-end unit testbench sweeps a one-cycle ``clear_start`` over every
  cycle from 16 to 80 while queued plots drain: plots are offered every five
  cycles with ``m_plot_tready`` low until cycle 20, then high, and again
  under random back-pressure (3 cycles in 4, fixed seed). Each step starts
  from reset and checks that every first beat is followed by its own second
  beat with ``m_plot_tlast``, that the plots received are exactly those
  offered before the clear and those written after it, each once, and that
  ``count_plot_sent`` counts every plot sent in full.
* The bench run ``clear_gap`` (the twelfth) queues plots with
  ``m_plot_tready`` low, raises it 80 or 81 cycles into a dwell that
  writes a plot every four cycles, and moves the ``CTRL.SOFT_CLEAR`` write
  one ``clk_reg`` cycle a step over twelve steps for each, 24 in all. The
  ready cycle of 81 puts the reads out of step with the writes, which opens
  a gap between two beats every four cycles. Each step checks the beat
  pairing, ``m_plot_tlast``, every plot against the model and
  ``PLOTS_SENT``. The patch also lets ``drain`` stop after 600 idle cycles
  with a lone first beat left, which it reports, so that a failing step no
  longer runs into the watchdog.

On release 1.2's RTL (``make eco-tests-release``) the unit sweep after a
backlog fails at clear offsets 28, 29, 38 and 39, and the one under random
back-pressure at 28 and 29; every other offset passes. ``clear_gap`` fails
there at steps 14, 16, 18, 20 and 22, each with a plot left after its first
beat, and sign-off's fault ``keep_first_loads``, which puts release 1.2's
term back on the changed loads, shows the bench failing. On the patched RTL
both pass, and the whole bench, 12 runs, takes 8 s in Verilator (``make
bench`` on the patched copy before S7). Sign-off
S7 measured the patched RTL with the same bars: 99.83% of lines and 99.77%
of branches, and 28 of 30 and 19 of 20 mutants caught, with release 1.2's
three survivors (above), none in the new logic. In CI the ECO's source
sign-off (lock, design, bench, coverage, mutants) took 142 s, its mutants
141 s of it, beside 122 s and 121 s for release 1.2's (8 jobs, CI on commit
9171ae1, 633 s in all).

Release 2.0
-----------

Release 2.0 carries release 1.3's RTL and tests in its sources, and its
RTL change for the 130 MHz grade (commit b1fda3b) keeps every register.
``make eq-frozen`` proves the netlist equal to release 1.3's RTL (9fe198f),
and the twelve bench runs and the unit testbenches pass. Sign-off S11
measured 99.83% of lines and 99.77% of branches, and 28 of 30 and 19 of 20
mutants caught at 117.5 MHz, and the same at 130 MHz. The change
first left a new control survivor, the video input's last-beat ready term
held low, which shows only as one cycle of ``s_video_tready`` low after a
dropped dwell's ``s_video_tlast`` once its clear has ended. A check in the
lanes unit testbench (commit c1a5632) and the extra testbench (above)
catch it, and only the extra testbench counts in sign-off. By the locked
bench alone, 18 of 20 control mutants are caught.

Apply during a dropped rest
---------------------------

Release 2.1's extra testbench checked what its RTL did, a copy during the
drop, in a four-round ``apply_drop``. Beside it, the run
``apply_drop_expected`` checked the behaviour that a user would expect and
had to fail, and ``make sim-apply-drop-expected`` in ``make test`` passed
only while it failed. Release 2.2 made the change by a metal-only ECO, and
its test patch (``eco/apply_drop/tests.patch`` at commit b820d33) replaced
both runs in the ECO's copy with the 14 rounds above and added the lanes
rounds. On release 2.1's RTL, ``make eco-tests-release ECO=apply_drop``
showed rounds 0 to 9, 12 and 13 and both lanes runs failing (run in the
working folder on the sources of 1416a20, with the rounds listed in the
record of run S13).

Release 2.3 carries the fix and these tests in its sources (commit
4b88484). The run ``apply_drop_expected`` and its target are gone, because
the target could pass only while the RTL kept the defect (review row L1).
Every ``ID`` check reads the release's value, 0x504C5805 in release 2.4: the block testbench, which differs
from release 2.1's (f2636e5) in that line alone, the cases that the model
writes into ``tests/cases/config.txt``, the model, the unit testbenches and
the spare report's expected revision. The block testbench and
``tests/cases/config.txt`` stay out of the lock, because the rebuilds of
releases 2.1 and 2.2 take the same lock and their copies of both files
expect 0x504C5802 (row L5).

Both sign-off configurations, at 117.5 MHz and 130 MHz, plant the same three
faults:

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - caught by
   * - ``keep_first_loads``
     - release 1.2's ``keep_first`` back on the plot output's pointer,
       count and busy loads
     - sign-off's bench check (``fails = "bench"``), in ``clear_gap``
   * - ``release_2_1_terms``
     - release 2.1's copy and ready terms back in ``plx_video_in``
     - ``make extra-bench`` with the configuration under test, run by
       command, which must print ``test=apply_drop        FAIL``
   * - ``release_2_3_ready``
     - release 2.3's idle term of ready, without the pending clear
     - sign-off's bench check (``fails = "bench"``), in ``config``

With release 2.1's terms the block testbench passes, and only ``apply_drop``
and the lanes rounds fail (run S13, on release 2.2's copy). Release 2.2 first
gave this fault ``fails = "bench"``, saw it go uncaught, and entered that on
its pending list as a limit of sign-off. It was no fault of sign-off. Its
notes say that the bench check runs the design's own testbench and that an
extra testbench counts for coverage and mutants, and they give the
``command`` and ``says`` form for a fault that an own test catches. That is
the form that release 2.2's configurations then used, and release 2.3 keeps
it.

``make eq-frozen`` proves the synthesized netlist equal to release 2.4's RTL
at a6fd55f. Release 2.3 took its own RTL at 4b88484, and releases 1.3 to
2.1 the RTL of 9fe198f.

No ECO is released on release 2.3, so the CI steps that copied an ECO's
sources and signed them off (``eco-copy``, ``eco-extra-bench`` and
``eco-signoff-sources`` at both grades) are gone. ECOs on earlier releases
stay at the commits of the releases that they serve. ``make revision-trial``
checks the trial revision change on release 2.3's layout in every ``make
signoff``: sign-off's frozen, equiv, drc, lvs and routing checks on the
trial's layout, and the layer report, which must hold every bit net to
Metal1, Via1 and Metal2. ``make revision-trial-damaged`` draws one revision
stub of the trial on Metal3, and the layer report must fail on it.

Soft clear after reset and the SSR reset
----------------------------------------

Release 2.4 adds two rounds to ``config`` (review row M1), since the case
file of ``resets`` is locked and ``config``'s is not. In both,
``rst_n`` is held for its minimum length, 126 ns, and ``CTRL.SOFT_CLEAR`` is
written with no delay as the AXI4-Lite port opens, three ``clk_reg`` edges
after the release. In the first round the Doppler processor offers beat 0
of a 2,048-cell dwell from the release and sends three dwells back to back,
whose targets need all three dwells at M = 3, so a lost first dwell loses
both plots that the model expects. In the second round no dwell is
offered: ``s_video_tready`` must rise once, between 1,024 and 1,040 ``clk``
edges after the release, and stay high until a dwell comes, and no
``STATUS`` read taken after it rises may show ``CLEAR_BUSY``. On release
2.3's RTL the run fails at both clocks, with ``s_video_tready`` high 519
edges after the release, both plots missing and 80 reads of
``CLEAR_BUSY`` after ready rose (working folder, recorded with run S16).
Release 2.4 opens the port 1,037 edges after the release (S16's bench). The window of 1,040 edges leaves three edges over that.

A third round in ``config`` holds ``ssr_rst_n`` alone for 176 ns, its new
minimum (review row M3), with a reply stored before it and one sent at once
after it, and ``config`` then repeats ``resets``' rounds at each of the eight
cycles of a reply crossing with ``ssr_rst_n`` alone and with both resets
held for 176 ns, from an empty reply store. ``resets`` still holds both
resets for 126 ns, from its locked case file, and passes at that length in
a simulation without delays. The
testbench checks ``ssr_ready`` low from the second ``ssr_clk`` edge of
``ssr_rst_n``, where the write side clears. The
reset-domain structure behind review row M2 is not visible at zero delay,
so ``make reset-crossings`` checks it on the synthesized netlist: release
2.3's fails with 2,127 violations and release 2.4's passes (S16 and its record), and
``tests/test_reset_crossings.py`` shows the check failing on small netlists
with each kind of violation.

Not covered
-----------

* A counter write in the same cycle as its increment cannot be arranged from
  the ports, because the cycle in which a write reaches the ``clk`` domain is
  not visible there. The outcome is tested in the back-end unit testbench.
* A plot arriving at a full plot FIFO in the cycle of a read cannot be
  arranged from the ports for the same reason. The unit testbench covers
  the full FIFO.
* The block testbench's runs use ``LANES`` = 4 only. At ``LANES`` = 2 the
  block runs in the latency testbench and the lanes unit testbench, but no
  plot is compared with the model there. The soft clear after reset is not
  run at ``LANES`` = 2.
* The simulator models no metastability, so the latency testbench cannot
  reach the one or two edges that a late synchronizer capture adds to the
  SSR and reset bounds. It runs in the four-state simulator only, and
  sign-off's bench, coverage and mutant checks do not run it.
* The order of the SSR FIFO's two clears under ``ssr_rst_n`` rests on the
  timing table in the plan, which needs ``clk`` over three times as fast as
  ``ssr_clk``. No timed simulation asserts ``ssr_rst_n`` at steps across a
  ``clk`` period, and none lets a synchronizer's first stage settle late.

Assertion
---------

The video input ends each dwell wait once every busy flag has been low for
four cycles, which holds only while the other units raise their busy flags
soon after taking work. The assertion ``drained_at_dwell_start`` in
``ondes_plx`` checks in every run that no unit is busy when a dwell starts.
It was seen to fail in the ``workload`` run on a copy of ``plx_video_in``
whose wait was removed.
