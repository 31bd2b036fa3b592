Ondes-PLX design review
=======================

The plan was read against the requirements by reviewers with no part in it,
who worked concrete cases through it. Each row below is a fault that they
could show, the fix now in the specification, and the test or run that
covers it. Rows R1 to R12 come from the first review of the plan, rows S1 to
S5 from a second one, rows P1 to P5 from the review of the power recovery
of release 1.1 (clock gating throughout and the repair margins), and rows E1
to E5 from that of the ECO base of release 1.2. Row F1 is a fault of
releases 1.0 to 1.2 found by reading the plot output against the interface
after release 1.2, and rows C1 to C5 come from the review of its ECO
(release 1.3). A test written as *run: case* is a testbench run
(``+test=run``) and the directed case inside it. Every run passes on the
RTL of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The first 64-bit record held history, an open flag, a first azimuth,
       a 24-bit weighted sum and a filter, which left 12 bits for an
       amplitude sum that needs 19.
     - high
     - Amplitudes enter as ``m >> 4``, weighted sums are relative to the
       current dwell, no azimuth is stored, runs stop at 32 dwells. Every
       field is sized from its maximum.
     - review_runs: full-scale runs over 32 dwells, an eight-cell stretch
   * - R2
     - Sums relative to each cell's first azimuth were merged by a plain
       add. Two cells starting in different dwells across north gave 65,512
       or 96 counts for a true 24.
     - high
     - Every weighted sum is relative to the current dwell, and a 32-entry
       dwell azimuth table converts the age to azimuth modulo 65,536.
     - review_cells: across north
   * - R3
     - Only runs that closed in one dwell were merged, so a two-cell target
       whose cells ended one dwell apart gave two plots.
     - high
     - Stretch merge: an ending cell beside an open one becomes pending, and
       the stretch closes when none of its cells is open.
     - review_cells: two cells that close one dwell apart
   * - R4
     - The nine macros did not fit the long arm in a row (3,376 um against
       2,520 um).
     - high
     - History RAMs in one column, banks 2 x 2 at the east end, the FIFO on
       the east bank column. No macro is turned by 90 degrees. From R3 the
       history column stands in the west arm above the bank rows, so that
       the banks take the long arm's width (``runs/route_r3.rst``).
     - floorplan check (``make check-floorplan``), runs P1 to R3
   * - R5
     - Resetting the SSR side alone cleared only the write pointer, so the
       read side saw 11 entries in an eight-entry FIFO.
     - high
     - ``ssr_rst_n`` also resets the read side through a synchronized copy,
       and ``ssr_ready`` stays low until both sides have left reset.
     - resets: ``ssr_rst_n`` alone with replies in the FIFO
   * - R6
     - After a switch to shorter dwells, runs beyond the new end were never
       visited again and could rejoin later with stale sums.
     - medium
     - A change of ``DWELL_CELLS`` runs a flush pass over the old length,
       which closes every live run with the ``FLUSH`` flag.
     - config: ``DWELL_CELLS`` change with open runs and back
   * - R7
     - A 16-cell dwell with 32 reference and 4 guard cells a side left every
       cell without a threshold.
     - medium
     - A cell with neither window complete is a miss.
     - review_cells: 16 cells with 32 reference and 4 guard cells
   * - R8
     - Three lanes could be chosen but could not share eight filters, and
       two lanes broke the one-word history.
     - medium
     - ``LANES`` is 2 or 4. At two lanes each lane serves four filters and
       owns two history RAMs.
     - lanes unit testbench at ``LANES`` = 2 and 4, and both cell counts in the plan
   * - R9
     - A configuration copied at a dwell start could catch a change of
       several registers half done.
     - low
     - Staging registers are copied together at the first dwell boundary
       after ``CTRL.APPLY``.
     - config: several registers applied together
   * - R10
     - A soft clear could cut a plot between its two beats.
     - low
     - A plot whose first beat has been offered is completed (see S5).
     - clear: first beat offered, not taken
   * - R11
     - The SRAM read budget used the best entry of the Liberty table, and
       hold into the SRAMs had no budget.
     - low
     - Read budget restated at 7.23 ns derated, capture flops at the pins,
       hold buffers counted in the size.
     - sign-off S4, setup +0.510 ns at the slow corner and hold +0.101 ns at the fast corner
   * - R12
     - The clock ports sat on the south edge under the state banks.
     - low
     - Clock, reset and test ports are on the north edge.
     - floorplan check (pin sides)
   * - S1
     - A pending cell aged past 32 dwells while a neighbour stayed open, so
       its 21-bit weighted sum wrapped and its hits left the azimuth table.
     - high
     - ``len`` keeps counting while a cell is pending, and the whole stretch
       closes with ``CUT`` when any cell reaches 31.
     - review_runs: a pending cell beside a long open run
   * - S2
     - Clearing an expired tentative run by zeroing the record lost hits
       that still counted toward M-of-N, so a target after a false alarm was
       missed.
     - medium
     - An expired run keeps ``hist``, and a hit in the same dwell starts a
       new tentative run.
     - review_cells: false alarm in dwell 0, target in dwells 4 to 6
   * - S3
     - A hit below magnitude 16 added amplitude 0, so a closed run divided
       0 by 0.
     - medium
     - ``a = max(1, m >> 4)``.
     - review_cells: weak target
   * - S4
     - A flush on a ``DWELL_CELLS`` change processed cells as misses, so a
       run with enough hits in its history stayed open beyond the new end
       and came back later as a false plot.
     - medium
     - The flush ends every open or pending run whatever M-of-N gives, and
       writes every record as zero.
     - config: ``DWELL_CELLS`` change with open runs and back
   * - S5
     - A soft clear could withdraw ``m_plot_tvalid`` from a beat that was
       offered but not yet taken, against the AXI4-Stream rules.
     - medium
     - Every plot whose first beat has been offered is completed, both
       beats.
     - clear: first beat offered, not taken
   * - P1
     - The floorplan sized the outline from the netlist's area at 52% and
       stopped on any outline but the frozen one, and the gated netlist has
       another area. The die-area goal had 961 um2 left.
     - high
     - Release 1.0's outline, SRAM positions and pins are fixed inputs of
       the floorplan, which stops if an SRAM lands elsewhere. The starting
       utilization follows from the netlist (50.8% on R7).
     - floorplan stage of every 1.1 run; the floorplan check's
       ``release_outline``
   * - P2
     - A proof of the new netlist against new RTL does not show that the
       function is unchanged: a gate enable of the plot FIFO pointers that
       misses the soft-clear cycle passes it.
     - high
     - The gates are written in the RTL, because synthesis gated none of
       the registers behind the clk_reg-to-clk toggle synchronizers. The
       synthesized netlist is proved equal to the RTL frozen at e93e0cc
       (from release 2.0, to release 1.3's merged RTL at 9fe198f, and from
       release 2.3, to its own RTL at 4b88484), from reset, with each gate
       standing for its enable.
     - ``make eq-frozen`` (equal; not equal, naming the gate, with the
       soft-clear term taken out)
   * - P3
     - Trimming the hold margin from ``clk_reg`` into ``clk``, or gating
       ``clk_reg`` registers, moves the clock window that the integration
       notes promise, and sign-off never sees it.
     - medium
     - The window is measured again on the 1.1 layout as the notes measure
       it, and must be no narrower than 1.0's (0.27 ns early, 0.45 ns
       late). Each repair margin is kept only where a run needs it.
     - ``make views-compare`` on the 1.1 layout; the 1.1 route record
   * - P4
     - Gating the bank and FIFO read capture registers would clock them
       apart from their SRAM, on which the R11 read budget rests.
     - medium
     - They load every cycle, stay ungated, and are placed at the pin
       edge on their SRAM's leaf. The history RAMs' capture registers hold
       between reads and are gated.
     - ``make clock-gating`` (listed ungated); worst setup paths of the
       1.1 sign-off run
   * - P5
     - With the bench locked, a surviving mutant of new gating RTL cannot
       be answered with a test, and an enable kept both in a gate and in an
       ``if`` survives a stuck-at-1 mutant.
     - medium
     - Each enable is written once, in its gate, and every gated block
       loads on each gated edge. Coverage and mutants run on the gated RTL
       before the release layout.
     - sign-off ``coverage`` and ``mutants`` on the gated RTL
   * - E1
     - A trial ECO that sets the revision to 0x02 fails the locked bench,
       which checks ``ID`` = 0x504C5801 in the resets run and in the
       config case.
     - high
     - No trial ECO is kept in the repository. A real change later carries
       its test changes as a patch in ``eco/``, as the ECO procedure in the
       plan says.
     - locked bench on the 1.2 RTL (``ID`` reads 0x504C5801); the ECO
       procedure
   * - E2
     - A trial kept on a branch, or in a variant that ``make`` skips,
       cannot be rebuilt from a clean checkout, and a committed trial is a
       demonstration.
     - high
     - As E1. The ECO procedure is written down instead, and the scratch
       trial X1, a revision change on R8 outside the repository, is
       recorded as such.
     - the ECO procedure in the plan; scratch run X1
   * - E3
     - Spare flip-flops break the flow. The stitch script stops on a scan
       flip-flop that no clock reaches, a dont_touch flip-flop stops the
       tree builder, and a flip-flop with a tied clock cannot shift.
     - high
     - The spares are made after stitching, spare flip-flops get
       dont_touch only once the tree stands, and they stay off the chains.
     - spare stage and clock tree stage of S6; ``make spare-cells``;
       ``check-chains``
   * - E4
     - The revision pairs do not survive as drawn. Synthesis drops the
       unused tie of each pair, tie repair replaces each used tie with a
       new one beside its load, and the unused partner lands anywhere.
     - high
     - ``plx_revision`` keeps the pairs with ``dont_touch``, placement
       fixes them side by side and sets them dont_touch before tie repair,
       and the routed DEF is checked for each pair.
     - ``make spare-cells`` (revision pairs); ``make eq-frozen``
   * - E5
     - An abstract comparison against release 1.1 has no reference in a
       clean checkout, because views are built, not committed.
     - medium
     - Sign-off's ``[frozen]`` table holds ports, pins, pin order and
       outline to release 1.1's floorplan, rebuilt from commit 84f4c0a in
       a worktree.
     - sign-off ``frozen`` in S6; ``make release-1.1-floorplan``
   * - F1
     - A soft clear that lands while the output is empty between a plot's
       two beats loses the second beat. Writes to the plot RAM take
       priority over reads, so after a first beat is taken from a backlog
       ``m_plot_tvalid`` can stay low for two cycles, ``keep_first`` is 0
       there, and the clear empties the FIFO. The sink sees a first beat
       and then the next plot's two beats, and ``PLOTS_SENT`` misses the
       plot. Releases 1.0, 1.1 and 1.2 have it.
     - high
     - ``keep_second`` (``second_beat[0]``) sets the pointers,
       ``plots_held`` and ``output_clear_busy``, so a plot whose first beat
       was offered or taken is kept until its second beat is loaded. A
       metal-only ECO on release 1.2 (release 1.3).
     - unit sweep of the back-end testbench (fails at clear offsets 28, 29,
       38, 39 and 28, 29 on release 1.2's RTL); clear_gap (fails on 1.2's
       RTL); sign-off fault ``keep_first_loads``
   * - C1
     - A fix that widens ``keep_first`` on ``m_plot_tvalid`` sends the first
       beat twice: taken at cycle c, ``m_plot_tready`` low at c+1, and a
       clear at c+1 sets ``m_plot_tvalid`` while ``m_plot_tdata`` still
       holds that beat.
     - high
     - ``m_plot_tvalid`` keeps release 1.2's clear term; the change is on
       the pointer, count and busy loads alone.
     - clear_gap and the unit sweep under back-pressure (the bench's beat
       pairing and ``m_plot_tlast`` checks)
   * - C2
     - A new flip-flop clocked from the nearest leaf can take ``ssr_clk``
       or a gated leaf, or a leaf that already carries eight loads, and
       linked into the SSR chain it leaves a shift hold link unrepaired.
     - high
     - The fix needs no flip-flop: three combinational spares (an
       inverter, an AOI and a buffer) of one group. No clock tree, chain or scan definition
       changes.
     - sign-off ``frozen`` (clock_tree and placement unchanged);
       ``check-chains`` and the scan shift simulation on the ECO layout
   * - C3
     - A block-level sweep with ``m_plot_tready`` held high passes on
       release 1.2's RTL at every offset, because no write falls between
       two beats without a backlog.
     - medium
     - clear_gap queues plots with ``m_plot_tready`` low, raises it in the
       cycle that puts reads out of step with the writes, and steps the
       clear one ``clk_reg`` cycle at a time.
     - clear_gap fails on release 1.2's RTL (steps 14, 16, 18, 20 and 22)
       and in the sign-off fault run
   * - C4
     - Moving a revision bit while holding the net's shapes keeps the old
       tie's access via, so both ties of the abutting pair drive the net.
       The spare report and equivalence pass, and only LVS fails.
     - medium
     - The ECO cuts the old pin's Via1 and the Metal2 over it and draws a
       Metal2 stub with a Via1 onto the other tie. The layers report holds
       each bit net to Metal1, Via1 and Metal2. From release 2.2 the splice
       removes every Metal1 shape and Via1 inside the old pin's box and
       searches the stub around other nets; where the old access is walled
       in on Metal2 it carries the bit's own Metal3 to the new pin, which the
       layers report fails (release 2.2's pending list). From release 2.3
       the flow keeps each pair's other access free (row L2).
     - sign-off ``lvs`` and ``drc`` on the ECO layout; ``make eco-layers``;
       from release 2.3, ``make revision-trial`` and
       ``make revision-trial-damaged``
   * - C5
     - With no CI step applying the ``eco/`` patches, the ECO
       configuration's design check finds no files, and coverage or
       mutants of the new logic could fall with CI green.
     - medium
     - CI runs ``make eco-copy`` (the target ``make signoff`` uses) and the
       ECO configuration's lock, design, bench, coverage and mutants into
       their own output folder.
     - ``.ci/run`` steps eco-copy and eco-signoff-sources while an ECO was
       the release (releases 1.3 and 2.2). Release 2.3 has no ECO, so the
       steps left CI.

130 MHz grade
-------------

Rows G1 to G5 come from the plan review of the 130 MHz grade (release 2.0).
They take the same form as the rows above. A row whose last cell reads
open has no test or run behind it yet.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The SRAM read budget left out the clock OCV on the clock paths that
       an SRAM does not share with its capture flops, and took every SRAM to
       sit on its capture flops' leaf. State bank 0 needs 7.93 ns (8.51 ns
       less its +0.580 ns setup slack in S7), not 7.80 ns, so a clock
       advance sized from the Liberty alone leaves it at -0.13 ns. The
       history RAM reads, counted as lane logic, are SRAM reads on gated
       clocks.
     - high
     - Each SRAM's read is budgeted from its routed paths in release 1.3
       (run S7), with the clock term.
     - ``doc/plan.rst``, Timing budget: each SRAM port budgeted from run T1
       (release 1.3's layout at 7.69 ns with S7's parasitics), the history
       reads in the same class. On R11 every read meets 7.69 ns, state bank
       0's at +0.314 ns the least (run T4, ``runs/signoff_s11.rst``)
   * - G2
     - Merging the ECO's patches into the sources as first written breaks
       CI. The ECO copy applies them again to sources that already carry
       them, the frozen equivalence still takes e93e0cc as its reference,
       and the spare report expects revision 0x01. Without the
       ``design.json`` hunk, the run clear_gap and the fault
       ``keep_first_loads`` drop out of sign-off.
     - high
     - The patches, the fault and the ``design.json`` hunk are merged in one
       commit. The equivalence reference moves to the merged RTL, the spare
       report expects revision 0x02, and the ECO copy leaves CI.
     - commit 9fe198f merges release 1.3's change into the sources, and
       87cb05f moves the equivalence reference to it; ``signoff lock``
       passes and ``make test`` passes its 12 bench runs
   * - G3
     - No way of building the clock advance in the clock tree stage passes
       the clock trunk report, because the leaf nets get no rule and the
       buffers added after the rule is assigned carry none. Delaying the
       capture flops instead turns the fast-corner hold of their scan links
       negative, and each delay stage costs about 0.44 mW of the 1.1 mW
       power margin.
     - medium
     - The advance is built before the trunk rule is assigned, every net
       that drives a buffer or a gate gets the rule, and the SRAM clocks
       are advanced rather than the capture flops delayed.
     - ``flow/cts.tcl``: twelve SRAM clock buffers added before the rule,
       every net that drives a buffer or gate ruled; clock trunk report on
       R11: 597 of 597 nets on rule (S11); no stage added on the read
       registers; the block's worst hold is +0.024 ns at the fast corner, at an input
   * - G4
     - A 130 MHz configuration that changes only the SDC still runs the
       workload at 8.51 ns. Its power check fails on the period, and the
       54.0 mW bar, the IR drop and the grid current are never judged at
       130 MHz.
     - medium
     - The grade has a design description of its own, with the 130 MHz
       clocks.
     - ``signoff/ondes_plx_130.toml`` with ``build/grade_130/design.json``
       (``make grade-design``); in S11 the bench and workload ran ``clk`` at
       7.69 ns and ``clk_reg`` at 15.38 ns, power 53.07 mW, IR drop
       0.07%, grid current 23.7% of the limit (``make
       grid-current-130``)
   * - G5
     - Calling the abstract unchanged is wrong for a new layout. The LEF
       carries antenna figures for each pin, taken from the netlist and the
       routing, so a chip that trusted the claim would skip its antenna
       check at the block's pins.
     - medium
     - The LEF is compared with the previous release's pin by pin, and
       every change is stated with the release.
     - ``make lef-pins-compare`` against release 1.3's pin table
       (``runs/lef_pins_1_3.tsv``), in the own checks: pins, layers and
       shapes the same, antenna figures changed on 326 of 359 pins;
       ``doc/integration.rst``, Release 2.0, says which (S11)

Rows J1 to J5 come from the plan review of release 2.1, which closes release
2.0's routing overflow and adds a repair stage on extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - A failing run in the extra testbench fails sign-off's mutant check in
       both configurations, so a test of the pending apply during a dropped
       dwell rest that fails on the RTL would block CI and ``make signoff``.
     - high
     - The interface's Registers section states what the RTL does, the
       extra testbench checks that, and a run of the behaviour a user would
       expect stays out of sign-off as a target that must fail.
     - ``tests/extra/``: run ``apply_drop`` in ``[[extra_bench]]`` passes;
       ``make sim-apply-drop-expected`` passes only while
       ``apply_drop_expected`` fails, and both are in ``make test`` (to
       release 2.2's sources; release 2.3 removes the run and the target,
       row L1)
   * - J2
     - An incremental route after the trunk ECO can move clock trunks with
       nothing checking them again, a stage placed before it is undone by
       its reroutes, and the rows are full of fill.
     - high
     - The repair stage sits between the route stage and the trunk ECO,
       removes the fill and fills again, routes with the route stage's
       settings and edge bands, and the flow times the final database at
       the fast corner.
     - ``flow/repair.tcl``, ``flow/repair_rounds.tcl`` and
       ``flow/crossing_hold.tcl`` (``flow/crossing_check.tcl`` from release
       2.3); the trunk report runs after the last route (``make
       clock-trunks``, S12)
   * - J3
     - Sign-off's parasitics do not exist while ``make signoff`` builds the
       layout, so reading them stops a clean build or reads the previous
       layout's, and extracting inside a session that then writes the
       database drops the router's patches.
     - medium
     - Each repair round extracts with the views' recipe in a session that
       writes nothing, and reads that extraction per corner.
     - ``flow/repair_rounds.tcl`` runs ``flow/views_extract.tcl`` on the
       round's database and scales each corner with ``flow/views_spef.py``;
       S12 builds from a clean clone
   * - J4
     - Nothing fails on the ``clk_reg`` window, and the margins of 0.35 and
       0.53 ns sit 0.01 ns above its floor.
     - medium
     - ``make views-compare`` fails under the promise, and the flow's
       margins carry the floor plus a margin that a run sizes.
     - ``tests/test_views_compare.py`` (8 cases, damaged crossing reports
       fail); margins of 0.42 and 0.55 ns from ``flow/common.tcl``, sized in
       ``runs/route_r12.rst``; ``make pnr-crossing-hold`` after the trunk
       ECO (``make pnr-crossing-check`` from release 2.3, row L4)
   * - J5
     - Overflow can be reported as zero without being measured: the trunk
       ECO's routes have no report, a missing report reads 0, and a fresh
       session may route at full capacity.
     - medium
     - Every global route sets the derated capacity, counts the overflow
       from the gcell grid against the router's report and writes its own
       key, and a missing report fails.
     - ``measured_global_route`` in ``flow/common.tcl``; ``make
       route-overflow`` in the own checks, with
       ``tests/test_route_overflow.py`` (14 cases)

Rows K1 to K6 come from the plan review of release 2.2, the metal-only ECO
``apply_drop`` on release 2.1. K6 is the defect that the ECO mends. The
ECO's folder and configurations that they name stand at release 2.2's
commit b820d33. Release 2.3 carries the fix in its sources (rows L1 to L5).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The new revision fails the locked testbench on the patched RTL: the
       block testbench and ``tests/cases/config.txt`` read ``ID``
       0x504C5802 with a full mask, and the model and a unit bench expect
       0x02.
     - high
     - The ECO's test patch carries the ``ID`` checks of 0x504C5803 into
       the copy's block testbench, cases, model and unit benches. The
       sources keep release 2.1's.
     - ``eco/apply_drop/tests.patch``; the ECO configurations' ``bench``
       (S13); ``make eco-tests-release`` shows the ``ID`` checks failing on
       release 2.1's RTL
   * - K2
     - The extra testbench cannot carry the new checks: the ECO copy left
       out ``tests/extra/``, and the shared configuration part named the
       root's extra testbench, so the ECO configurations would have run
       release 2.1's ``apply_drop``, which fails on the fixed RTL.
     - high
     - The copy takes ``tests/extra/``, each configuration names its own
       extra testbench, and ``make extra-bench`` reads the configuration
       under test.
     - ``flow/eco.mk`` (``eco-copy``, ``eco-extra-bench``),
       ``tools/sim.mk``; CI steps ``eco-copy`` and ``eco-extra-bench`` (to
       release 2.2)
   * - K3
     - The shared part's ``[frozen]`` and ``[[fault]]`` break the ECO
       configurations: a second ``[frozen]`` is an error, the inherited one
       would pass a moved or resized cell, and the inherited fault patches
       the root RTL that the ECO's bench never simulates.
     - high
     - ``[frozen]``, ``[[fault]]``, ``[[extra_bench]]``, ``[files]`` and
       ``[power]`` stand in each configuration. The ECO's frozen table holds
       release 2.1's routed DEF, and its fault rebuilds the copy.
     - sign-off ``frozen`` and ``faults`` in the ECO configurations (S13);
       the fault runs the copy's extra testbench by command, because
       sign-off's bench check runs the block testbench alone, as its notes
       say. Release 2.2's pending list called this a limit of sign-off,
       which it was not.
   * - K4
     - A ready term read from the apply request adds a ``clk_reg`` to
       ``clk`` hold path through spares that metal cannot pad, beside the
       path that sets the early ``clk_reg`` window (0.3877 ns fast, floor
       0.27 ns).
     - medium
     - Ready reads ``skip`` alone, a ``clk`` register. The ECO's paths and
       the views' window are checked at the fast corner at both grades.
     - ``make eco-paths`` on S13's parasitics (hold through the new cells
       +0.342 ns fast at both periods) and ``make eco-views-compare`` (early window 0.36 ns
       at both clocks in S13, set by the same path as in release 2.1)
   * - K5
     - The 130 MHz ECO configuration has no right design description: the
       grade's is built from the root ``design.json`` with release 2.1's
       RTL, and the copy's keeps 8.51 ns clocks, so the workload would run
       at 117.5 MHz and the power check would miss (row G4).
     - medium
     - ``make eco-copy`` builds the 130 MHz description from the copy's at
       7.69 and 15.38 ns, and ``scripts/grade_design.py`` names its input.
     - ``signoff/ondes_plx_eco_apply_drop_130.toml``; its ``power`` and
       ``goals`` (S13)
   * - K6
     - After a soft clear, ``plx_video_in`` still drops the rest of the
       interrupted dwell but takes the end of the clear for a dwell
       boundary: a pending apply is copied during the drop,
       ``APPLY_PENDING`` reads 0 while the dwell still arrives, and a change
       of ``DWELL_CELLS`` runs its flush pass with ``s_video_tready`` low for
       up to 4,096 cycles inside one dwell. Releases 1.0 to 2.1 have it.
     - high
     - ECO ``apply_drop``: the copy term gains ``!skip`` and ``skip`` is
       ORed into ready's no-beat and beat results, built with four spare
       cells of group g101 and no flip-flop. The revision becomes 0x03.
     - the extra testbench's ``apply_drop`` (14 rounds; 12 fail on every
       release from 1.0 to 2.1) and the lanes unit bench at both ``LANES``;
       ``make eco-tests-release``; sign-off ``equiv`` and the fault
       ``release_2_1_terms`` in the ECO configurations (S13). In release
       2.3 the same tests and fault stand in the sources (row L1).

Rows L1 to L5 come from the plan review of release 2.3, a new all-layer
base that carries release 2.2's function in its sources.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - With the fix in the sources, ``make test`` fails, and CI with it.
       ``make sim-apply-drop-expected`` passes only while the run
       ``apply_drop_expected`` fails, and release 2.2's test patch removes
       that run from the extra testbench.
     - high
     - The run and the target leave the extra testbench and ``make test``.
       The fault ``release_2_1_terms``, which puts release 2.1's copy and
       ready terms back, takes their place in both configurations and runs
       the extra testbench by command.
     - ``make test`` passes (CI step tests); sign-off ``faults`` catches the
       fault by its ``apply_drop`` failure at both grades (run S14)
   * - L2
     - A Metal2 blockage over the whole span of the revision pairs covers
       the grid's via stack in their row. The eight pairs span 37.44 um and
       the straps stand every 30.24 um, so a Metal1 to TopMetal1 stack with
       a Metal2 pad always lies among them, and the router marks it and the
       route checks fail. Left in the final database, such a blockage also
       covers the stub of the next revision, on which sign-off's routing
       check fails.
     - high
     - One obstruction a pair, clear of the grid's Metal2 pads, is made
       before each detailed route and destroyed after it, so the final
       database holds none. The trial revision change runs sign-off's
       routing check.
     - ``revision_access_blockages``, made before and destroyed after
       every detailed route; ``make route-overflow`` with no overflow and
       no violation in any route (run S14); sign-off ``routing`` on the
       trial (``make revision-trial``)
   * - L3
     - A trial that only moves the revision on release 2.3's layout has no
       reference for equivalence, since the sources' netlist reads 0x04 on
       all eight bits, and a trial configuration that includes the base
       configuration carries a second ``[frozen]``, which is an error.
     - medium
     - The trial is an ECO folder with its own RTL patch to 0xFB, its own
       synthesis as the reference, and a configuration of its own with one
       ``[frozen]`` table against release 2.3's routed DEF. Unlike the
       trial of rows E1 and E2, it is kept: it runs no bench, and ``make
       signoff`` rebuilds it on every run.
     - ``eco/revision_trial/`` and
       ``signoff/ondes_plx_eco_revision_trial.toml``; sign-off ``frozen``
       and ``equiv`` on the trial (``make revision-trial``)
   * - L4
     - Nothing in the flow holds the setup side of the ``clk_reg`` window.
       The late edge is the smaller of the hold from ``clk`` into
       ``clk_reg`` and the setup from ``clk_reg`` into ``clk``, less
       0.02 ns. In release 2.2 the 130 MHz late edge was set by setup from
       ``regs.dwell_cells`` into ``s_video_tready``, at 0.5345 ns against
       the 0.47 ns needed (run S13).
     - medium
     - Placement, the clock tree, routing and repair hold each crossing's
       setup at the promise plus 0.02 ns and a route margin, and the final
       crossing check times setup at the slow corner and stops below either
       floor.
     - ``clock_pair_setup_margin`` in the flow's stages; ``make
       pnr-crossing-check``; ``make views-compare`` at both clocks (run S14)
   * - L5
     - Locking release 2.3's block testbench would fail the lock check of
       the release 2.1 and 2.2 rebuilds, whose files expect 0x504C5802.
     - medium
     - ``tb/ondes_plx_tb.sv`` and ``tests/cases/config.txt`` stay out of the
       lock as long as those releases must rebuild.
     - the lock holds neither file; sign-off ``lock`` passes (run S14)

Rows M1 to M3 are faults of release 2.3 found by reading its RTL against
the interface after its sign-off, and the one that the fix of M2 brings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A ``CTRL.SOFT_CLEAR`` written during the 512-cycle clear after
       ``rst_n`` waits for that clear. The cycle that leaves it sets ready
       from the idle mode and the apply request alone, so
       ``s_video_tready`` is high for one cycle, a waiting beat is taken as
       the soft clear starts, and the whole dwell is dropped with its plots.
     - high
     - The idle term of ready also needs no clear request pending. The
       soft clear runs its own pass after the reset's, and the port opens
       when it ends.
     - ``config``: rst_n at its minimum length with the soft clear written
       as the AXI4-Lite port opens, with a dwell waiting and with none
       (fails on release 2.3); the fault ``release_2_3_ready`` in both
       configurations (sign-off ``faults``)
   * - M2
     - ``ssr_rst_n`` clears the SSR FIFO's read side through the reset
       synchronizers' clear pins, asynchronously to ``clk``, while the
       reply store, its clock gates and the SSR counters, which it keeps,
       read ``reply_valid`` and ``reply_data``. A clear inside their setup
       window can store a mixed or stale reply as the newest and count a
       reply that was never stored.
     - high
     - ``ssr_rst_n`` enters each side's ``plx_reset_sync`` on ``hold_n``, so
       each side's reset asserts on its own clock. ``rst_n`` alone clears
       the synchronizers and the alive flag's ``ssr_clk`` synchronizer.
     - ``make reset-crossings`` on the synthesized netlist (2,127
       violations on release 2.3's, none on release 2.4's, run S16 and
       its record); sign-off
       ``crossings`` with the new entries; ``resets`` with ``ssr_rst_n``
       alone at eight offsets of a transfer, and ``config`` with it alone
       at its minimum length
   * - M3
     - With the resets asserted on each side's clock, the write pointer
       jumps to 0 up to three ``ssr_clk`` cycles after ``ssr_rst_n`` falls.
       At the old minimum length of 126 ns the read side can release
       first and take stale words as replies.
     - medium
     - The minimum length of ``ssr_rst_n`` becomes three ``ssr_clk``
       cycles plus three ``clk`` cycles (176 ns). The order also needs
       ``clk`` over three times as fast as ``ssr_clk``.
     - The timing table in the plan (reasoning only, since a zero-delay
       simulation cannot show a stage that settles late); ``config`` at
       176 ns, also at each cycle of a reply crossing
