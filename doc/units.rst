Ondes-PLX unit interfaces
=========================

The units of ``ondes_plx`` talk over the signals below. All are in the
``clk`` domain unless a clock is named, and every ``*_valid`` is a one-cycle
strobe with no back-pressure unless a ready is listed. The specification
gives what the values mean.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - behaviour
   * - ``plx_sram_sp512x64``
     - ``clk``, ``en``, ``we``, ``addr[8:0]``, ``wdata[63:0]``,
       ``rdata[63:0]``
     - a read presented in cycle *t* (``en`` = 1, ``we`` = 0) gives
       ``rdata`` from a flip-flop in cycle *t* + 2, held until the next read
       returns
   * - ``plx_sram_sp256x64``
     - as above with ``addr[7:0]``
     - as above
   * - ``plx_sram_2p256x32``
     - ``clk``; for port ``a`` and port ``b``: ``*_en``, ``*_we``,
       ``*_addr[7:0]``, ``*_wdata[31:0]``, ``*_rdata[31:0]``
     - as above, each port on its own; a write and a read of one address
       in one cycle on the two ports is never issued
   * - ``plx_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ``sg13g2_slgcp_1``; ``test_enable`` is ``scan_en | test_mode``
   * - ``plx_sync``
     - parameter ``WIDTH``; ``clk``, ``rst_n``, ``d``, ``q``
     - two flip-flops a bit, reset to 0
   * - ``plx_reset_sync``
     - ``clk``, ``rst_n``, ``test_mode``, ``rst_sync_n``
     - asynchronous assertion, release after two edges; ``rst_n`` passes
       straight through in ``test_mode``

Cell stream
-----------

``plx_video_in`` sends each cell of a dwell to every lane once both of its
beats have arrived, or at once for a cell that was not received, at most one
cell every 8 / ``LANES`` cycles.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cell_valid``
     - 1
     - strobe
   * - ``cell_range``
     - 11
     - range index, from 0
   * - ``cell_received``
     - 1
     - 0 for a cell after an early ``s_video_tlast``
   * - ``cell_data``
     - 128
     - filter *f* in [16f+15:16f], zero when not received
   * - ``cell_first``, ``cell_last``
     - 1, 1
     - first and last cell of the dwell

Each lane answers with the results of its filters for each cell, in range
order and with the same latency in every lane, after evaluating the cell's
leading window. After ``cell_last`` it drains its remaining cells with no
input. Each lane's ``lane_busy`` (one bit a lane) is high from the first
cell of a dwell until its last result has left. The combiner takes the
strobe, range and last flag of lane 0, since all lanes run in step.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``res_valid``, ``res_range``, ``res_last``
     - 1, 11, 1
     - strobe, cell, last cell of the dwell
   * - ``res_hit``
     - 8 / ``LANES``
     - hit flags, lane *i*'s filters in ascending order
   * - ``res_mag``
     - 16 x 8 / ``LANES``
     - their magnitudes

Lane *i* serves filters *i* and *i* + 4 at ``LANES`` = 4, and *i*, *i* + 2,
*i* + 4 and *i* + 6 at ``LANES`` = 2.

``plx_doppler_combine`` sends one result a cell to ``plx_detect``:
``det_valid``, ``det_range[10:0]``, ``det_last``, ``det_hit``,
``det_mag[15:0]``, ``det_filter[2:0]``.

Dwell control
-------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``dwell_start``, ``dwell_az[15:0]``
     - video input to detection
     - strobe before the first cell of a dwell; the table shifts in
       ``dwell_az``
   * - ``flush_start``, ``flush_cells[11:0]``
     - video input to detection
     - strobe; flush pass over the old length
   * - ``clear_start``
     - video input to every core unit
     - strobe; soft clear or the clear after reset, the detection unit then
       writes zero records
   * - ``detect_busy``
     - detection to video input
     - a cell, a flush, a clear or a held write-back is in progress
   * - ``former_busy``
     - plot former and SSR association to video input
     - a stretch is being converted or tagged

The video input ends each wait (drain, flush, clear) once every busy flag
has been low for four cycles in a row. Each unit therefore raises its busy
flag within two cycles of receiving work, and a hand-over between two units
leaves at most three cycles without busy.
   * - ``cfg_*``
     - video input to the units
     - the active configuration, constant within a dwell

Stretches and plots
-------------------

``plx_detect`` sends each closing stretch to ``plx_plot_former``:
``st_valid``, ``st_first[10:0]``, ``st_extent[2:0]``, ``st_amp[19:0]``,
``st_rmom[22:0]``, ``st_wsum[23:0]``, ``st_dwells[4:0]``, ``st_peak[7:0]``,
``st_filter[2:0]``, ``st_cut``, ``st_split``, ``st_flush``, at most one every
four cycles. It also drives the dwell azimuth table as ``azt[511:0]``, entry
*k* in [16k+15:16k].

``plx_plot_former`` sends each plot, with its SSR fields zero, to
``plx_ssr_assoc`` as ``pf_valid`` and ``pf_plot[127:0]``, with
``pf_first_azimuth`` (``AZT[D]``, the azimuth of the run's oldest dwell).
Both hold until the next plot, at least four cycles. The associator takes
``AZT[0]`` from ``azt[15:0]``, and
``plx_ssr_assoc`` sends the tagged plot to ``plx_plot_out`` as
``plot_valid`` and ``plot_data[127:0]``.

``plx_ssr_cdc`` presents replies in the ``clk`` domain as ``reply_valid`` and
``reply_data[51:0]``, popped by ``reply_ready``.

Registers and counters
----------------------

``plx_regs`` runs on ``clk_reg`` and keeps the counters on ``clk``. It gives
the staging registers, already limited, to ``plx_video_in`` as ``staged_*``
(the names of the ``cfg_*`` registers) with
``apply_toggle`` and ``clear_toggle``, and takes back ``apply_done_toggle``,
``clear_done_toggle``, ``clear_busy`` and ``flush_busy``. The counters count
the ``clk`` strobes ``count_plot_sent``, ``count_plot_dropped``,
``count_protocol_error``, ``count_ssr_reply`` and ``count_ssr_overflow``.
