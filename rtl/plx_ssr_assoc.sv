// SSR association

module plx_ssr_assoc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         scan_en,
  input  logic         clear_start,

  input  logic [7:0]   cfg_range_win,
  input  logic [15:0]  cfg_az_win,
  input  logic [15:0]  azt_now,

  input  logic         pf_valid,
  // The SSR fields and the zero bits of the plot are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] pf_plot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  pf_first_azimuth,

  input  logic         reply_valid,
  input  logic [51:0]  reply_data,
  output logic         reply_ready,

  output logic         plot_valid,
  output logic [127:0] plot_data,
  output logic         assoc_busy,

  output logic         count_ssr_reply,
  output logic         count_ssr_overflow
);

  // Plot fields used by the test
  // pf_plot and pf_first_azimuth (AZT[D]) hold from pf_valid until the next
  // plot, at least four cycles, so every stage below reads them directly.
  logic [10:0] plot_first;
  logic [2:0]  plot_extent;

  assign plot_first  = pf_plot[41:31];
  assign plot_extent = pf_plot[44:42];

  // Stage valid flags
  logic window_valid;
  logic match_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      match_valid  <= 1'b0;
      plot_valid   <= 1'b0;
    end else if (clear_start) begin
      window_valid <= 1'b0;
      match_valid  <= 1'b0;
      plot_valid   <= 1'b0;
    end else begin
      window_valid <= pf_valid;
      match_valid  <= window_valid;
      plot_valid   <= match_valid;
    end
  end

  assign assoc_busy = pf_valid | window_valid | match_valid;

  // Range and azimuth windows
  logic signed [12:0] range_low;
  logic signed [12:0] range_high;
  logic [15:0]        azimuth_low;
  logic [15:0]        azimuth_span;
  logic               azimuth_all;
  logic [17:0]        span;
  logic               window_clk;

  assign span = {2'b00, azt_now - pf_first_azimuth} + {1'b0, cfg_az_win, 1'b0};

  plx_clock_gate gate_window (
    .clk         (clk),
    .enable      (pf_valid),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    range_low    <= $signed({2'b00, plot_first}) - $signed({5'd0, cfg_range_win});
    range_high   <= $signed({2'b00, plot_first}) + $signed({10'd0, plot_extent})
                    + $signed({5'd0, cfg_range_win});
    azimuth_low  <= pf_first_azimuth - cfg_az_win;
    azimuth_span <= span[15:0];
    azimuth_all  <= |span[17:16];
  end

  // Reply store
  // Writes wait in the compare cycle, so the entries and the write pointer
  // seen by the pick stage in the next cycle are the ones that were compared.
  logic [15:0] store_valid;
  logic [3:0]  store_next;
  logic [51:0] store_word [16];
  logic        store_write;
  logic        store_clk;

  assign reply_ready = ~window_valid;
  assign store_write = reply_valid & reply_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_ssr_reply    <= 1'b0;
      count_ssr_overflow <= 1'b0;
    end else begin
      count_ssr_reply    <= store_write;
      count_ssr_overflow <= store_write & store_valid[store_next];
    end
  end

  plx_clock_gate gate_store (
    .clk         (clk),
    .enable      (store_write),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // Mark the entry and advance the pointer
  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= '0;
      store_next  <= '0;
    end else begin
      store_valid <= store_valid | (16'd1 << store_next);
      store_next  <= store_next + 4'd1;
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_clk;
    logic [51:0] word;

    plx_clock_gate gate (
      .clk         (clk),
      .enable      (store_write && (store_next == entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= reply_data;
    end

    assign store_word[entry] = word;
  end

  // Compare the plot with every entry
  logic [15:0] match;
  logic        match_clk;

  plx_clock_gate gate_match (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      logic [10:0] reply_range;
      logic [15:0] reply_azimuth;
      logic [15:0] offset;
      logic        range_hit;
      logic        azimuth_hit;
      reply_range   = store_word[entry][34:24];
      reply_azimuth = store_word[entry][50:35];
      offset        = reply_azimuth - azimuth_low;
      range_hit     = ($signed({2'b00, reply_range}) >= range_low)
                      && ($signed({2'b00, reply_range}) <= range_high);
      azimuth_hit   = azimuth_all || (offset <= azimuth_span);
      match[entry] <= store_valid[entry] & range_hit & azimuth_hit;
    end
  end

  // Pick the most recent match
  // Entries below the write pointer were stored after those at or above it.
  logic [15:0] newer;
  logic [15:0] candidates;
  logic [15:0] grant;
  logic [24:0] tag;

  always_comb begin
    logic seen;
    for (int entry = 0; entry < 16; entry++) begin
      newer[entry] = entry < store_next;
    end
    candidates = (|(match & newer)) ? (match & newer) : match;
    seen = 1'b0;
    for (int entry = 15; entry >= 0; entry--) begin
      grant[entry] = candidates[entry] & ~seen;
      seen         = seen | candidates[entry];
    end
    tag = '0;
    for (int entry = 0; entry < 16; entry++) begin
      tag = tag | ({25{grant[entry]}} & {store_word[entry][51], store_word[entry][23:0]});
    end
  end

  // Tagged plot
  logic plot_clk;

  plx_clock_gate gate_plot (
    .clk         (clk),
    .enable      (match_valid),
    .test_enable (test_enable),
    .gated_clk   (plot_clk)
  );

  logic [49:0]  plot_position;
  logic [30:0]  plot_amplitude;
  logic [2:0]   plot_flags;
  logic         plot_ssr_valid;
  logic [24:0]  plot_tag;

  always_ff @(posedge plot_clk) begin
    plot_position  <= pf_plot[49:0];
    plot_amplitude <= pf_plot[94:64];
    plot_flags     <= pf_plot[123:121];
    plot_ssr_valid <= |match;
    plot_tag       <= tag;
  end

  assign plot_data[49:0]    = plot_position;
  assign plot_data[63:50]   = '0;
  assign plot_data[94:64]   = plot_amplitude;
  assign plot_data[95]      = plot_ssr_valid;
  assign plot_data[107:96]  = plot_tag[11:0];
  assign plot_data[108]     = plot_tag[24];
  assign plot_data[120:109] = plot_tag[23:12];
  assign plot_data[123:121] = plot_flags;
  assign plot_data[127:124] = '0;

endmodule
