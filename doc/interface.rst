Ondes-PLX interface
===================

This page gives everything that is seen at the ports and in the registers of
``ondes_plx``. The processing behind the ports is specified in the plan
(Ondes-PLX specification, sections Detection and Plot forming), and the
numbers here are the ones that a testbench checks. The page describes
release 2.4 and says where earlier releases differ. You tell the releases
apart by the ``ID`` register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, ``clk`` divided by two, rising edges aligned
   * - ``ssr_clk``
     - in
     - 1
     -
     - SSR clock, 20 MHz, asynchronous
   * - ``rst_n``
     - in
     - 1
     - async
     - block reset, active low
   * - ``ssr_rst_n``
     - in
     - 1
     - async
     - SSR side reset, active low
   * - ``s_video_tvalid``
     - in
     - 1
     - ``clk``
     - video beat valid
   * - ``s_video_tready``
     - out
     - 1
     - ``clk``
     - video beat accepted
   * - ``s_video_tdata``
     - in
     - 64
     - ``clk``
     - four 16-bit magnitudes
   * - ``s_video_tuser``
     - in
     - 28
     - ``clk``
     - beat, dwell azimuth, range index
   * - ``s_video_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a dwell
   * - ``m_plot_tvalid``
     - out
     - 1
     - ``clk``
     - plot beat valid
   * - ``m_plot_tready``
     - in
     - 1
     - ``clk``
     - plot beat accepted
   * - ``m_plot_tdata``
     - out
     - 64
     - ``clk``
     - plot beat, low half first
   * - ``m_plot_tlast``
     - out
     - 1
     - ``clk``
     - second beat of a plot
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``
     - in, out, in
     -
     - ``clk_reg``
     - AXI4-Lite write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     -
     - ``clk_reg``
     - AXI4-Lite write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     -
     - ``clk_reg``
     - AXI4-Lite write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[11:0]``
     - in, out, in
     -
     - ``clk_reg``
     - AXI4-Lite read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     -
     - ``clk_reg``
     - AXI4-Lite read data
   * - ``ssr_valid``
     - in
     - 1
     - ``ssr_clk``
     - SSR reply valid
   * - ``ssr_ready``
     - out
     - 1
     - ``ssr_clk``
     - SSR reply accepted
   * - ``ssr_data``
     - in
     - 64
     - ``ssr_clk``
     - SSR reply
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan chain outputs, 0 in the RTL until the chains are stitched

Every output is driven from a flip-flop, except ``scan_out`` after
stitching, which comes from the last scan flop of each chain.

Video input
-----------

Each beat carries four unsigned 16-bit magnitudes. In beat *b* of a range
cell, filter 4\ *b* + *k* is in ``s_video_tdata[16k+15:16k]``. A range cell is
two beats, *b* = 0 and then *b* = 1.

.. list-table:: ``s_video_tuser``
   :header-rows: 1

   * - bits
     - field
   * - [27]
     - beat *b* within the range cell
   * - [26:11]
     - dwell azimuth, 16-bit binary angle (65,536 counts a turn)
   * - [10:0]
     - range index

A dwell is ``DWELL_CELLS`` range cells in range order from index 0, the last
beat marked by ``s_video_tlast``. The block counts cells itself and uses the
received beat as the beat it expects next, whatever its ``tuser``:

* A beat whose beat flag or range index differs from the expected one counts
  one protocol error. Its data is used as the expected beat.
* The dwell azimuth is taken from the first beat of the dwell.
* ``s_video_tlast`` before the last beat of cell ``DWELL_CELLS`` - 1 ends the
  dwell early and counts one protocol error. Every cell not received in full
  is processed as a miss, with magnitude 0 in the CFAR windows.
* Beats after the last beat of cell ``DWELL_CELLS`` - 1 are extra beats. Each
  one counts a protocol error and is dropped, up to and including the beat
  with ``s_video_tlast``. The next beat starts a new dwell. Extra beats are
  accepted at the dwell rate, and the drain is counted from the beat with
  ``s_video_tlast``.

``s_video_tready`` is high while the block accepts beats. Within a dwell it
is high on every cycle with ``LANES`` = 4 (one range cell every two cycles),
and with ``LANES`` = 2 it is low in the cycle after each accepted beat. This
is the dwell rate. It is low:

* while ``rst_n`` is asserted, and for the 512-cycle clear of the detection
  state after it,
* during a soft clear and its 512-cycle clear of the detection state,
  except while the rest of an interrupted dwell is being dropped (below),
* at the end of each dwell, until the CFAR lanes have evaluated every cell,
  the detection unit has written back every record and every closed stretch
  has been converted and tagged. This takes at most
  (8 / ``LANES``) x (``REF`` + ``GUARD`` + 1 + *U*) + 34 cycles after the
  dwell's last beat, where *U* is the number of cells not received in full,
* during a flush pass after a change of ``DWELL_CELLS``, for two cycles a
  cell of the old length plus at most 25 cycles, counted from the cycle of
  the copy.

A soft clear does not close the port on a dwell in progress. From the cycle
in which the request reaches the core, the beat accepted in that cycle and
every later beat of the dwell, up to and including the one with
``s_video_tlast``, are accepted and dropped without counting protocol
errors. ``s_video_tready`` stays high for them at the dwell rate above, also
while an apply is pending, in releases 2.2 to 2.4. In releases 1.0 to 2.1 a
pending apply is copied during the drop and pulls ``s_video_tready`` low
(see Registers). A dwell whose first beat is accepted in that same cycle is
dropped whole in the same way. If the clear is still running after the ``s_video_tlast``
beat, ``s_video_tready`` is low from the next cycle until the clear ends.
With no dwell in progress it is low for the whole clear.

The clear does not wait for the dropped beats. ``STATUS.CLEAR_BUSY`` falls
once the detection state and the plot output are cleared, and the rest of
a long dwell can still be arriving then (a dwell of 2,048 cells takes 4,096
cycles at ``LANES`` = 4, eight times the 512-cycle pass). Every beat up to
the interrupted dwell's ``s_video_tlast`` is dropped, also after
``CLEAR_BUSY`` reads 0, so you must end that dwell with ``s_video_tlast``
before the next one starts.

Plot output
-----------

A plot is 128 bits, sent as two beats, bits [63:0] first. ``m_plot_tlast``
is high on the second beat. ``m_plot_tvalid`` and ``m_plot_tdata`` stay
stable from the cycle that offers a beat until the cycle that it is taken
with ``m_plot_tready`` high. With ``m_plot_tready`` held high and plots
queued, one beat leaves every cycle while no plot is being written. Writes to
the plot FIFO's RAM take priority over reads, so while plots arrive the output
can go empty for up to two cycles, also between the two beats of a plot.

.. list-table:: Plot fields
   :header-rows: 1

   * - bits
     - field
     - content
   * - [14:0]
     - ``RANGE_CENTROID``
     - range cells, unsigned, four fraction bits
   * - [30:15]
     - ``AZIMUTH_CENTROID``
     - 16-bit binary angle
   * - [41:31]
     - ``RANGE_FIRST``
     - first range cell of the stretch
   * - [44:42]
     - ``RANGE_EXTENT``
     - cells in the stretch minus one
   * - [49:45]
     - ``RUN_DWELLS``
     - largest run length of its cells in dwells, minus one
   * - [63:50]
     -
     - 0
   * - [83:64]
     - ``AMP_SUM``
     - summed amplitude of every hit in the stretch
   * - [91:84]
     - ``PEAK``
     - top eight bits of the largest hit amplitude
   * - [94:92]
     - ``PEAK_FILTER``
     - Doppler filter of that hit
   * - [95]
     - ``SSR_VALID``
     - an SSR reply was associated
   * - [107:96]
     - ``MODE_3A``
     - that reply's mode 3/A code, else 0
   * - [108]
     - ``MODE_C_VALID``
     - that reply's mode C valid bit, else 0
   * - [120:109]
     - ``MODE_C_ALT``
     - that reply's mode C altitude as received, whatever its mode C valid
       bit, else 0
   * - [121]
     - ``CUT``
     - a cell of the stretch reached 32 dwells
   * - [122]
     - ``SPLIT``
     - the stretch directly follows a stretch that ended at its eighth cell
   * - [123]
     - ``FLUSH``
     - the stretch was closed by a flush
   * - [127:124]
     -
     - 0

SSR replies
-----------

A reply is taken on each ``ssr_clk`` edge with ``ssr_valid`` and
``ssr_ready`` high. ``ssr_ready`` is low while either side of the SSR FIFO is
in reset and while the FIFO holds eight replies.

.. list-table:: ``ssr_data``
   :header-rows: 1

   * - bits
     - field
   * - [63:52]
     - reserved, ignored
   * - [51]
     - mode C valid
   * - [50:35]
     - azimuth, 16-bit binary angle
   * - [34:24]
     - range cell
   * - [23:12]
     - mode C altitude
   * - [11:0]
     - mode 3/A code

Registers
---------

The AXI4-Lite port decodes ``addr[11:2]``. Every access answers OKAY
(``resp`` = 0). Reads of unlisted addresses return 0, and writes to them are
ignored. ``wstrb`` is honoured byte by byte on the read-write registers; a
write to CTRL or to a counter acts whatever its strobes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - R
     - 0x504C5805
     - block identifier and version: 0x504C58 and the revision, which
       differs by release (below)
   * - 0x004
     - ``CTRL``
     - W
     - 0
     - [0] ``APPLY``, [1] ``SOFT_CLEAR``; writing 1 starts the action, reads 0
   * - 0x008
     - ``STATUS``
     - R
     - 0x42 (``LANES`` = 4), 0x22 (``LANES`` = 2)
     - [0] ``APPLY_PENDING``, [1] ``CLEAR_BUSY``, [2] ``FLUSH_BUSY``,
       [7:4] ``LANES``. ``CLEAR_BUSY`` also reads 1 during the 512-cycle
       clear after ``rst_n``. Other bits read 0.
   * - 0x010
     - ``DWELL_CELLS``
     - RW
     - 2048
     - [11:0] range cells a dwell, used as 16 to 2,048
   * - 0x014
     - ``CFAR_WINDOW``
     - RW
     - 0x0008_0210
     - [5:0] ``REF`` reference cells a side, used as 1 to 32;
       [10:8] ``GUARD`` guard cells a side, used as 0 to 4;
       [19:16] ``SHIFT`` threshold scale
   * - 0x018
     - ``THRESH_0``
     - RW
     - 0x4040_4040
     - 8-bit multiplier ``K`` of filters 0 to 3, filter *k* in [8k+7:8k]
   * - 0x01C
     - ``THRESH_1``
     - RW
     - 0x4040_4040
     - ``K`` of filters 4 to 7
   * - 0x020
     - ``MOFN``
     - RW
     - 0x0000_0503
     - [3:0] ``M``, [11:8] ``N``; used as 1 <= ``N`` <= 8 and
       1 <= ``M`` <= ``N``
   * - 0x024
     - ``SSR_WINDOW``
     - RW
     - 0x0100_0002
     - [7:0] ``RANGE_WIN`` in cells, [31:16] ``AZ_WIN`` in counts
   * - 0x040
     - ``PLOTS_SENT``
     - R, write clears
     - 0
     - plots whose second beat was taken
   * - 0x044
     - ``PLOTS_DROPPED``
     - R, write clears
     - 0
     - plots dropped at a full plot FIFO
   * - 0x048
     - ``PROTOCOL_ERRORS``
     - R, write clears
     - 0
     - video protocol errors
   * - 0x04C
     - ``SSR_REPLIES``
     - R, write clears
     - 0
     - replies stored in the reply store
   * - 0x050
     - ``SSR_OVERFLOW``
     - R, write clears
     - 0
     - replies that overwrote a valid entry of the store

The version field (bits [7:0]) comes from tie cells that a change of the
lower metal layers can set, so it tells every release apart, also one made
by a metal-only change.

.. list-table:: ``ID`` by release
   :header-rows: 1

   * - releases
     - ``ID``
     - differences from this page
   * - 1.0 to 1.2
     - 0x504C5801
     - a soft clear between a plot's two beats loses the second beat
   * - 1.0 to 2.1
     - 0x504C5801, 0x504C5802
     - a pending apply is copied during a dropped dwell rest
   * - 1.0 to 2.3
     - 0x504C5801 to 0x504C5804
     - a soft clear written during the clear after ``rst_n`` opens
       ``s_video_tready`` for one cycle and drops the dwell waiting there,
       and ``ssr_rst_n`` alone can store a stale or mixed reply and count a
       reply that was never stored
   * - 2.4
     - 0x504C5805
     - none

The read-write registers are staging registers. Their fields read back as
written and their other bits read 0. The limits in the table are applied
when the set is copied into the core (a ``REF`` of 0 is used as 1, an ``M``
above ``N`` as ``N``). A value outside its range is used as the nearer
limit.
The counters are 32 bits wide, wrap, and live in the ``clk`` domain.

Configuration is applied as one set. Writing ``CTRL.APPLY`` sets
``STATUS.APPLY_PENDING``. The core copies every staging register at the next
dwell boundary, which is the first cycle in which no dwell is in progress
(the previous dwell has finished its end-of-dwell drain, a soft clear has
ended and the rest of any dwell it interrupted has arrived, or no dwell has
started since reset). After ``rst_n`` the first boundary is the end of the
512-cycle clear, so an apply written during that clear is copied when it
ends, with the staging registers as they are then. ``APPLY_PENDING`` then
clears.
A dwell whose first beat is accepted after ``APPLY_PENDING`` reads 0 is
processed with the new set.
If the new ``DWELL_CELLS`` differs from the old one, the copy is followed by
a flush pass over the old length (``STATUS.FLUSH_BUSY``), which closes every
open run. The plots of the flush are tagged with the new SSR windows. When an
apply arrives between dwells, ``s_video_tready`` drops for the cycle of the
copy.

Writing ``CTRL.SOFT_CLEAR`` clears the core without touching the registers or
the counters: the video input, the CFAR history, the detection state (a
512-cycle pass of zero records), the dwell azimuth table, the plot former and
the plot FIFO. Runs in progress are discarded without a plot. A soft clear
ends a flush pass in progress. A plot whose first beat has been offered on
``m_plot_tvalid`` is sent in full, both beats, also when its first beat has
been taken and the output is empty while its second beat is read. The clear
ends only after the sink has taken that plot's second beat, so
``CLEAR_BUSY`` reads 1 and ``s_video_tready`` stays closed to a new dwell
until then. Releases 1.0 to 1.2 lose the second beat when the clear lands
in that gap (see the integration notes, Errata). If a dwell was in progress,
its remaining beats up to and including ``s_video_tlast``, extra beats
included, are accepted and dropped without counting errors.
``STATUS.CLEAR_BUSY`` is high from the write until the clear has finished. A
``SOFT_CLEAR`` written while a soft clear is pending or running is absorbed
by it. The reply store, the active configuration and a pending apply are
kept.

A soft clear written while the 512-cycle clear after ``rst_n`` is running
starts a pass of its own when that clear ends. ``s_video_tready`` stays low
through both passes, ``CLEAR_BUSY`` reads 1 until the second pass ends, and a
dwell offered in the meantime waits and is then accepted from its first
beat.

The rest of a dwell that a soft clear interrupted still counts as a dwell
in progress for a pending apply, also after ``CLEAR_BUSY`` has fallen. The
copy waits for that dwell's ``s_video_tlast``, ``APPLY_PENDING`` reads 1
until then, and ``s_video_tready`` stays high at the dwell rate for every
dropped beat. The cycle that takes the rest's ``s_video_tlast`` ends the
dwell as any last beat does: ``s_video_tready`` is low in the next cycle,
the set is copied in that cycle and is active from the one after, and
``APPLY_PENDING`` reads 0 from then on. A change of ``DWELL_CELLS`` then runs
its flush pass before the port opens again. If the rest ends while the
clear is still running, the copy happens in the later of the clear's last
cycle and the cycle after the rest's last beat. The first dwell after the
interrupted dwell's ``s_video_tlast`` is processed with the new set in every
case.

Releases 2.2 to 2.4 behave as described above. Release 2.2 made the change
by a metal-only ECO on release 2.1's layout, and releases 2.3 and 2.4 carry
it in their sources. Releases 1.0 to 2.1 take the end of the soft clear for a dwell
boundary instead (see the integration notes, Errata). There, an apply that
is pending when the clear ends is copied in the cycle the clear ends, and
one written after ``CLEAR_BUSY`` has fallen is copied in the cycle after the
request reaches the core, with ``s_video_tready`` low in that cycle.
``APPLY_PENDING`` then reads 0 while the rest is still arriving, and a copy
that changes ``DWELL_CELLS`` runs its flush pass during the drop, with
``s_video_tready`` low for the whole pass. With those releases, write ``APPLY`` only after the
interrupted dwell has ended.

The register actions and the counters take effect within these bounds,
in ``clk`` cycles. The write's edge is the ``clk_reg`` edge at which
``s_axil_bvalid`` rises for the write, and the ``clk`` cycle that begins at
it is its first cycle.

.. list-table:: Latencies
   :header-rows: 1

   * - from
     - to
     - bound
   * - write of ``CTRL.SOFT_CLEAR``
     - the request reaches the core, and a beat accepted in that cycle is
       dropped
     - the first cycle, unless a clear is pending or running (above)
   * - write of ``CTRL.SOFT_CLEAR``, no plot held
     - the clear ends: ``CLEAR_BUSY`` falls, and ``s_video_tready`` rises
       unless a dwell rest or a flush follows
     - 518 cycles after the write's edge, which is the 512-cycle pass and 6
       cycles more
   * - write of ``CTRL.SOFT_CLEAR``, a plot held (its first beat offered)
     - the clear ends
     - as above, or 4 cycles after the edge that takes the plot's second
       beat if that is later
   * - write of ``CTRL.APPLY`` with no dwell in progress
     - the set is copied
     - in the first or second cycle, so it is active from the next
       ``clk_reg`` edge, unless a beat accepted in the first cycle starts a
       dwell. During a dwell and its drain, a flush or a clear, the copy
       waits for the dwell boundary
   * - write to a counter
     - the counter is cleared
     - at the end of the first cycle. An event at the write's edge or later
       is counted after the clear
   * - a counted event
     - the counter holds it
     - at the ``clk`` edge after the event's edge (the edge that takes the
       beat or the plot's second beat, or stores the reply). The second
       count of a beat that is both out of place and early comes one edge
       later
   * - a reply taken on ``ssr_clk``
     - the reply is in the reply store and takes part in tagging
     - by the fifth ``clk`` edge after the ``ssr_clk`` edge that takes it,
       with the clocks of the Ports table
   * - AXI4-Lite read
     - the value is taken
     - from the cycle that ends at the edge of the read's address
       handshake, so at most one cycle before that edge

Concurrent events
-----------------

.. list-table::
   :header-rows: 1

   * - events
     - outcome
   * - AXI4-Lite write and read of one address accepted together
     - the read returns the value before the write
   * - AXI4-Lite read accepted after a write's response
     - the read returns the value after that write, a counter clear included
   * - write to a counter and its increment
     - the counter reads 1 afterwards: the increment is counted after the
       clear
   * - ``CTRL.APPLY`` written during a dwell
     - the set is copied at the end of that dwell, also when a soft clear
       interrupts it and its rest is dropped, in releases 2.2 to 2.4.
       Releases 1.0 to 2.1 copy it during the drop (see Registers).
   * - ``CTRL.APPLY`` written again while pending
     - one copy, of the registers as they are at the dwell boundary
   * - a reply stored while a plot is tagged
     - a reply takes part from the cycle after it is stored in the reply
       store, so a plot tagged in the same cycle does not see it
   * - a plot arrives at a full plot FIFO while a beat is read
     - the FIFO is full when it holds 128 plots, counted at the plot's first
       write, and the 128 plots include the one in the output buffer; a read
       in the same cycle does not make room, and the plot is dropped and
       counted
   * - write response and read response ready together
     - the two channels are independent; their order is free

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 2 ``ssr_clk`` cycles plus 3 ``clk`` cycles
     - asserted asynchronously, released in each clock domain through a
       two-stage synchronizer. Every register, counter, the reply store and
       the SSR FIFO return to their reset values. The detection state is
       cleared by a 512-cycle pass after the release.
   * - ``ssr_rst_n``
     - 3 ``ssr_clk`` cycles plus 3 ``clk`` cycles
     - resets the SSR FIFO through a two-stage synchronizer on each side.
       The read pointer and its synchronizers are cleared on the second
       ``clk`` edge after the assertion and the write side on the second
       ``ssr_clk`` edge, so each side changes only on edges of its own
       clock. Replies not yet in the reply store are lost. The reply store,
       its counters, the registers and the core are kept.
   * - soft clear (``CTRL.SOFT_CLEAR``)
     - one write
     - as described under Registers

No port accepts a transfer while the logic behind it is in reset.
``s_video_tready``, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready`` and ``ssr_ready`` are low, and ``m_plot_tvalid``,
``s_axil_bvalid`` and ``s_axil_rvalid`` are low. ``ssr_ready`` stays low
until both sides of the SSR FIFO have left reset. A transfer offered in the
first cycle after a reset ends is accepted as soon as the port's ready rises.
On the AXI4-Lite and SSR ports that is no later than the fifth edge of the
port's clock after the release. On the video port it is no later than the
520th ``clk`` edge after the release of ``rst_n``, once the 512-cycle clear
is done.

In ``test_mode`` the reset synchronizers are bypassed, so ``rst_n`` reaches
every flip-flop that has a reset directly, and ``ssr_rst_n`` the pointers of
both sides of the SSR FIFO.
