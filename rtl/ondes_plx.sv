// Ondes-PLX plot extractor

module ondes_plx #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        ssr_clk,
  input  logic        rst_n,
  input  logic        ssr_rst_n,

  input  logic        s_video_tvalid,
  output logic        s_video_tready,
  input  logic [63:0] s_video_tdata,
  input  logic [27:0] s_video_tuser,
  input  logic        s_video_tlast,

  output logic        m_plot_tvalid,
  input  logic        m_plot_tready,
  output logic [63:0] m_plot_tdata,
  output logic        m_plot_tlast,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        ssr_valid,
  output logic        ssr_ready,
  // Reserved reply bits and the scan inputs are not used before stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ssr_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int FILTERS = 8 / LANES;

  // Test controls
  logic test_enable;

  assign test_enable = scan_en | test_mode;
  assign scan_out    = '0;

  // Resets
  // rst_n clears every domain at once. ssr_rst_n enters each side of the SSR FIFO through that
  // side's synchronizer, so each side is cleared on an edge of its own clock and the reply store
  // never sees the read side change between clk edges. The read side is cleared within three clk
  // cycles and the write pointer no sooner than one ssr_clk cycle, which is longer while clk runs
  // over three times as fast, so the read side's synchronizer is held when the pointer jumps to 0.
  logic core_rst_n;
  logic reg_rst_n;
  logic ssr_write_rst_n;
  logic ssr_read_rst_n;

  plx_reset_sync sync_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold_n     (1'b1),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  plx_reset_sync sync_reg_reset (
    .clk        (clk_reg),
    .rst_n      (rst_n),
    .hold_n     (1'b1),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_n)
  );

  plx_reset_sync sync_ssr_write_reset (
    .clk        (ssr_clk),
    .rst_n      (rst_n),
    .hold_n     (ssr_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ssr_write_rst_n)
  );

  plx_reset_sync sync_ssr_read_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold_n     (ssr_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ssr_read_rst_n)
  );

  // Staging set and requests
  logic [11:0] staged_dwell_cells;
  logic [5:0]  staged_ref;
  logic [2:0]  staged_guard;
  logic [3:0]  staged_shift;
  logic [63:0] staged_k;
  logic [3:0]  staged_m;
  logic [3:0]  staged_n;
  logic [7:0]  staged_range_win;
  logic [15:0] staged_az_win;
  logic        apply_toggle;
  logic        clear_toggle;
  logic        apply_done_toggle;
  logic        clear_done_toggle;
  logic        clear_busy;
  logic        flush_busy;

  // Counter strobes
  logic count_plot_sent;
  logic count_plot_dropped;
  logic count_protocol_error;
  logic count_ssr_reply;
  logic count_ssr_overflow;

  // Active configuration
  // The dwell length stays inside the video input.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] cfg_dwell_cells;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  cfg_ref;
  logic [2:0]  cfg_guard;
  logic [3:0]  cfg_shift;
  logic [63:0] cfg_k;
  logic [3:0]  cfg_m;
  logic [3:0]  cfg_n;
  logic [7:0]  cfg_range_win;
  logic [15:0] cfg_az_win;

  // Cell stream
  // The lanes count cells themselves and see a missing cell as zero data,
  // so the range and received flag have no load.
  logic         cell_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]  cell_range;
  logic         cell_received;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] cell_data;
  logic         cell_first;
  logic         cell_last;

  // Dwell control
  logic         dwell_start;
  logic [15:0]  dwell_az;
  logic         flush_start;
  logic [11:0]  flush_cells;
  logic         clear_start;
  logic         detect_busy;
  logic         former_busy;
  logic         assoc_busy;
  logic         output_clear_busy;

  // Lane results
  // Only lane 0 gives the strobe, range and last flag.
  logic [LANES-1:0] lane_busy;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] lane_res_valid;
  logic [LANES-1:0] lane_res_last;
  logic [10:0]      lane_res_range [LANES];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]       res_hit;
  logic [127:0]     res_mag;

  // Combined cells
  logic        det_valid;
  logic [10:0] det_range;
  logic        det_last;
  logic        det_hit;
  logic [15:0] det_mag;
  logic [2:0]  det_filter;

  // Stretches
  logic         st_valid;
  logic [10:0]  st_first;
  logic [2:0]   st_extent;
  logic [19:0]  st_amp;
  logic [22:0]  st_rmom;
  logic [23:0]  st_wsum;
  logic [4:0]   st_dwells;
  logic [7:0]   st_peak;
  logic [2:0]   st_filter;
  logic         st_cut;
  logic         st_split;
  logic         st_flush;
  logic [511:0] azt;

  // Plots and replies
  logic         pf_valid;
  logic [127:0] pf_plot;
  logic [15:0]  pf_first_azimuth;
  logic         plot_valid;
  logic [127:0] plot_data;
  logic         reply_valid;
  logic [51:0]  reply_data;
  logic         reply_ready;

  // Registers
  plx_regs #(
    .LANES (LANES)
  ) regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .clk_reg              (clk_reg),
    .rst_reg_n            (reg_rst_n),
    .test_enable          (test_enable),
    .scan_en              (scan_en),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .staged_dwell_cells   (staged_dwell_cells),
    .staged_ref           (staged_ref),
    .staged_guard         (staged_guard),
    .staged_shift         (staged_shift),
    .staged_k             (staged_k),
    .staged_m             (staged_m),
    .staged_n             (staged_n),
    .staged_range_win     (staged_range_win),
    .staged_az_win        (staged_az_win),
    .apply_toggle         (apply_toggle),
    .clear_toggle         (clear_toggle),
    .apply_done_toggle    (apply_done_toggle),
    .clear_done_toggle    (clear_done_toggle),
    .clear_busy           (clear_busy),
    .flush_busy           (flush_busy),
    .count_plot_sent      (count_plot_sent),
    .count_plot_dropped   (count_plot_dropped),
    .count_protocol_error (count_protocol_error),
    .count_ssr_reply      (count_ssr_reply),
    .count_ssr_overflow   (count_ssr_overflow)
  );

  // Video input
  plx_video_in #(
    .LANES (LANES)
  ) video_in (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .s_video_tvalid       (s_video_tvalid),
    .s_video_tready       (s_video_tready),
    .s_video_tdata        (s_video_tdata),
    .s_video_tuser        (s_video_tuser),
    .s_video_tlast        (s_video_tlast),
    .staged_dwell_cells   (staged_dwell_cells),
    .staged_ref           (staged_ref),
    .staged_guard         (staged_guard),
    .staged_shift         (staged_shift),
    .staged_k             (staged_k),
    .staged_m             (staged_m),
    .staged_n             (staged_n),
    .staged_range_win     (staged_range_win),
    .staged_az_win        (staged_az_win),
    .apply_toggle         (apply_toggle),
    .clear_toggle         (clear_toggle),
    .apply_done_toggle    (apply_done_toggle),
    .clear_done_toggle    (clear_done_toggle),
    .clear_busy           (clear_busy),
    .flush_busy           (flush_busy),
    .count_protocol_error (count_protocol_error),
    .cfg_dwell_cells      (cfg_dwell_cells),
    .cfg_ref              (cfg_ref),
    .cfg_guard            (cfg_guard),
    .cfg_shift            (cfg_shift),
    .cfg_k                (cfg_k),
    .cfg_m                (cfg_m),
    .cfg_n                (cfg_n),
    .cfg_range_win        (cfg_range_win),
    .cfg_az_win           (cfg_az_win),
    .cell_valid           (cell_valid),
    .cell_range           (cell_range),
    .cell_received        (cell_received),
    .cell_data            (cell_data),
    .cell_first           (cell_first),
    .cell_last            (cell_last),
    .dwell_start          (dwell_start),
    .dwell_az             (dwell_az),
    .flush_start          (flush_start),
    .flush_cells          (flush_cells),
    .clear_start          (clear_start),
    .lane_busy            (lane_busy),
    .detect_busy          (detect_busy),
    .former_busy          (former_busy | assoc_busy),
    .output_clear_busy    (output_clear_busy)
  );

  // CFAR lanes
  // The combiner takes the flags and magnitudes lane by lane, each lane's
  // filters in ascending order.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    plx_cfar_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) cfar (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .clear_start (clear_start),
      .cfg_ref     (cfg_ref),
      .cfg_guard   (cfg_guard),
      .cfg_shift   (cfg_shift),
      .cfg_k       (cfg_k),
      .cell_valid  (cell_valid),
      .cell_data   (cell_data),
      .cell_first  (cell_first),
      .cell_last   (cell_last),
      .res_valid   (lane_res_valid[lane]),
      .res_range   (lane_res_range[lane]),
      .res_last    (lane_res_last[lane]),
      .res_hit     (res_hit[lane*FILTERS +: FILTERS]),
      .res_mag     (res_mag[16*FILTERS*lane +: 16*FILTERS]),
      .lane_busy   (lane_busy[lane])
    );
  end

  // Doppler combiner
  plx_doppler_combine #(
    .LANES (LANES)
  ) combine (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .clear_start (clear_start),
    .res_valid   (lane_res_valid[0]),
    .res_range   (lane_res_range[0]),
    .res_last    (lane_res_last[0]),
    .res_hit     (res_hit),
    .res_mag     (res_mag),
    .det_valid   (det_valid),
    .det_range   (det_range),
    .det_last    (det_last),
    .det_hit     (det_hit),
    .det_mag     (det_mag),
    .det_filter  (det_filter)
  );

  // Detection state
  plx_detect detect (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .cfg_m       (cfg_m),
    .cfg_n       (cfg_n),
    .det_valid   (det_valid),
    .det_range   (det_range),
    .det_last    (det_last),
    .det_hit     (det_hit),
    .det_mag     (det_mag),
    .det_filter  (det_filter),
    .dwell_start (dwell_start),
    .dwell_az    (dwell_az),
    .flush_start (flush_start),
    .flush_cells (flush_cells),
    .clear_start (clear_start),
    .detect_busy (detect_busy),
    .st_valid    (st_valid),
    .st_first    (st_first),
    .st_extent   (st_extent),
    .st_amp      (st_amp),
    .st_rmom     (st_rmom),
    .st_wsum     (st_wsum),
    .st_dwells   (st_dwells),
    .st_peak     (st_peak),
    .st_filter   (st_filter),
    .st_cut      (st_cut),
    .st_split    (st_split),
    .st_flush    (st_flush),
    .azt         (azt)
  );

  // Plot former
  plx_plot_former former (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .scan_en     (scan_en),
    .clear_start (clear_start),
    .st_valid    (st_valid),
    .st_first    (st_first),
    .st_extent   (st_extent),
    .st_amp      (st_amp),
    .st_rmom     (st_rmom),
    .st_wsum     (st_wsum),
    .st_dwells   (st_dwells),
    .st_peak     (st_peak),
    .st_filter   (st_filter),
    .st_cut      (st_cut),
    .st_split    (st_split),
    .st_flush    (st_flush),
    .azt         (azt),
    .pf_valid         (pf_valid),
    .pf_plot          (pf_plot),
    .pf_first_azimuth (pf_first_azimuth),
    .former_busy      (former_busy)
  );

  // SSR reply FIFO
  plx_ssr_cdc ssr_cdc (
    .ssr_clk     (ssr_clk),
    .ssr_rst_n   (ssr_write_rst_n),
    .ssr_valid   (ssr_valid),
    .ssr_ready   (ssr_ready),
    .ssr_data    (ssr_data[51:0]),
    .clk         (clk),
    .rst_n       (ssr_read_rst_n),
    .block_rst_n (rst_n),
    .reply_valid (reply_valid),
    .reply_data  (reply_data),
    .reply_ready (reply_ready),
    .test_enable (test_enable)
  );

  // SSR association
  plx_ssr_assoc assoc (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (test_enable),
    .scan_en            (scan_en),
    .clear_start        (clear_start),
    .cfg_range_win      (cfg_range_win),
    .cfg_az_win         (cfg_az_win),
    .azt_now            (azt[15:0]),
    .pf_valid           (pf_valid),
    .pf_plot            (pf_plot),
    .pf_first_azimuth   (pf_first_azimuth),
    .reply_valid        (reply_valid),
    .reply_data         (reply_data),
    .reply_ready        (reply_ready),
    .plot_valid         (plot_valid),
    .plot_data          (plot_data),
    .assoc_busy         (assoc_busy),
    .count_ssr_reply    (count_ssr_reply),
    .count_ssr_overflow (count_ssr_overflow)
  );

  // Plot output
  plx_plot_out plot_out (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (test_enable),
    .scan_en            (scan_en),
    .clear_start        (clear_start),
    .plot_valid         (plot_valid),
    .plot_data          (plot_data),
    .m_plot_tvalid      (m_plot_tvalid),
    .m_plot_tready      (m_plot_tready),
    .m_plot_tdata       (m_plot_tdata),
    .m_plot_tlast       (m_plot_tlast),
    .output_clear_busy  (output_clear_busy),
    .count_plot_sent    (count_plot_sent),
    .count_plot_dropped (count_plot_dropped)
  );

  // Check that every unit has drained when a dwell starts
  // The video input ends its wait after four quiet cycles of the busy flags,
  // which holds only while each unit raises its flag soon after taking work.
  drained_at_dwell_start : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    dwell_start |-> !(detect_busy | former_busy | assoc_busy | (|lane_busy))
  );

endmodule
