Ondes-PLX specification
=======================

Ondes-PLX is the primary-radar plot extractor of the radar signal processor
chip. It takes post-Doppler magnitudes from the Doppler processor, runs a
greatest-of cell-averaging CFAR on every Doppler filter, keeps a detection
state per range cell across dwells, closes target runs into plots with range
and azimuth centroids, tags each plot that overlaps a recent SSR reply, and
sends the plots out. It is one flat block, ``ondes_plx``, in IHP SG13G2 at
117.5 MHz, to the long-life grade.

The ports, the registers and the plot format are given in the Ondes-PLX
interface page. This page specifies the processing exactly enough for the
reference model (``model/``) to be bit-exact, and then the clocks, resets,
memories, floorplan and timing budget.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - video input
     - ``plx_video_in``
     - AXI4-Stream slave, protocol checks, dwell sequencing, configuration
       copy, flush and clear sequencing
   * - CFAR lanes
     - ``plx_cfar_lane`` (``LANES`` copies)
     - greatest-of CA-CFAR, 8 / ``LANES`` filters each, interleaved
   * - Doppler combiner
     - ``plx_doppler_combine``
     - strongest hit of each range cell and its filter
   * - detection state
     - ``plx_detect``
     - M-of-N, runs, stretch merge, dwell azimuth table
   * - plot former
     - ``plx_plot_former``
     - centroid divisions, azimuth interpolation
   * - SSR association
     - ``plx_ssr_assoc``
     - reply store of 16 entries, overlap test, tag
   * - plot output
     - ``plx_plot_out``
     - plot FIFO, AXI4-Stream master
   * - registers
     - ``plx_regs``
     - AXI4-Lite slave on ``clk_reg``
   * - SSR FIFO
     - ``plx_ssr_cdc``
     - asynchronous FIFO from ``ssr_clk``, eight entries

One range cell enters every 8 / ``LANES`` cycles within a dwell. ``LANES`` is
a parameter of ``ondes_plx``, 4 by default, and may be 2.

In the sections below, ``L`` is ``DWELL_CELLS``, ``W`` is ``REF``, ``G`` is
``GUARD`` and ``S`` is ``SHIFT``, all as used after the limits of the
interface page. Integer divisions round toward zero, and ``>>`` of a
negative number rounds toward minus infinity.

CFAR
----

For each filter *f* and each cell *r* of a dwell, ``x[r]`` is the received
magnitude, or 0 for a cell that was not received (early ``s_video_tlast``).

* The lagging window is cells ``r-G-W`` to ``r-G-1``, complete when
  ``r-G-W >= 0``. Its sum is ``Slag``.
* The leading window is cells ``r+G+1`` to ``r+G+W``, complete when
  ``r+G+W <= L-1``. Its sum is ``Slead``.
* ``Sref`` is the larger sum if both windows are complete, else the sum of
  the one complete window.
* The cell is a hit when at least one window is complete, the cell was
  received, and ``x[r] > (K[f] * Sref) >> S``.

The sums are 21 bits and the product 29 bits. With ``W`` reference cells a
side, ``K / 2^S`` times ``W`` is the threshold over the mean, so with the
reset values (``W`` = 16, ``S`` = 8, ``K`` = 64) the threshold is four times
the mean of the larger window.

Each lane holds the guard cells and the cell under test in flip-flops and
keeps the last 256 cells of its filter pair in a two-port 256x32 RAM, one
32-bit word a cell. Each cell writes one word and reads the two words that
leave the windows (cell ``r+G+1`` into the guard, cell ``r-G-W`` out of the
lagging window). The sums move by one add and one subtract a cell, and the
multiply is pipelined over two stages. A lane evaluates cell *r* once cell
``r+G+W`` has arrived, so after the last cell it drains the last
``G+W`` cells with no new input.

Doppler combiner
----------------

For each cell the combiner takes the hit with the largest magnitude over the
eight filters, the lower filter number on a tie. The result is the hit flag,
its magnitude ``m`` and its filter number. A cell with no hit gives a miss.

Detection state
---------------

Each range cell has a 64-bit record. Bank *b* of the four single-port 512x64
RAMs holds the cells with ``range[1:0]`` = *b*, at address ``range[10:2]``.

.. list-table:: Detection record
   :header-rows: 1

   * - bits
     - field
     - content
   * - [7:0]
     - ``hist``
     - hit flags of the last eight dwells, bit 0 the newest
   * - [9:8]
     - ``state``
     - 0 idle, 1 tentative, 2 open, 3 pending
   * - [14:10]
     - ``len``
     - dwells since the run's first hit, 0 to 31
   * - [31:15]
     - ``amp``
     - sum of the run's hit amplitudes, at most 131,040
   * - [52:32]
     - ``wsum``
     - sum of amplitude times age in dwells, at most 2,031,120
   * - [60:53]
     - ``peak``
     - ``a >> 4`` of the run's largest hit
   * - [63:61]
     - ``filter``
     - filter of that hit

A hit's amplitude is ``a = max(1, m >> 4)``, 1 to 4,095. The floor of 1 keeps
the amplitude sum of every run above zero, so the centroid divisions are
always defined, even for a weak hit in a quiet region.

The weighted sum is kept relative to the current dwell. Each dwell in which
a run is live, it is aged first (``len`` grows by one and ``wsum`` by
``amp``), and a new hit is then added with age 0 (``amp`` grows by ``a``).
Every run that closes in one dwell therefore has the same reference, and
stretches are merged with plain adds.

Cell update
~~~~~~~~~~~

In every dwell each cell is read, updated with its hit flag ``h``, and
classified. ``hist'`` is ``{hist[6:0], h}``, and M-of-N passes when at least
``M`` of ``hist'[N-1:0]`` are set. The record's ``hist`` is always replaced
by ``hist'``. A new run is ``len`` = 0, ``amp`` = ``a``, ``wsum`` = 0,
``peak`` = ``a >> 4`` and ``filter`` = the hit's filter. A hit updates the
peak when its ``a >> 4`` is greater than ``peak``.

.. list-table::
   :header-rows: 1

   * - state
     - update
     - class
   * - idle, no hit
     - none
     - idle
   * - idle, hit
     - new run
     - open if M-of-N passes, else tentative
   * - tentative
     - age; add the hit
     - open if M-of-N passes; else, when ``len`` >= ``N`` (its first hit has
       left the window), the run expires: with a hit a new tentative run
       starts from this hit, without one the cell is idle. Otherwise
       tentative
   * - open
     - age; add the hit
     - open if M-of-N passes, else ending
   * - pending
     - age; the hit is not added
     - ending

An expired run keeps its ``hist``, so its earlier hits still count toward
M-of-N, but not toward the sums of the run that follows.

Stretch merge
~~~~~~~~~~~~~

Cells classed open or ending are members. Going up in range, adjacent
members form a stretch of at most eight cells: a stretch ends at a cell that
is not a member, at its eighth cell, or at the last cell of the dwell. A
member that directly follows a full eight-cell stretch starts a new stretch,
which carries the ``SPLIT`` flag.

A stretch closes when none of its cells is classed open, or when any of its
cells has ``len`` = 31 after ageing. The ``CUT`` flag is set in the second
case, even where the first holds too. A closing stretch sends
its merged sums to the plot former, and each of its records is written back
idle with every field but ``hist`` zero. A stretch that stays has its open
cells written back open and its ending cells written back pending, with
their updated fields. Other cells are written back as updated.

A pending cell therefore keeps ageing until its stretch closes, and never
ages past 31 dwells, so ``wsum`` stays within 21 bits and every hit stays
within the 32-entry azimuth table.

The merge is a one-cycle loop through the previous cell's stretch totals,
held in registers. The write-back of a stretch's records is held until its
end is known, at most eight records.

For a stretch of cells ``r0`` to ``r0+E`` (``E`` at most 7), with ``i`` the
offset ``r - r0``:

* ``A = sum(amp)``, at most 1,048,320 (20 bits)
* ``R = sum(i * amp)``, at most 7,338,240 (23 bits)
* ``WS = sum(wsum)``, at most 16,248,960 (24 bits)
* ``D = max(len)``, ``P = max(peak)`` with its ``filter`` (the lowest range
  on a tie)

Flush and clear
~~~~~~~~~~~~~~~

A flush pass follows a configuration copy that changes ``L``. It visits every
cell of the old length in order, two cycles a cell, with no ageing and no
hits. Open and pending cells are members whatever M-of-N gives, stretches
form as above, and every stretch closes with the ``FLUSH`` flag. Every record
is written as all zero, ``hist`` and tentative runs included. The dwell
azimuth table is not shifted, so the flushed plots refer to the last dwell.

After ``rst_n`` and after a soft clear, every record of the four banks is
written as zero in 512 cycles. A soft clear ends a flush pass in progress.

Waits of the video input
~~~~~~~~~~~~~~~~~~~~~~~~

The video input closes ``s_video_tready`` after a dwell, for a flush and for
a clear, and opens it again once every unit's busy flag has been low for
four cycles. The bounds of the interface page follow from the pipeline
depths below, with ``F`` = 8 / ``LANES`` the cycles a cell and cycle 0 the
one that takes the dwell's last beat.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - last cell sent to the lanes, after ``U`` missing cells at one every
       ``F`` cycles
     - 1 + ``F`` x ``U``
   * - drain steps of the lanes, one every ``F`` cycles
     - ``F`` x (``W`` + ``G``)
   * - lane pipeline of the last step (step, RAM, hold, ``F`` sum phases,
       pick, scale, two multiply stages, compare)
     - 7 + ``F``
   * - Doppler combiner
     - 2
   * - detection read (four stages) and merge
     - 5
   * - emission of the last stretch, two cycles later when the stretch
       before it ended at the cell before (``LANES`` = 4 only)
     - 2, at most 4
   * - plot former and SSR association while busy
     - 12
   * - four quiet cycles, then ``s_video_tready`` is registered
     - 4

The sum, the first cycle with ``s_video_tready`` high again, is
``F`` x (``W`` + ``G`` + 1 + ``U``) + 35 at ``LANES`` = 4 and + 33 at
``LANES`` = 2, so the port is low for at most
``F`` x (``W`` + ``G`` + 1 + ``U``) + 34 cycles after cycle 0. A flush
starts in the cycle after the copy and visits the old length ``L`` two cycles
a cell, so its last cell is injected 2 x ``L`` cycles after the copy. Read,
merge, emission, plot former, association and the quiet cycles add 25.
A soft clear reaches the core in the cycle that begins at the write's edge
(the ``clk_reg`` edge at which ``s_axil_bvalid`` rises), starts its
512-cycle pass two cycles later and ends after four quiet cycles, 518
cycles after the write's edge.

Dwell azimuth table
~~~~~~~~~~~~~~~~~~~

A table of 32 azimuths in flip-flops, ``AZT[0]`` to ``AZT[31]``, holds the
azimuth of the current dwell in ``AZT[0]`` and that of *k* dwells earlier
in ``AZT[k]``. It shifts at the start of each dwell. It is zero after reset
and soft clear.

Plot forming
------------

For each closing stretch the plot former computes:

* ``RANGE_CENTROID = (r0 << 4) + (R << 4) / A``
* ``Q = (WS << 8) / A``, the mean age in dwells with eight fraction bits,
  ``q = Q >> 8`` and ``f = Q & 255``
* ``AZIMUTH_CENTROID = AZT[31]`` when ``q >= 31``; otherwise, with
  ``d = AZT[q] - AZT[q+1]`` taken as a signed 16-bit number,
  ``AZIMUTH_CENTROID = (AZT[q] - ((d * f) >> 8)) mod 65536``

and the fields ``RANGE_FIRST = r0``, ``RANGE_EXTENT = E``,
``RUN_DWELLS = D``, ``AMP_SUM = A``, ``PEAK = P``, ``PEAK_FILTER``, and the
flags. Because an azimuth difference is taken modulo 65,536 and read as
signed, a run that crosses north gives the right centroid.

The former accepts one stretch every four cycles, the rate of alternating hit
and miss cells, and never drops one. The dwell boundary waits for it, so a
stretch is always converted with the table of its own dwell.

SSR association
---------------

Replies cross from ``ssr_clk`` in an eight-entry asynchronous FIFO and enter
a store of 16 entries, the oldest overwritten. Each plot is compared with
every valid entry:

* range: ``r0 - RANGE_WIN <= rr <= r0 + E + RANGE_WIN``, in signed arithmetic
  with no wrap,
* azimuth: with ``lo = (AZT[D] - AZ_WIN) mod 65536`` and
  ``span = ((AZT[0] - AZT[D]) mod 65536) + 2 * AZ_WIN``, the reply matches
  when ``span >= 65536`` or ``(ra - lo) mod 65536 <= span``.

The plot is tagged with the most recently stored matching reply. Because the
dwell boundary waits for the former and the associator, ``AZT`` is that of
the plot's own dwell.

Plot FIFO
---------

The single-port 256x64 RAM holds 128 plots, two words each. Writes have
priority over reads. A two-beat output buffer keeps ``m_plot_tvalid`` high on
consecutive cycles while no write is pending, and a write can hold the
second beat of a plot back for two cycles after the first is taken. A soft
clear keeps a plot from the cycle its first beat is offered until the sink
has taken its second beat, so that the plot leaves whole even when the clear
lands in that gap. ``second_beat[0]`` keeps the second beat in the RAM, and
``output_clear_busy`` holds the clear open until that beat is taken. A plot
that finds 128 plots in the FIFO, the one in the output buffer included, is
dropped and counted in ``PLOTS_DROPPED``, and the video input is never held
for it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
   * - ``clk``
     - 117.5 MHz (8.51 ns)
     - core
   * - ``clk_reg``
     - 58.75 MHz (17.02 ns)
     - ``clk`` divided by two outside the block, rising edges aligned,
       timed as synchronous to ``clk``
   * - ``ssr_clk``
     - 20 MHz (50 ns)
     - asynchronous to both

Requests from ``clk_reg`` to ``clk`` (apply, soft clear, counter clears)
travel as toggles, which are stable for a whole ``clk_reg`` cycle, and the
acknowledges return as toggles too. The SSR FIFO crosses from ``ssr_clk`` with
Gray-coded pointers and two-stage synchronizers. Its crossing paths are
bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period with
``set_false_path -hold``.

Resets and modes
----------------

The resets are given in the interface page. The two functional modes of
timing are ``func``, with ``scan_en`` and ``test_mode`` at 0 and every clock
at its frequency, and ``shift``, with both at 1 and every clock at 20 MHz.
Scan is full, in eight chains stitched by placement.

Every register group that holds its value in some cycle sits behind a
clock gate, ``sg13g2_slgcp_1`` through ``plx_clock_gate``, in both ``clk``
and ``clk_reg``, with its enable written once, in the gate. The gates of
release 1.0 take ``scan_en`` or ``test_mode`` as their test enable. The
gates added in release 1.1 take ``scan_en`` alone, so that shift clocks
every flip-flop while every other mode, a reset under ``test_mode``
included, runs exactly as the RTL frozen at e93e0cc. Registers that load
every cycle, the synchronizers, groups under 8 bits and the SRAM read
capture registers stay on the free-running clock. ``make clock-gating``
lists each ungated group with its reason (``flow/ungated_groups.tsv``) and
counts the gated share by unit in the routed netlist.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - wrapper
   * - detection state
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - ``plx_sram_sp512x64``
   * - CFAR history, a filter pair each
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4
     - ``plx_sram_2p256x32``
   * - plot FIFO
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - ``plx_sram_sp256x64``

Each wrapper ties the BIST inputs off and ``A_DLY`` and ``B_DLY`` to 1, and
registers the read data in flip-flops placed at the macro's pin edge. At
``LANES`` = 2 each lane owns two history RAMs, so the block keeps nine
macros.

Size
----

Synthesis at the slow corner, with registers kept by name, gives 37,014
standard cells and the nine SRAMs at ``LANES`` = 4 (run R2). At ``LANES`` = 2
it gives 33,736 cells (commit e429824), nearer the 31,000 cells first
estimated, but two lanes take four cycles a range cell, and the throughput
of one range cell every two cycles holds only with four lanes. The block is
therefore built with four lanes, and most of the growth over the first
estimate lies in them. Each lane takes about 4,630 cells, most of them the
guard and sample registers of its two filters.

The split by unit below comes from a synthesis with the same settings that
keeps every module and still optimizes across their borders
(``make unit-sizes``, run on the R2 sources). The build then groups its
cells into the units.

.. list-table:: Synthesized cells by unit, R2
   :header-rows: 1

   * - unit
     - module
     - cells
     - registers
     - SRAMs
   * - CFAR lanes (4)
     - ``plx_cfar_lane``
     - 18,514
     - 3,066
     - 4
   * - detection state
     - ``plx_detect``
     - 5,677
     - 2,174
     - 4
   * - SSR association
     - ``plx_ssr_assoc``
     - 4,841
     - 1,042
     - 0
   * - plot former
     - ``plx_plot_former``
     - 2,541
     - 364
     - 0
   * - registers
     - ``plx_regs``
     - 1,869
     - 378
     - 0
   * - video input
     - ``plx_video_in``
     - 1,281
     - 312
     - 0
   * - plot output
     - ``plx_plot_out``
     - 1,093
     - 296
     - 1
   * - Doppler combiner
     - ``plx_doppler_combine``
     - 659
     - 81
     - 0
   * - SSR FIFO
     - ``plx_ssr_cdc``
     - 501
     - 452
     - 0
   * - reset synchronizers (4)
     - ``plx_reset_sync``
     - 8
     - 8
     - 0
   * - top level
     - ``ondes_plx``
     - 354
     - 0
     - 0
   * - sum of the units
     -
     - 37,338
     - 8,173
     - 9
   * - flat netlist
     -
     - 37,014
     - 8,173
     - 9

The units add up to 324 cells more than the flat netlist. These are 323
``sg13g2_buf_1`` and one ``sg13g2_inv_1``, which the build adds when it
keeps the unit borders. Every other cell type has the same count in both.

Layout adds the scan lockup latch, the clock trees, the tie cells and the
repair buffers, and its repairs take out or rebuild 2,016 of the
synthesized cells (1,638 buffers, 376 gates and inverters and 2 ties). The
routed layout of R3 holds 50,040 cells in 897,618 um2, counted as the
sign-off command counts them, without fill, decap cells and SRAMs. You can
repeat the split on the current layout with ``make cell-split``.

.. list-table:: Placed cells by kind, R3
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - synthesized logic, 8,173 registers among them
     - 34,946
     - 766,188
   * - clock gates, from synthesis
     - 52
     - 1,604
   * - clock tree buffers and inverters
     - 1,650
     - 22,128
   * - set-up repair buffers
     - 6,686
     - 46,554
   * - design repair buffers (slew, capacitance, fanout)
     - 784
     - 6,256
   * - port buffers, scan and test ports included
     - 321
     - 2,651
   * - hold buffers
     - 2,922
     - 32,855
   * - tie cells, one for each tied pin
     - 2,632
     - 19,102
   * - antenna diodes
     - 46
     - 250
   * - scan lockup latch
     - 1
     - 29
   * - placed cells
     - 50,040
     - 897,618

In all, layout adds 15,042 cells and takes out 2,016, so the block grows by
13,026 cells after synthesis. Set-up repair and hold buffers make up 9,608
of the added cells and tie cells 2,632, so the placed size follows mostly
from timing repair rather than from the RTL. Run R2, on the first
floorplan, held 49,365 cells.

Release 1.1 writes a clock gate in front of every register group that
holds its value, and the enable multiplexers in front of those registers
go. Synthesis then gives 32,290 cells, 4,724 fewer, with the same 8,173
registers, 6,339 of them behind 112 gates (sign-off S5). The routed
layout of R7 holds 43,983 cells in 854,884 um2:

.. list-table:: Placed cells by kind, R7
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - synthesized logic, 8,173 registers among them
     - 30,671
     - 730,704
   * - clock gates
     - 112
     - 3,455
   * - clock tree buffers and inverters
     - 1,844
     - 24,442
   * - set-up repair buffers
     - 5,550
     - 40,102
   * - design repair buffers (slew, capacitance, fanout)
     - 806
     - 6,575
   * - port buffers, scan and test ports included
     - 311
     - 2,504
   * - hold buffers
     - 2,008
     - 27,691
   * - tie cells, one for each tied pin
     - 2,642
     - 19,175
   * - antenna diodes
     - 38
     - 207
   * - scan lockup latch
     - 1
     - 29
   * - placed cells
     - 43,983
     - 854,884

Release 1.2 adds 104 spare groups (1,560 cells and 520 tie cells,
33,399 um2) and the 16 revision tie cells. Its layout, run R8, holds 46,057
cells in 886,995 um2, below release 1.0's 897,618 um2 (sign-off S6).

Floorplan
---------

The outline is an L with a 1.6:1 bounding box and the northeast notch left
out. Release 1.0 sized it from the synthesized netlist, before the scan
swap: the standard cells, with each flip-flop counted at the area of its
scan twin, and the nine SRAMs filled 52% of the L core. The chip holds
that abstract, so from release 1.1 on the outline, the SRAM positions and
the pins are fixed inputs of the floorplan, which stops if an SRAM lands
elsewhere. The gated netlist of release 1.1 has 744,592 um2 of standard
cells by the same count, so it starts at 50.8% (floorplan log of R7).
Release 1.2 keeps these positions. The chip holds the abstract, not the
SRAM positions inside it, so the SRAMs and channels could move, and
sign-off's frozen table now holds the outline and pins. Twelve attempts
to move the history column or to change its channels (run R8's record)
routed no better than release 1.1's floorplan, which routes with no
overflow once the spares and revision pairs are in. Release 2.0 kept the
positions too, and overflowed three gcell edges at the history channels'
mouths. Release 2.1 moves the history column's SRAMs for a reason that its
runs give (``runs/route_r12.rst``): lane 0's SRAM now faces south, toward
the rows where the placer puts lanes 0 and 1, and the history channels are
140 um wide, taken from the gap between lanes 1 and 2, which ran at a third
of its capacity while the channels ran near full along their length (run
U1). The
bank block, the plot FIFO, the outline and the pins stand where release 1.0
put them.

The floorplan log of R3 gives these figures, which R2 gave too:

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - standard cells, flip-flops at their scan twins' area
     - 784,118 um2
   * - SRAMs
     - 1,078,657 um2
   * - bounding box
     - 2,602.56 x 1,629.18 um
   * - notch
     - 911.04 x 653.94 um (35.0% of the width, 40.1% of the height)
   * - long arm (south)
     - 2,602.56 x 975.24 um
   * - L core
     - 3,587,878 um2
   * - utilization at the floorplan
     - 51.9%

The core comes out 0.2% above the 3,582,260 um2 that 52% asks for, because
the outline is snapped to the site and row grid. This outline was frozen with
the RTL, and the floorplan script stops if a netlist asks for another one.

The die is a polygon of six vertices, and no row, strap, pin or cell lies in
the notch. No SRAM is turned by 90 degrees, because its Metal4 supply pins
must be crossed by the horizontal Metal5 straps. The SRAMs block Metal1 to
Metal4, so wires running north and south can pass only beside them. The
macros are therefore placed so that each channel opens onto wide gaps:

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - channel and gaps
   * - four state banks
     - 2 x 2 block against the south and east edges of the long arm, lower
       row MX and upper row R0
     - 160 um middle channel with the read capture flops, write-back
       registers and bank multiplexers, 240 um between the two bank columns
   * - plot FIFO
     - on the east bank column below the notch, pins facing north
     - output logic between the FIFO and the notch
   * - four history RAMs
     - one column in the west arm, just above the bank rows: lane 0 R0,
       facing south, lane 1 R0 above it, then lanes 2 (MX) and 3 (R0) facing
       each other
     - 140 um channels under lane 1 and between lanes 2 and 3 with the lane
       interface registers, 44 um between lanes 1 and 2, 200 um of rows west
       of the column

The plan's first floorplan put the history column at the west end of the
long arm, beside the bank block. The two then shared the arm's width, which
left 80 um between the bank columns and no rows west of the history column.
With the router's capacity derated as below, run R2's placement overflowed
961 gcell edges there: vertical wiring from the bank channel to the logic
north of the banks crowded between the bank columns, the channel itself
crowded where the east banks' read data crossed to the multiplexer, and the
history channels' wiring crowded the strip along the west edge. Run R3 moved
the history column into the west arm and widened the channels, and routes
with no overflow (runs/route_r3.rst).

Each SRAM keeps a 40 um halo on its closed edges and 10 um on its pin edge,
so that the channel in front of its pins keeps rows for the interface
registers. A history SRAM keeps 20 um on its back edge, the long edge
opposite its pins. Placement keeps cells out of the first 80 um of each history
channel's west end and 40 um of its east end, and moves a clock gate that it
left in a channel to the centre of its registers when they lie outside it,
so that the gated tree does not cross the channel's ends on the ruled
layers (record of R11). The read capture flops are fixed in the three rows next to each
pin edge before placement, at most 50 um from their pins, because the read
data leaves the SRAM late in the cycle.

Pins are placed on the sides that the integration notes give. The grid has
Metal1 rails and 2.2 um TopMetal1 straps every 60.48 um, which carry the
block's VDD and VSS pins. Over the SRAMs, 2 um Metal5 straps every 30 um
cross the SRAM supply pins and leave most of Metal5 for the clock trunks.
Signals are routed on Metal2 to Metal5.

Routing
-------

Placement and global routing derate the routing capacity by 0.65 on Metal2,
0.5 on Metal3 and 0.15 on Metal4 and Metal5, the shares that suit a block of
this size in this kit. This keeps tracks free for the detailed router and
for later ECOs. Placement is routability-driven with the same capacities.
Every global route of the flow sets these capacities itself, counts the
gcells over them from the gcell grid, checks the count against the router's
congestion report, and writes it to its stage's metrics: the route stage's
first route and its route after repair, each round of the repair stage and
each round of the trunk ECO. ``make route-overflow`` fails on any overflow,
on any violation that the detailed router leaves, and on a missing figure.

After detailed routing, a repair stage times the routed database on
extracted parasitics. Each round extracts it as the views do, in a session
that writes nothing, repairs slew and load, then setup, then hold with
0.05 ns of setup kept, by sizing and buffering only, and legalizes, routes
incrementally and in detail, repairs antennas and fills again. It runs at
most three rounds, and a round that gains nothing on its input is undone.

Clock trunks, every clock net from a root to the leaf buffers' inputs, are
routed on Metal4 and Metal5 under the ``clock_trunk`` rule (0.4 um wide and
0.42 um apart, twice the defaults). The trunk nets are held to those layers
in both global and detailed routing. Wiring below Metal4 counts as pin
access when every point of it lies within 3 um of one pin of the net. A
default-width stub that lies wholly inside the same net's rule-width wire on
its layer is drawn at rule width, so it does not count as a default-width
piece. After routing, an ECO stage reads the trunk report, and reroutes each
trunk net that still leaves the rule with its failing pieces held as
obstructions, for up to five rounds, each a micron wider than the last and,
from the second round, on Metal5 over a Metal4 piece too. A 1.5 um band of
Metal4 along each SRAM's long edges is held in every detailed route, because
a trunk that drops to Metal4 right beside an SRAM's Metal4 obstruction must
narrow there. From release 2.3 a Metal2 obstruction at each revision pair is
held in the same way (see All-layer revision with release 2.2's function,
below). After the trunk ECO, the flow extracts the final database and stops
if either crossing between ``clk`` and ``clk_reg`` keeps less hold than the
floor of the promised window at the fast corner, or, from release 2.3, less
setup at the slow corner, timed with the views' constraints.

The router marks each pin on the notch's two inner edges where its shape
touches the outline, because it takes the notch for an obstruction. These 66
markers (run R3) involve no wire, and the flow counts them apart from the
wiring's violations. The sign-off DRC judges the pins on the layout itself,
and found them clean in S4.

Timing budget
-------------

The block has two grades on one layout: 117.5 MHz (``clk`` at 8.51 ns), the
specification's clock, and 130 MHz (``clk`` at 7.69 ns, ``clk_reg`` at
15.38 ns). Synthesis and every layout stage time ``clk`` at 7.69 ns, so the
layout meets the faster grade and the slower one follows. At the slow corner
the long-life derate of 1.06 on top of the 5% sign-off OCV makes every late
delay 1.113 times its Liberty value, early delays are 0.95 times it, and the
setup uncertainty is 0.26 ns. The port budgets stay as the specification
gives them, because the chip keeps its external delays at the faster clock,
so the block's share of each period shrinks by 0.82 ns.

.. list-table::
   :header-rows: 1

   * - path
     - budget at 7.69 ns
   * - 512x64 SRAM read, 6.455 ns x 1.113 = 7.19 ns
     - 7.19 + 0.31 ns scan-flop setup + 0.26 ns uncertainty = 7.76 ns before
       the clock term, so the SRAM's clock must arrive ahead of its read
       registers' (below)
   * - 256x32 two-port SRAM read, about 5.35 ns x 1.113 = 5.95 ns
     - 1.2 ns for the wire to the gated read registers and the clock term
   * - video input, 3.4 ns outside
     - input registers near the west edge; the ports into clock-gate enables
       shortened in the RTL (RTL freeze)
   * - plot output, 4.3 ns outside
     - outputs straight from flip-flops; ``m_plot_tready`` into the plot
       count and the output clock gate shortened in the RTL
   * - range merge loop
     - one cycle, operands in local registers
   * - threshold multiply
     - two pipeline stages
   * - hold into the SRAMs at the fast corner
     - delay cells in the pin channels; the SRAM clock advance only adds hold
       slack there

SRAM reads
~~~~~~~~~~

The read data leaves each SRAM late in the cycle, so its reads are budgeted
from the routed paths of release 1.3 (layout E1) timed at 7.69 ns with
sign-off's parasitics, run T1 (``scripts/grade_paths.tcl``, with the clock
terms read from its path report by ``scripts/sram_terms.py``), not from the
Liberty alone. T1 reads 0.05 ns less slack than sign-off on the same paths
(+0.532 ns against +0.580 ns for state bank 0 at 8.51 ns).

The clock term of a read is the early arrival of its read register's clock
less the late arrival of the SRAM's clock, plus the common path's credit.
Counted in derated arrivals, it holds the OCV of the two unshared branches.
On E1 every SRAM hung on a leaf of its own near its pin, and that leaf met
the read registers' leaves only near the root (state bank 0 at
``clkbuf_1_0_0_clk``, 0.33 ns from the port), so the term was negative. A
read's slack moves one for one with its term, so the term needed is the E1
term less the T1 slack plus 0.15 ns of margin, 0.05 ns of which covers T1's
pessimism. The last two columns give what the term takes from: the setup
slack of the paths into the SRAM's inputs, which falls by the term, and
the hold slack of its read registers at the fast corner, which falls by the
term at the fast corner's delays. The hold of the SRAM input paths only
gains.

.. list-table::
   :header-rows: 1

   * - SRAM port
     - read slack (T1)
     - term on E1
     - term needed
     - term planned
     - input setup (T1)
     - read hold, fast (T1)
   * - state bank 0
     - -0.288
     - -0.216
     - +0.22
     - 0.25
     - +5.316
     - +2.084
   * - state bank 1
     - -0.133
     - -0.060
     - +0.22
     - 0.25
     - +5.495
     - +2.159
   * - state bank 2
     - -0.215
     - -0.142
     - +0.22
     - 0.25
     - +5.498
     - +2.059
   * - state bank 3
     - -0.111
     - -0.045
     - +0.22
     - 0.25
     - +5.410
     - +2.172
   * - history 0, port A
     - -0.084
     - -0.498
     - -0.26
     - 0.10
     - +4.942
     - +1.958
   * - history 0, port B
     - -0.114
     - -0.439
     - -0.18
     - 0.10
     - +5.402
     - +1.864
   * - history 1, port A
     - +0.026
     - -0.310
     - -0.19
     - 0.10
     - +4.686
     - +1.692
   * - history 1, port B
     - +0.348
     - -0.026
     - -0.22
     - 0.10
     - +5.178
     - +1.659
   * - history 2, port A
     - -0.015
     - -0.319
     - -0.15
     - 0.10
     - +3.091
     - +1.869
   * - history 2, port B
     - -0.084
     - -0.259
     - -0.02
     - 0.10
     - +4.690
     - +1.839
   * - history 3, port A
     - +1.016
     - -0.155
     - -1.02
     - 0.10
     - +4.515
     - +1.719
   * - history 3, port B
     - +0.920
     - -0.178
     - -0.95
     - 0.10
     - +4.926
     - +1.743
   * - plot FIFO
     - +1.172
     - -0.157
     - -1.18
     - leaf
     - +2.404
     - +1.738

Every state bank needs 0.22 ns, planned as 0.25 ns. The history reads go
into read registers behind ``a_read_gate`` and ``b_read_gate``, so they
belong to this class and not to the lane logic. They need -0.03 ns at most
(lane 2, port B), since their shortfall on E1 came from a negative term,
and they are planned at 0.10 ns because the gated registers move with each
placement. The plot FIFO passes by more than 1 ns and keeps its leaf. All
figures are in ns.

Before the tree, placement and the placed timing report model the plan with
a negative clock latency of the planned term on each advanced SRAM clock pin
(``planned_sram_arrivals`` in ``flow/common.tcl``, the terms in
``flow/sram_clocks.tsv``). Sign-off's constraints keep propagated clocks and
set no latency.

Clock tree
~~~~~~~~~~

Each advanced SRAM clock pin is driven by an ``sg13g2_buf_8`` of its own,
whose input hangs on a net of the ``clk`` tree that the clock reaches
before the SRAM's read registers. The stage finds the registers from the
SRAM's read data pins and counts a feed's term against each of them, with
the credit of the path that the feed and the register share, and the SRAM
takes the least. A feed must be free of clock gates, behind an even count
of inverters, and have room for one more load under the fanout limit of 8.
The stage tries the feeds whose estimated term reaches the plan, those
within 0.3 ns of it first and the nearest to the pin first within each
group, and keeps the first whose built term reaches the plan. The buffer
stands beside the feed's driver, so that the ruled trunk stays short and
the long run to the SRAM, into a history channel too, is a leaf wire of
default width.

The registers of a state bank spread along its 784 um pin edge over leaves
that share only the root, so a feed from their common path would run ruled
trunks from the root across the block (20 overflowing gcell edges, attempt
N60 in the record of R11). Advancing the SRAM instead of delaying the read
registers adds no tree stage, so it costs no clock power beyond the twelve
buffers and takes no hold from the scan links into the read registers.

The buffers are added before the trunk rule is assigned, and every clock
net that drives a buffer or a clock gate gets the rule, a net with register
or SRAM loads too. A leaf is a net with only register, latch or SRAM clock
loads. The stage reports the planned and built term of each SRAM in its
log.

Placed timing at the slow corner, with scan flops, OCV, the derate,
uncertainty and the planned SRAM clock terms, must come within 5% of the
period (-0.38 ns at 7.69 ns) before routing.

RTL freeze
----------

The RTL is frozen at commit e93e0cc, after the first full pass from
synthesis to a routed GDS and a whole sign-off run in both modes. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
and its commit names that reason.

Release 1.1 changes the RTL once, for power. The release 1.0 sign-off run
read 60.04 mW at the workload, and its synthesized netlist clocked 4,861
of the 8,173 flip-flops every cycle (52 gates drove the other 3,312). The
gates are written into the RTL, not inferred in synthesis: tried on the
frozen RTL, synthesis gated no register whose enable follows a
``clk_reg``-to-``clk`` toggle synchronizer (none of ``video_in``'s 312
flip-flops) and none whose clear passes the test-mode reset bypass under
the functional constraints. ``make eq-frozen`` proves the synthesized
netlist equal to the RTL frozen at e93e0cc, from both resets, with scan
enable at 0 and each gate standing for its enable. It fails, naming the
gate, when the soft-clear term is taken out of the plot FIFO's write
pointer gate.

Release 1.2 changes the RTL a second time, because the review of release
1.1 found no metal-programmable revision. The version field of ``ID``
(bits [7:0]) now comes from ``plx_revision``, and ``ID`` still reads
0x504C5801. ``make eq-frozen`` proves the synthesized netlist equal to the
RTL frozen at e93e0cc, as for release 1.1.

Release 2.0 changes the RTL twice. First, release 1.3's metal-only fix
(ECO clear_gap, review row F1) is merged into the sources at commit
9fe198f, with its tests, and ``REVISION`` reads 0x02. That commit is the
new reference of ``make eq-frozen``. Second, for the 130 MHz grade, the
paths from a late input through several gates are shortened at commit
b1fda3b, because release 1.3's layout timed at 7.69 ns (run T1) missed on
them: ``m_plot_tready`` into the plot output's clock gate (-0.286 ns) and
plot count (-0.194 ns), ``s_video_tlast`` into ``video_in`` (-0.028 ns) and
the plot former's azimuth difference (-0.130 ns). Every move that
``m_plot_tready`` decides is formed for both of its values, and the port
picks one in the last gate. ``video_in`` forms its next mode, skip and
ready for a cycle with no beat, a beat and a last beat. The azimuth
difference uses a parallel-prefix subtract. No register changes, and
``make eq-frozen`` proves the netlist equal to the RTL of 9fe198f, so the
ports behave as in release 1.3 cycle for cycle.

Release 2.3 takes release 2.2's metal-only fix (ECO apply_drop, review row
K6) into the sources at commit 4b88484, with its tests, and ``REVISION``
reads 0x04. That commit is the new reference of ``make eq-frozen``.

Release 2.4 mends two defects of release 2.3 at commit a6fd55f (review rows
M1 to M3, and the section on release 2.4 below), and ``REVISION`` reads
0x05. That commit is the reference of ``make eq-frozen`` from then on.

ECO readiness
-------------

Release 1.2 is the base for later metal-only fixes. It keeps the function
and the abstract of release 1.1 and adds spare cells and a revision field
that a change of Metal1 and Metal2 can set. Release 1.3 is the first
metal-only change on it (ECO clear_gap, below). The all-layer releases 2.0,
2.1 and 2.3 keep the spares and the revision pairs, and release 2.2 is a
metal-only change on release 2.1. The procedure below serves fixes on
release 2.3 in the same way.

Spare cells
~~~~~~~~~~~

A fix in this design is most often a changed condition, a missing term in
an enable or a register that holds one more cycle. The spare groups
therefore carry the gates that build such logic, a register and a clock
gate for a changed enable, and buffers for a longer wire:

.. list-table:: A spare group
   :header-rows: 1

   * - cells
     - why
   * - ``sg13g2_inv_2``, ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``
     - conditions and enables of either polarity
   * - ``sg13g2_xor2_1``, ``xnor2_1``
     - parity, compare and counter bits
   * - ``sg13g2_a21oi_1``, ``o21ai_1``
     - a term added to an existing condition in one cell
   * - ``sg13g2_mux2_1``
     - a changed selection or a hold path
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - a hold delay, or a new load across the block
   * - two ``sg13g2_sdfrbpq_1``
     - a pipeline or sticky bit, with the asynchronous reset that the
       design's own registers use
   * - ``sg13g2_slgcp_1``
     - an enable for a register group, as ``plx_clock_gate`` builds it

``flow/spare_kinds.tsv`` lists the kinds, and the flow builds every group
from it. Each input is tied low through an ``sg13g2_tielo`` of its group,
at most eight inputs a tie, and every output is left open, so a spare
flip-flop rests in reset with its clock low. Cells and nets are named
``spare_gNNN_KIND`` and ``spare_gNNN_tieK``, and the tie nets ``spare_gNNN_tieK_low``.

The groups stand on a 230 um grid over the L's rows. A grid point that
falls on an SRAM or within 40 um of one moves to the nearest free spot,
because the rows along the SRAMs belong to their interface registers, and
a point within a third of the grid pitch of another group is dropped. Rows
that are then more than 180 um from every group get a group of their own:
these are the strips between the history column and the core edge, and
the channels between the SRAMs. No group lies in the notch or in an SRAM
halo. On R8 this gives 104 groups, 61 of them on the grid, with 2,080
cells and ties in 33,399 um2; the farthest standard cell lies 199.2 um
from a complete group, and 90% lie within 123.3 um (sign-off S6).

The spare stage runs after scan stitching and before the clock tree, and
fixes every spare in place. The stitch script stops on a scan flip-flop
that no clock reaches, so the spares come after it, and they stay off the
chains, since their tied clock pins could not shift them. Every spare but
the flip-flops is set dont_touch as it is made. The flip-flops get it once
the tree stands, because the tree builder stops on a dont_touch flip-flop.
From then on no repair, sizing, buffering, removal or fill touches a spare.
Sign-off takes them with no entry of their own.

``make spare-cells`` reads the routed DEF and netlist and reports the
count, area and leakage of the spares, and for every standard cell outside
the SRAM halos the distance to the nearest complete group. Its target is
200 um for every cell. It fails on a group that lacks a kind, a floating or
wrongly tied spare input, a spare on a clock net, a spare that was resized
or moved since the spare stage wrote ``spare_cells.tsv``, and on a
revision pair that is split or has both or no outputs in use. An ECO names
the spares it used (``--used``, with master and reason) and its revision:
each listed spare must drive a load from a logic input, a group with one is
no longer complete, and the distance to the complete groups left is reported
and not held to the target.

Revision
~~~~~~~~

Each bit of the version field comes from a pair of an ``sg13g2_tiehi`` and
an ``sg13g2_tielo`` side by side, with one output connected. A later
revision changes only that connection, on Metal1 and Metal2 at the pair.
``plx_revision`` holds the pairs with the ``dont_touch`` attribute, so that
synthesis keeps the unused cell. The placement stage fixes the eight pairs
in one row, four rows below the core's north edge and centred on the
``s_axil_rdata`` pins, and sets them dont_touch before tie repair, which
would otherwise give each load a tie cell of its own and leave the unused
cell anywhere. The spare cell report confirms in the routed DEF that each
pair abuts with one output open, and reads the value (0x04 in release 2.3).
From release 2.3 every detailed route keeps each pair's other access free
on Metal2, so that the stub of a later revision has room (see All-layer
revision with release 2.2's function, below).

Abstract
~~~~~~~~

The chip holds the block's abstract (outline, pins, obstructions and
supply pins), not the positions of the SRAMs inside it. Sign-off's
``[frozen]`` table holds the ports, pins, pin order and outline to release
1.1's floorplan, which ``make release-1.1-floorplan`` rebuilds from commit
84f4c0a in a worktree under ``build/``.

ECO procedure
~~~~~~~~~~~~~

A fix on this base follows the steps below, and ``flow/eco.mk`` runs them.
The base's RTL and scripts stay as they are, so that ``make all`` rebuilds
the database the fix starts from (``build/pnr/final.odb``, with the spares
listed in ``build/pnr/spare_cells.tsv``).

#. Write the change as patches in ``eco/NAME/`` against ``rtl/``, and
   against ``tb/``, ``model/``, ``tests/cases/`` and ``design.json`` where
   the tests change with it. A new revision changes the locked bench's
   ``ID`` check, so its patch carries that change. ``make eco-copy`` copies
   the sources to ``build/eco/NAME/src/``, applies the patches and writes
   ``build/eco/NAME/design.json``, whose paths point into the copy and
   whose bench runs read their cases there. ``make eco-synth`` synthesizes
   the copy, as the reference of the ECO's equivalence check.
#. Write the netlist change by hand in ``eco/NAME/change.tcl``, at the
   loads that the RTL change moves: a gate to a spare of its kind in the
   nearest complete group. Copying the changed registers' cones from the
   new synthesis would pull in about twenty registers' cones and cell kinds
   that the groups do not hold. List each spare used, with its master and
   reason, in ``eco/NAME/spares.tsv``. Prefer a fix without a flip-flop. A
   spare flip-flop needs the clock and clock gate that the new netlist
   gives its register, a leaf with room under the fanout of eight, the
   same synchronized reset, and a place on a chain of its own clock.
#. ``make eco-layout`` runs three steps on the routed database.
   ``flow/eco.tcl`` applies the change (``eco_connect``, ``eco_disconnect``,
   ``eco_revision``), lifting dont_touch from the cells and nets it touches,
   checks the used spares against the list, and drops the wires of every
   net whose pins changed. ``flow/eco_route.tcl`` holds every other net as
   special wiring, holds the revision pairs' other accesses free as the
   flow's routes do, routes the changed nets, counts the global route's
   overflow over the whole grid into the ECO's route metrics, and stops on
   a violation that touches them. A change with no net of its own to
   route, such as a revision alone, skips both routes.
   ``scripts/eco_splice.py`` writes their wiring into the changed design. For each revision bit it removes every
   Metal1 shape and Via1 inside the old tie pin's box, and routes a Metal2
   stub with a Via1 onto the other tie of the pair, at the access that the
   router gave that pin in the other pairs, trying runs up to 4 um above
   and below the pins against other nets' Metal2 wires, patches and vias.
   Where no such stub keeps its spacing, it carries the bit's own Metal3 on
   to the new pin's column and drops a Via2 there, and the layers report
   then fails. No cell is added, moved or resized, and fill stays in place.
#. ``make eco-gds``, ``eco-views``, ``eco-layers`` and ``eco-spare-cells``
   stream the layout, write its hand-off views, report the layers changed
   net by net against the base, and check the spares with the list and the
   new revision. The spare report names each load of a used spare with its
   distance. ``make eco-paths-views`` times the paths through the used
   spares and their loads on the views' extraction, at both corners and
   both clocks, and fails on a negative slack there, so that a hold miss
   on the new nets is found before sign-off. ``make eco-tests-release``
   runs the new tests on the base's RTL, where they must fail.
#. Sign the fix off with ``signoff/ondes_plx_eco_NAME.toml``: the same
   limits, the copy's design, the new synthesis as reference, and a
   ``[frozen]`` table against the base's routed DEF that keeps ports, pins,
   pin order, outline, placement, base layers, clock tree and netlist, with
   the rewired cells under ``except`` and the unchanged metal and via layers
   under ``layers``, at each grade. While the fix is the release,
   ``make signoff`` runs them after the base's sign-off, and ``make
   eco-own-checks`` runs the project's checks on the ECO's layout.

The held nets are needed because the router, left alone, moves the
neighbours of the nets it routes, clock trunks among them, even where their
wires are fixed. A net routed anew takes any layer, so only a revision bit,
whose stub is drawn, stays on Metal1, Via1 and Metal2. Scratch run X1,
before this procedure existed, set the revision to 0x02 on R8 outside the
repository and routed the two nets anew (``runs/eco_scratch_x1.rst``).

ECO clear_gap, release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A soft clear that lands while the output is empty between a plot's two
beats lost the second beat (review row F1). The RTL patch adds
``keep_second = second_beat[0]``, which is 1 from the cycle a plot's first
beat is loaded into the output register until its second beat is, and puts
it in place of ``keep_first`` on the pointer, ``plots_held`` and
``output_clear_busy`` loads. ``m_plot_tvalid`` keeps its term, so a first
beat already taken is never offered again. ``plx_regs`` sets the revision to
0x02.

The netlist change takes three cells of spare group g034, which lies 34 um
from the pointer logic on R8, and no flip-flop:

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - output
     - function
   * - ``spare_g034_inv`` (``sg13g2_inv_2``)
     - ``_03769_``, the inverse of ``second_beat[0]`` that synthesis builds
       for the read pointer's bit 0
     - ``_03772_``, the net that carried ``keep_first`` to the pointer
       loads alone; its old driver ``_27682_`` is left open
     - ``keep_second``
   * - ``spare_g034_aoi21`` (``sg13g2_a21oi_1``)
     - ``_01307_`` (``m_plot_tvalid & ~m_plot_tready``), ``net6223``
       (``m_plot_tlast``), ``_03772_``
     - ``eco_keep_n``
     - ``~(keep_second | keep_last)``
   * - ``spare_g034_buf_strong`` (``sg13g2_buf_4``)
     - ``eco_keep_n``
     - ``eco_keep_n_buffered``, into ``rebuffer9631`` 400 um to the west,
       which drives the plot count's and the clear busy's clear term; the
       old term's driver ``_48336_`` is left open
     - drives the long wire, which the AOI alone drove with a 1.18 ns
       transition at the slow corner (limit 1.0 ns, trial E0)

Revision bits 0 and 1 move to the other cell of their pairs, which sets the
version field to 0x02.

Metal-only ECO on release 2.1 (release 2.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 treats the end of a soft clear as a dwell boundary even while
the rest of the interrupted dwell is still being dropped. A pending apply
is then copied during the drop, ``APPLY_PENDING`` clears before the
dwell's ``s_video_tlast``, and an apply that changes ``DWELL_CELLS`` runs
its flush pass with ``s_video_tready`` low in the middle of what the
Doppler processor sends as one dwell (review row K6).

The intended behaviour follows the rule for every other dwell. While
``skip`` is set, the copy waits and ``s_video_tready`` stays high at the
dwell rate for every dropped beat, also with an apply pending. The cycle
that takes the rest's ``s_video_tlast`` (cycle T) ends the dwell as any
last beat does: ``s_video_tready`` is low in cycle T + 1, the copy is
enabled in T + 1, the new set is active from T + 2 and ``APPLY_PENDING``
reads 0 from then on. Without a change of ``DWELL_CELLS``,
``s_video_tready`` is high again in T + 2; with one, the flush pass of the
old length runs first. A rest that ends while the clear runs leaves a true
dwell boundary at the end of the clear, and the copy happens there as in
release 2.1, or in T + 1 when the last beat arrives in the clear's last
cycle.

The RTL patch (``eco/apply_drop/rtl.patch``) adds ``!skip`` to the copy
term and ORs ``skip`` into the ready results of the cycles without a beat
and with a beat that is not the last. Both read only ``skip``, a ``clk``
register, so the late ``s_video_tvalid`` and ``s_video_tlast`` paths keep
their last gates and no new path starts in ``clk_reg``. ``plx_regs`` sets
the revision to 0x03.

The netlist change builds these three terms with four cells of spare group
g101, which stands 9 to 41 um from the loads (spare report of layout E2,
run S13), and no flip-flop or clock gate:

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - output and loads
     - function
   * - ``spare_g101_or2`` (``sg13g2_or2_1``)
     - ``_01888_``, ``video_in.skip``
     - ``eco_copy_blocked``, into ``_26011_`` (the configuration gate's
       enable) and ``_48761_`` (ready's pending-apply term), in place of
       ``_01888_``
     - the copy held while ``skip`` is set
   * - ``spare_g101_nor2`` (``sg13g2_nor2_1``) and ``spare_g101_inv``
       (``sg13g2_inv_2``)
     - ``_24653_``, ``video_in.skip``
     - ``eco_beat_ready``, into ``_48768_`` B2 in place of ``_24653_``
     - ready's beat result ORed with ``skip``
   * - ``spare_g101_mux2`` (``sg13g2_mux2_1``)
     - ``_24649_`` on A0, its own tied-low A1, ``video_in.skip`` on S
     - ``eco_idle_ready_n``, into ``_48769_`` A2 in place of ``_24649_``
     - the inverse of ready's no-beat result, cleared while ``skip`` is set

Revision bit 0 moves to the tie-high cell of its pair, which sets the
version field to 0x03. On release 2.1's routing the old access is walled in
on Metal2 (``_01089_`` runs between the two ties' pins and ``_01121_`` above
the old via), so no Metal2 stub keeps its spacing. The splice carries the
bit's own Metal3 on to the new pin's column and drops a Via2 and a Metal2
run onto it there, and removes the old access's Via1, Metal2 and Via2. The
bit net therefore changes on Via1, Metal2, Via2 and Metal3, against a
target of Metal1, Via1 and Metal2 (review row C4 and the ECO's pending
list).

All-layer revision with release 2.2's function (release 2.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 is a new all-layer base with release 2.2's function. The change
that release 2.2 made in the metal now stands in the RTL (commit 4b88484).
``plx_video_in``'s copy term gains ``!skip``, and ready's ``taking`` term
gains ``(skip && !LAST)``. While the rest of an interrupted dwell is
dropped, the copy waits, and ready stays high after a cycle without a beat
and after every beat but the dwell's last. Both terms read only ``skip``,
so the late port paths keep their last gates, as in release 2.2.
``REVISION`` reads 0x04, and ``ID`` reads 0x504C5804. The ECO's tests moved into the sources with
the change (Ondes-PLX verification, Apply during a dropped rest).

The revision access is kept free
................................

A revision change cuts the Via1 on the used tie's pin and draws a Metal2
stub to the other tie's pin (ECO procedure, above), so no other net may
cross between the two pins' access columns. On release 2.1's layout R12,
five of the eight pairs had another net's Metal2 between or over their pins,
bits 0, 2, 3, 4 and 6. The nets are local ones of the AXI4-Lite
write-address logic in the rows above and below, which cross the pair row:
``_01089_``, ``_01121_``, ``_01093_``, ``net14156``, ``net5962`` and
``regs.aw_word_held[8]``. Only bit 0 had to move in release 2.2, and it
needed a Metal3 bridge. A move of bit 2, 3, 4 or 6 would have stopped the
splice outright.

Every detailed route now holds a Metal2 obstruction at each pair while the
router runs: the route stage, each repair round, the trunk ECO and an
ECO's own route (``revision_access_blockages`` in ``flow/common.tcl``). An
access column is the first Metal2 track (0.48 um pitch) over a pin.

.. list-table::
   :header-rows: 1

   * - edge of the obstruction
     - position
   * - toward the used pin
     - a via pad (0.145 um) and a spacing (0.21 um) beyond the used pin's
       access column, which stays free for the net's own via
   * - toward the other pin
     - 0.2 um beyond the other pin's access column
   * - top and bottom
     - 0.2 um beyond both pins' heights, trimmed to keep 0.21 um from the
       grid's Metal2 pads and vias on the rails

The pairs span 37.44 um of their row and the grid's straps stand every
30.24 um, so a via stack from Metal1 to TopMetal1, with its Metal2 pad,
always lies among them. A single blockage over the span covers it, and the
router marks the overlap (review row L2). The obstruction is destroyed after
each route, as the SRAM edge bands are, so the final database holds none
and a later revision's stub is not drawn into one.

The setup side of the window
............................

The integration notes give the ``clk_reg`` window as two hold limits, but
setup bounds it as well. A later ``clk_reg`` takes setup slack from the
paths from ``clk_reg`` into ``clk``, and an earlier one from the paths from
``clk`` into ``clk_reg``. The late edge is therefore the smaller of the hold
from ``clk`` into ``clk_reg`` and the setup from ``clk_reg`` into ``clk``,
less 0.02 ns, and the early edge is bounded in the same way. In release 2.2
the 130 MHz late edge was set by setup from ``regs.dwell_cells`` into
``s_video_tready``, 0.5345 ns against the 0.47 ns needed (run S13), and
nothing in the flow held it (review row L4).

Placement, the clock tree, the route stage and the repair rounds now set an
inter-clock setup uncertainty at 7.69 ns, where setup is tighter than at
8.51 ns, so that each crossing keeps the promise, the integration notes'
0.02 ns and a route margin. An uncertainty between two clocks replaces
each clock's own 0.26 ns, so that is added back. All figures are in ns.

.. list-table::
   :header-rows: 1

   * - crossing
     - edge
     - promise
     - floor
     - route margin
     - clock port offset
     - uncertainty set
   * - ``clk_reg`` into ``clk``
     - late
     - 0.45
     - 0.47
     - 0.03
     -
     - 0.76
   * - ``clk`` into ``clk_reg``
     - early
     - 0.27
     - 0.29
     - 0.03
     - 0.05
     - 0.63

The flow's constraints drive the clock ports through a buffer, which the
views leave out and which delays ``clk_reg``'s tree about 0.05 ns more than
``clk``'s (run R12a). The flow therefore reads setup into ``clk_reg`` that
much better than the views do, and that crossing carries the offset too.
The final crossing check (``make pnr-crossing-check``, part of ``make
pnr``) times hold at the fast corner as before, and setup at the slow
corner with the views' slow parasitics and the 130 MHz model constraints.
It stops if either crossing keeps less than its floor.

The trial revision change
.........................

A trial shows on every build that a revision can still be moved on Metal1,
Via1 and Metal2 alone. It is an ECO, ``eco/revision_trial/``, with an RTL
patch that sets ``REVISION`` to 0xFA, which flips every bit of release
2.4's 0x05, a change script that calls ``eco_revision 0xFA``, and an empty
spare list. Its configuration, ``signoff/ondes_plx_eco_revision_trial.toml``,
holds one ``[frozen]`` table against the release's routed DEF, which keeps the
placement and the base layers and holds Via2 and every layer above it.
``make revision-trial`` copies and synthesizes the patched sources, makes
the trial's layout from release 2.3's routed database, runs ``signoff run
... --only frozen,equiv,drc,lvs,routing`` into an output folder of its own,
and then ``make eco-layers``. ``make revision-trial-damaged`` draws one
stub of the trial on Metal3, and the layer check must fail on that copy.
The ECO route has no net of its own to route here, so it skips both
routes. The trial is never released.

Sign-off and CI
...............

``make signoff`` builds the release's layout (release 2.4's from commit
a6fd55f on) and signs off
``signoff/ondes_plx.toml`` and ``signoff/ondes_plx_130.toml``. It then runs
the own checks, the grid current at 130 MHz, the views compared at both
grades and the trial. It no longer builds release 2.1's layout or applies
an ECO. The ECOs ``clear_gap`` and ``apply_drop`` and their configurations
stay at the commits of the releases that they serve (release 2.2's at
b820d33), and the ECO procedure serves ECOs on the current release. CI runs the
tests, the sources' sign-off at both grades and the flow through placement
with its checks, and the steps that copied and signed off the ECO's
sources have left it.

Ready during a pending clear and the SSR reset (release 2.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.4 is a new all-layer base with two changes of function, built by
release 2.3's flow on its floorplan (review rows M1 to M3).

A clear request that reaches the core while the 512-cycle clear after
``rst_n`` runs waits until that clear ends, because a clear already running
takes no new request. ``plx_video_in`` then leaves ``MODE_CLEAR`` for
``MODE_IDLE`` with the request pending, and the idle term of ready's
``taking`` now needs no clear request pending as well as no apply waiting.
Ready stays low in that cycle, the request starts its own pass in the next
one with no beat taken, and the port opens when the second pass ends. Every
other mode takes a request in the cycle it arrives, so ``MODE_CLEAR`` is the
only way into ``MODE_IDLE`` with one pending.

``ssr_rst_n`` no longer reaches a clear pin. Each side of the SSR FIFO has a
``plx_reset_sync`` that ``rst_n`` clears and that takes ``ssr_rst_n`` on its
``hold_n`` input, so the side's reset asserts and releases on its own clock.
The reply store, its clock gates and the SSR counters, which ``ssr_rst_n``
keeps, then see the read side change only on ``clk`` edges. The alive flag's
``ssr_clk`` synchronizer is cleared by ``rst_n`` alone, and its input is 0
whenever that reset releases.

The write pointer still jumps to 0 when the write side clears, so the read
side's synchronizer must already be held, and the write side must have
cleared before the read side releases:

.. list-table::
   :header-rows: 1

   * - event, after ``ssr_rst_n`` falls or rises
     - earliest
     - latest
   * - read side cleared
     - 1 ``clk`` cycle
     - 3 ``clk`` cycles (25.5 ns at 117.5 MHz)
   * - write pointer cleared
     - 1 ``ssr_clk`` cycle (50 ns)
     - 3 ``ssr_clk`` cycles (150 ns)
   * - read side released
     - 1 ``clk`` cycle
     - 3 ``clk`` cycles
   * - write side released
     - 1 ``ssr_clk`` cycle
     - 3 ``ssr_clk`` cycles

The third cycle allows for a first stage that settles the wrong way. The
read side is cleared first while ``clk`` runs over three times as fast as
``ssr_clk`` (5.9 times at 117.5 MHz against 20 MHz). A reset of three
``ssr_clk`` cycles lets the write pointer clear before the read side can
release. Three ``clk`` cycles on top, as in ``rst_n``'s length, leave room
for the stages' clock-to-output and the trees' insertion delays, so
``ssr_rst_n``'s minimum length becomes three ``ssr_clk`` cycles plus three
``clk`` cycles (176 ns). ``ssr_ready`` falls
with the write side, on the second ``ssr_clk`` edge after the assertion, and
rises after the release no later than before.

``make reset-crossings`` reads the synthesized netlist with ``test_mode``
and ``scan_en`` at 0 and reports every flip-flop, clock gate and SRAM input
that ``ssr_rst_n`` does not clear but that takes data, an enable or a clock
from a flip-flop that ``ssr_rst_n`` clears asynchronously, and every
flip-flop with a clear that ``rst_n`` does not reach. Sign-off's crossing
check does not judge reset-domain crossings. ``REVISION`` reads 0x05, the
trial revision change moves it to 0xFA, and ``make signoff`` builds and
signs off release 2.4.

The flow's last step now writes ``final.def`` from the trunk ECO's routed
DEF. It reads that DEF back with the open reader that sign-off uses,
extracts it, and writes again, in layer order, the wiring of every net
whose extracted network leaves a pin apart (vias from below first, then the
layer's wires and patches, then the vias up). The result is extracted
again and must hold no such net and no routed net left out. The geometry
does not change. Release 2.4's layout needed it for one spare tie net.
