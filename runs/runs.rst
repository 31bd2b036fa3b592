Ondes-PLX runs
==============

Each row is one run of the flow that decided something. Slack is setup slack
at the slow corner (1.08 V, 125 C) with OCV, the long-life derate and the
0.26 ns uncertainty in, as estimated by the placer's wires. Area is standard
cells and macros over the L-shaped core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS func (ns)
     - TNS func (ns)
     - WNS shift (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - P1
     - 65ce897
     - placement
     - -0.982
     - -1.96
     - +26.76
     - not run
     - not run
     - not run
     - 53.6%
   * - P2
     - 8cb173a
     - placement
     - +0.274
     - 0.00
     - +26.93
     - not run
     - not run
     - not run
     - 53.6%

   * - R1
     - 5e8e494
     - routed, GDS
     - +0.473
     - 0.00
     - +23.01
     - +0.020
     - 0
     - 66 router markers at the notch edge
     - 54.9%

   * - R2
     - 9f9aa74
     - routed, GDS, whole sign-off S2
     - +0.509
     - 0.00
     - +22.30
     - +0.071
     - 0
     - 0
     - 54.95%

   * - R3
     - 47823e6
     - routed, GDS, whole sign-off S4
     - +0.510
     - 0.00
     - +22.08
     - +0.101
     - 0 with derated capacity
     - 0
     - 55.08%

   * - R4
     - 00212c6
     - routed, GDS; power check only
     - +0.453 (flow)
     - 0.00
     - +22.5 (flow)
     - +0.026 (flow)
     - 1, 5 after repair
     - 0
     - not measured

   * - R5
     - c6b5a55
     - routed, GDS; slack check only
     - +0.485
     - 0.00
     - +22.90
     - +0.016
     - 1, 1 after repair
     - 0
     - not measured

   * - R7
     - 84f4c0a
     - routed, GDS, whole sign-off S5
     - +0.483
     - 0.00
     - +21.88
     - +0.030
     - 5, 5 after repair
     - 0
     - 53.9%

   * - R8
     - bab026d
     - routed, GDS, whole sign-off S6
     - +0.580
     - 0.00
     - +22.07
     - +0.030
     - 0, 0 after repair
     - 0
     - 54.8%, spares included

   * - E0
     - 9e7f2f3
     - metal-only ECO on R8 without the buffer, GDS, trial sign-off in the
       working folder; electrical failed (1.18 ns transition), power and IR
       did not run (workload named as release 1.2's)
     - +0.458
     - 0.00
     - +22.07
     - +0.030
     - R8's; 7 nets routed, 0 violations on them
     - 0
     - 54.8%

   * - E1
     - 80b3f2e
     - metal-only ECO on R8, GDS, whole sign-off S7
     - +0.580
     - 0.00
     - +22.07
     - +0.030
     - R8's; 9 nets routed, 0 violations on them
     - 0
     - 54.8%

   * - T1
     - 87cb05f
     - E1 timed again at ``clk`` 7.69 ns with S7's parasitics
       (``scripts/grade_paths.tcl``), no new layout
     - -0.288 at 7.69 ns
     - not run
     - not run
     - -0.003 (this timer)
     - E1's
     - not run
     - 54.8%
   * - L60
     - 2887922 and flow changes of a6413b5
     - routed, GDS, trial sign-off of the 130 MHz configuration without
       the sources' checks; release 1.3's RTL
     - +0.420 at 7.69 ns
     - 0.00
     - not run
     - +0.031
     - 0, 0 after repair
     - 0
     - 46.9%, spares included
   * - R11
     - 30d64ff
     - routed, GDS, views at both grades; whole sign-off S11 (both grades)
     - +1.153 at 8.51 ns, +0.333 at 7.69 ns
     - 0.00
     - +21.66
     - +0.024
     - 3, 3 after repair
     - 0
     - 46.9%, spares included
   * - U1
     - flow of 14f7117, working folder
     - routed, trunk ECO; R11's floorplan and placement under the new flow
     - flow's estimate
     - not recorded
     - not recorded
     - not recorded
     - 6, 4 after repair
     - 0
     - not recorded
   * - F2
     - floorplan of ebd1771, working folder
     - routed, repair stage, trunk ECO; the floorplan of R12
     - flow's estimate
     - not recorded
     - not recorded
     - not recorded
     - 0, 0 after repair; 0 in the repair and trunk ECO rounds
     - 0
     - not recorded
   * - R12
     - d9315a0
     - routed, repaired on extracted parasitics, GDS, views at both grades; whole sign-off S12 (both grades)
     - +1.140 at 8.51 ns, +0.320 at 7.69 ns
     - 0.00
     - +21.95
     - +0.030
     - 0, 0 after repair; 0 in the repair round and the trunk ECO round
     - 0
     - 46.9%, spares included
   * - E2
     - 1416a20
     - metal-only ECO ``apply_drop`` on R12's routed database, GDS, views at both grades; whole sign-off S13 (four configurations)
     - +1.140 at 8.51 ns, +0.320 at 7.69 ns
     - 0.00
     - +21.95
     - +0.030
     - 0 in the ECO's route of its changed nets; R12's routes kept
     - 0
     - 46.9%, spares included
   * - R13
     - 1754516
     - routed, repaired on extracted parasitics, GDS, views at both grades; whole sign-off S14 (both grades) and the trial revision change
     - +1.104 at 8.51 ns, +0.284 at 7.69 ns
     - 0.00
     - +21.98
     - +0.049
     - 0 in each of the seven global routes (route stage twice, one repair round, four trunk ECO rounds)
     - 0
     - 46.8%, spares included
   * - R14
     - d056a93
     - routed, repaired on extracted parasitics, final DEF read back and extracted, GDS, views at both grades; whole sign-off S16 (both grades) and the trial revision change
     - +1.068 at 8.51 ns, +0.248 at 7.69 ns
     - 0.00
     - +21.92
     - +0.011
     - 0 in each of the three global routes (route stage twice, one repair round; no trunk ECO round)
     - 0
     - 46.9%, spares included

The records of these runs are ``place_p1.rst``, ``place_p2.rst``,
``route_r1.rst`` and, for the whole sign-off runs on R1 and R2,
``signoff_s1.rst`` and ``signoff_s2.rst``, and ``signoff_s3.rst`` for
``make signoff`` from a clean checkout, which rebuilt R2 exactly. The slack of R2 is the sign-off
command's, with extracted parasitics. Hold is at the fast corner. The area of R1 is measured
after fill, without the fill cells. R1 and R2 routed globally with no
capacity derating, and R2's placement overflows 961 gcell edges with the
derating that R3 routes with. ``route_r3.rst`` also holds the trials T1 to
T10 that led from R2 to R3, and ``signoff_s4.rst`` the whole sign-off run on
R3 from a clean checkout. ``views_v1.rst`` records the hand-off views read
back on R2's layout. Rows R4 to R7
are release 1.1, the gated netlist inside release 1.0's floorplan, and
``route_r7.rst`` holds them and their trials; R6 was not committed. Their
slack is the sign-off command's slack check unless marked as the flow's
own estimate at the route stage. Their overflow counts gcell edges over
the derated capacity at the first global route and after repair, each one
track over. R8 is release 1.2, with spare cells and the revision pairs in
release 1.1's floorplan; ``route_r8.rst`` holds it and the floorplan
attempts that led to it, ``signoff_s6.rst`` its sign-off from a clean
checkout and ``views_v4.rst`` its views. ``eco_scratch_x1.rst`` records a
scratch revision change on R8, made outside the repository and kept out of
it. E1 is release 1.3, the ECO ``clear_gap`` on R8's routed database: no
cell added, moved or resized, the nine nets whose pins changed routed with
every other net held and two revision stubs drawn. ``signoff_s7.rst``
records it, its sign-off and its views; its slack is the sign-off
command's. E0 was the first trial of the same ECO without the strong
buffer, signed off in the working folder and not kept; its AOI drove the
400 um wire to ``rebuffer9631`` with a 1.18 ns transition, which also set
its worst setup path.

T1 budgets the 130 MHz grade from release 1.3's routed paths: the same
layout and parasitics as S7, timed at 7.69 ns by the project's own script,
which reads 0.05 ns less setup slack than sign-off on the same paths. L60
is a trial layout of the 130 MHz flow on release 1.3's RTL, kept out of the
repository; ``route_r11.rst`` lists it with the other attempts that led to
R9. R11 is release 2.0, built at ``clk`` 7.69 ns, and S11 its sign-off at both
grades from a clean checkout of 30d64ff (``signoff_s11.rst``), whose slack
it gives. R9, the same flow with the placement repair free to rebuild logic,
was signed off by S8 (117.5 MHz only: a make ordering fault, mended in
a2f8ea5, stopped the 130 MHz configuration) and S9 (both grades, SIGNOFF
PASS), and was not taken, because CI could not prove its stitched netlist
in 20 minutes. R10, with 0.40 ns of hold asked from ``clk_reg`` into
``clk``, passed sign-off S10 at both grades but narrowed the ``clk_reg``
window to 0.21 ns early; ``signoff_s11.rst`` gives both runs' figures.

R12 is release 2.1: release 2.0's netlist in a floorplan whose history SRAMs
moved (lane 0's SRAM faces south, 140 um channels), routed with no overflow
in any global route, and repaired on extracted parasitics after routing. S12
is its sign-off at both grades from a clean checkout of d9315a0
(``signoff_s12.rst``). U1, F2 and the other attempts that led to it (K1,
T0, F1, F3) are in ``route_r12.rst``, with their overflow at the first
global route and after repair; they ran in the working folder and their
layouts are not kept.

E2 is release 2.2: the metal-only ECO ``apply_drop`` on R12's routed
database, four spare cells of group g101 and revision bit 0 rewired, every
other net held. S13 is ``make signoff`` from a clean checkout of 1416a20,
which rebuilt R12 byte for byte, built E2 and signed both off at both
grades (``signoff_s13.rst``); its slack is the sign-off command's.

R13 is release 2.3: release 2.2's function in the sources, synthesized and
built by release 2.1's flow and floorplan with the revision pairs' other
accesses held free during every detailed route and the crossings' setup
held to the promised window. A1 was the same build in the working folder on
the sources of 191937d, with trial sign-off runs at both grades (both
SIGNOFF PASS, 32 passed each); S14, ``make signoff`` from a clean checkout
of 1754516, rebuilt the same DEF byte for byte, signed R13 off at both
grades and ran the trial revision change on it (``signoff_s14.rst``).

R14 is release 2.4: release 2.3's flow and floorplan with the sources that
mend its soft clear after reset and its SSR reset, and a final DEF that is
read back and extracted. The build in the working folder on the sources of
d056a93 gave the same final DEF byte for byte as S16. S15, ``make signoff``
from a clean checkout of 000655a, failed the lock check on the changed
``resets`` case file and the parasitics check on one net whose wiring the
extractor split when read back from the DEF; it was stopped during the
117.5 MHz DRC and its layout is not kept. S16, ``make signoff`` from a clean
checkout of d056a93, signed R14 off at both grades and ran the trial
revision change on it (``signoff_s16.rst``, which also records S15). S17
signed off the tests that came after it (commit 4990a58: lock, bench,
coverage, mutants, faults and gatesim at both grades, in the working
folder; recorded in ``signoff_s16.rst``).
