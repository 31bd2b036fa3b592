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
written as zero in 512 cycles.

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
consecutive cycles while no write is pending. A plot that finds 128 plots in
the FIFO is dropped and counted in ``PLOTS_DROPPED``, and the video input is
never held for it.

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
Scan is full, in eight chains stitched by placement. Register groups with a
load enable are clock gated with ``sg13g2_slgcp_1`` through
``plx_clock_gate``, whose test enable is ``scan_en`` or ``test_mode``.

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

The first synthesis of the full RTL (commit e429824, slow corner, registers
kept by name) gave 37,014 standard cells at ``LANES`` = 4 and 33,736 at
``LANES`` = 2, before scan, clock tree and repair. Two lanes come nearer the 31,000 cells first
estimated, but they take four cycles a range cell, and the specification's
throughput of one range cell every two cycles holds only with four lanes. The
block is therefore built with ``LANES`` = 4, and its planned size is
corrected to about 37,000 cells. The lanes are larger than first estimated
(about 4,650 cells each, most of them the guard and sample registers of
their two filters).

Floorplan
---------

The outline is an L with a 1.6:1 bounding box and the northeast notch left
out. It is sized from the placed cell area of run P2, 846,113 um2 with scan
flops, and the 1,078,657 um2 of the nine SRAMs, so that both fill 52% of the
L core (figures of the floorplan check in run P2):

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - bounding box
     - 2,602.56 x 1,629.18 um
   * - notch
     - 911.04 x 653.94 um (35.0% of the width, 40.1% of the height)
   * - long arm (south)
     - 2,602.56 x 975.24 um
   * - L core
     - 3,587,878 um2

The die is a polygon of six vertices, and no row, strap, pin or cell lies in
the notch. The four history RAMs stand in one column at the west end of the
long arm, in two facing pairs (MX below R0), and their pin edges face 82 um
channels that hold the lane interface registers. The four state banks form
a 2 x 2 block at the east end, lower row MX and upper row R0, with the read
capture flops, write-back registers and bank multiplexers in the middle
channel. The plot FIFO sits on the east bank column below the notch, its
pins facing the output logic. No SRAM is turned by 90 degrees, because its
Metal4 supply pins must be crossed by the horizontal Metal5 straps.

Each SRAM keeps a 40 um halo on its three closed edges and 10 um on its pin
edge. A 40 um halo on the pin edge would fill the 80 um channel between a
facing pair and leave no room for the interface registers. The read capture
flops are fixed in the three rows next to each pin edge before placement,
at most 50 um from their pins, because the read data leaves the SRAM late in
the cycle.

Pins are placed on the sides that the integration notes give. The grid has
Metal1 rails and 2.2 um TopMetal1 straps every 60.48 um, which carry the
block's VDD and VSS pins. Over the SRAMs, 2 um Metal5 straps every 30 um
cross the SRAM supply pins and leave most of Metal5 for the clock trunks.
Signals are routed on Metal2 to Metal5.

Timing budget
-------------

The period is 8.51 ns at the slow corner. The long-life derate of 1.06 on top
of the 5% sign-off OCV makes every late delay 1.113 times its Liberty value,
and the setup uncertainty is 0.26 ns.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - 512x64 SRAM read, 6.50 ns x 1.113 = 7.23 ns
     - 0.71 ns left for skew, wire and the 0.31 ns setup of a scan flop, so
       the capture flop sits at the pin edge
   * - 256x32 two-port SRAM read, 5.25 ns x 1.113 = 5.84 ns
     - 2.4 ns left
   * - video input, 3.4 ns outside
     - input registers near the west edge
   * - plot output, 4.3 ns outside
     - outputs straight from flip-flops
   * - range merge loop
     - one cycle, operands in local registers
   * - threshold multiply
     - two pipeline stages
   * - hold into the SRAMs at the fast corner
     - delay cells in the pin channels

Placed timing at the slow corner, with scan flops, OCV, the derate and
uncertainty, must come within 5% of the period (-0.43 ns) before routing.

RTL freeze
----------

The RTL is frozen at commit e93e0cc, after the first full pass from
synthesis to a routed GDS and a whole sign-off run in both modes. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
and its commit names that reason.
