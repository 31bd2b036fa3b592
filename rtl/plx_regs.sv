// Register file

module plx_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        test_enable,
  input  logic        scan_en,

  // AXI4-Lite slave on clk_reg
  // Address bits [1:0] are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // Staging set, limited, and its handshakes
  output logic [11:0] staged_dwell_cells,
  output logic [5:0]  staged_ref,
  output logic [2:0]  staged_guard,
  output logic [3:0]  staged_shift,
  output logic [63:0] staged_k,
  output logic [3:0]  staged_m,
  output logic [3:0]  staged_n,
  output logic [7:0]  staged_range_win,
  output logic [15:0] staged_az_win,
  output logic        apply_toggle,
  output logic        clear_toggle,
  input  logic        apply_done_toggle,
  input  logic        clear_done_toggle,
  input  logic        clear_busy,
  input  logic        flush_busy,

  // Counter strobes on clk
  input  logic        count_plot_sent,
  input  logic        count_plot_dropped,
  input  logic        count_protocol_error,
  input  logic        count_ssr_reply,
  input  logic        count_ssr_overflow
);

  localparam logic [23:0] BLOCK_NAME = 24'h504C_58;
  localparam logic [7:0]  REVISION   = 8'h05;

  // Word addresses
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_DWELL_CELLS = 10'h004;
  localparam logic [9:0] ADDR_CFAR_WINDOW = 10'h005;
  localparam logic [9:0] ADDR_THRESH_0    = 10'h006;
  localparam logic [9:0] ADDR_THRESH_1    = 10'h007;
  localparam logic [9:0] ADDR_MOFN        = 10'h008;
  localparam logic [9:0] ADDR_SSR_WINDOW  = 10'h009;
  localparam logic [9:0] ADDR_COUNTER     = 10'h010;

  localparam int COUNTERS = 5;

  // Revision from metal-programmable tie pairs
  logic [7:0] revision_value;

  plx_revision #(
    .VALUE (REVISION)
  ) revision (
    .value (revision_value)
  );

  // Write channel
  // Address and data are taken as they come and held until both are there
  // and the previous response has gone, so one write can finish every cycle.
  logic        aw_held;
  logic [9:0]  aw_word_held;
  logic        w_held;
  logic [31:0] w_data_held;
  logic [3:0]  w_strb_held;

  logic        aw_fire;
  logic        w_fire;
  logic        aw_have;
  logic        w_have;
  logic        write_fire;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;

  assign aw_fire    = s_axil_awvalid & s_axil_awready;
  assign w_fire     = s_axil_wvalid & s_axil_wready;
  assign aw_have    = aw_held | aw_fire;
  assign w_have     = w_held | w_fire;
  assign write_fire = aw_have & w_have & (~s_axil_bvalid | s_axil_bready);
  assign write_word = aw_held ? aw_word_held : s_axil_awaddr[11:2];
  assign write_data = w_held ? w_data_held : s_axil_wdata;
  assign write_strb = w_held ? w_strb_held : s_axil_wstrb;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
    end else begin
      aw_held        <= aw_have & ~write_fire;
      w_held         <= w_have & ~write_fire;
      s_axil_awready <= ~(aw_have & ~write_fire);
      s_axil_wready  <= ~(w_have & ~write_fire);
      s_axil_bvalid  <= write_fire | (s_axil_bvalid & ~s_axil_bready);
    end
  end

  // Hold the write address
  logic aw_word_clk;

  plx_clock_gate aw_word_gate (
    .clk         (clk_reg),
    .enable      (aw_fire),
    .test_enable (scan_en),
    .gated_clk   (aw_word_clk)
  );

  always_ff @(posedge aw_word_clk) begin
    aw_word_held <= s_axil_awaddr[11:2];
  end

  // Hold the write data
  logic w_data_clk;

  plx_clock_gate w_data_gate (
    .clk         (clk_reg),
    .enable      (w_fire),
    .test_enable (scan_en),
    .gated_clk   (w_data_clk)
  );

  always_ff @(posedge w_data_clk) begin
    w_data_held <= s_axil_wdata;
    w_strb_held <= s_axil_wstrb;
  end

  assign s_axil_bresp = 2'b00;

  // Write decode
  logic write_ctrl;
  logic [COUNTERS-1:0] write_counter;

  assign write_ctrl = write_fire & (write_word == ADDR_CTRL);

  for (genvar index = 0; index < COUNTERS; index++) begin : g_write_counter
    assign write_counter[index] = write_fire & (write_word == ADDR_COUNTER + 10'(index));
  end

  // Staging registers
  // Only the defined fields are stored, and bits outside them read 0.
  logic [11:0] dwell_cells;
  logic [5:0]  ref_cells;
  logic [2:0]  guard_cells;
  logic [3:0]  shift;
  logic [31:0] thresh_0;
  logic [31:0] thresh_1;
  logic [3:0]  m_hits;
  logic [3:0]  n_dwells;
  logic [7:0]  range_win;
  logic [15:0] az_win;

  localparam int STAGING = 6;

  logic [STAGING-1:0] staging_write;
  logic [STAGING-1:0] staging_clk;

  assign staging_write[0] = write_fire & (write_word == ADDR_DWELL_CELLS);
  assign staging_write[1] = write_fire & (write_word == ADDR_CFAR_WINDOW);
  assign staging_write[2] = write_fire & (write_word == ADDR_THRESH_0);
  assign staging_write[3] = write_fire & (write_word == ADDR_THRESH_1);
  assign staging_write[4] = write_fire & (write_word == ADDR_MOFN);
  assign staging_write[5] = write_fire & (write_word == ADDR_SSR_WINDOW);

  for (genvar index = 0; index < STAGING; index++) begin : g_staging_gate
    plx_clock_gate gate (
      .clk         (clk_reg),
      .enable      (staging_write[index]),
      .test_enable (test_enable),
      .gated_clk   (staging_clk[index])
    );
  end

  // Write the selected bytes
  always_ff @(posedge staging_clk[0] or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      dwell_cells <= 12'd2048;
    end else begin
      if (write_strb[0]) begin
        dwell_cells[7:0] <= write_data[7:0];
      end
      if (write_strb[1]) begin
        dwell_cells[11:8] <= write_data[11:8];
      end
    end
  end

  always_ff @(posedge staging_clk[1] or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      ref_cells   <= 6'd16;
      guard_cells <= 3'd2;
      shift       <= 4'd8;
    end else begin
      if (write_strb[0]) begin
        ref_cells <= write_data[5:0];
      end
      if (write_strb[1]) begin
        guard_cells <= write_data[10:8];
      end
      if (write_strb[2]) begin
        shift <= write_data[19:16];
      end
    end
  end

  always_ff @(posedge staging_clk[2] or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      thresh_0 <= 32'h4040_4040;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_strb[lane]) begin
          thresh_0[8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  always_ff @(posedge staging_clk[3] or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      thresh_1 <= 32'h4040_4040;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_strb[lane]) begin
          thresh_1[8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  always_ff @(posedge staging_clk[4] or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      m_hits   <= 4'd3;
      n_dwells <= 4'd5;
    end else begin
      if (write_strb[0]) begin
        m_hits <= write_data[3:0];
      end
      if (write_strb[1]) begin
        n_dwells <= write_data[11:8];
      end
    end
  end

  always_ff @(posedge staging_clk[5] or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      range_win <= 8'd2;
      az_win    <= 16'h0100;
    end else begin
      if (write_strb[0]) begin
        range_win <= write_data[7:0];
      end
      if (write_strb[2]) begin
        az_win[7:0] <= write_data[23:16];
      end
      if (write_strb[3]) begin
        az_win[15:8] <= write_data[31:24];
      end
    end
  end

  // Limits applied on the way to the core
  always_comb begin
    if (dwell_cells < 12'd16) begin
      staged_dwell_cells = 12'd16;
    end else if (dwell_cells > 12'd2048) begin
      staged_dwell_cells = 12'd2048;
    end else begin
      staged_dwell_cells = dwell_cells;
    end

    if (ref_cells == 6'd0) begin
      staged_ref = 6'd1;
    end else if (ref_cells > 6'd32) begin
      staged_ref = 6'd32;
    end else begin
      staged_ref = ref_cells;
    end

    staged_guard = (guard_cells > 3'd4) ? 3'd4 : guard_cells;

    if (n_dwells == 4'd0) begin
      staged_n = 4'd1;
    end else if (n_dwells > 4'd8) begin
      staged_n = 4'd8;
    end else begin
      staged_n = n_dwells;
    end

    if (m_hits == 4'd0) begin
      staged_m = 4'd1;
    end else if (m_hits > staged_n) begin
      staged_m = staged_n;
    end else begin
      staged_m = m_hits;
    end
  end

  assign staged_shift     = shift;
  assign staged_k         = {thresh_1, thresh_0};
  assign staged_range_win = range_win;
  assign staged_az_win    = az_win;

  // Apply and soft clear requests
  // A request that is still pending is not toggled again, so a second
  // write before the core has answered leaves one request.
  logic apply_pending;
  logic clear_pending;

  assign apply_pending = apply_toggle ^ apply_done_toggle;
  assign clear_pending = clear_toggle ^ clear_done_toggle;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      apply_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else if (write_ctrl) begin
      if (write_data[0] & ~apply_pending) begin
        apply_toggle <= ~apply_toggle;
      end
      if (write_data[1] & ~clear_pending) begin
        clear_toggle <= ~clear_toggle;
      end
    end
  end

  // Counter clear requests
  logic [COUNTERS-1:0] counter_clear_toggle;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      counter_clear_toggle <= '0;
    end else begin
      counter_clear_toggle <= counter_clear_toggle ^ write_counter;
    end
  end

  // Counters on clk
  // clk_reg is clk divided by two with aligned edges, so the toggles and the
  // counter values cross as ordinary synchronous paths. A clear and an
  // increment in one cycle leave the counter at 1.
  logic [COUNTERS-1:0] counter_clear_seen;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0] counter_increment;
  logic [31:0]         counter [COUNTERS];

  assign counter_clear     = counter_clear_toggle ^ counter_clear_seen;
  assign counter_increment = {count_ssr_overflow, count_ssr_reply, count_protocol_error,
                              count_plot_dropped, count_plot_sent};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_clear_seen <= '0;
    end else begin
      counter_clear_seen <= counter_clear_toggle;
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clk;

    plx_clock_gate gate (
      .clk         (clk),
      .enable      (counter_clear[index] | counter_increment[index]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (counter_clear[index]) begin
        counter[index] <= {31'd0, counter_increment[index]};
      end else begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // Read-back words
  logic [31:0] dwell_cells_word;
  logic [31:0] cfar_window_word;
  logic [31:0] mofn_word;
  logic [31:0] ssr_window_word;
  logic [31:0] status_word;

  assign dwell_cells_word = {20'd0, dwell_cells};
  assign cfar_window_word = {12'd0, shift, 5'd0, guard_cells, 2'd0, ref_cells};
  assign mofn_word        = {20'd0, n_dwells, 4'd0, m_hits};
  assign ssr_window_word  = {az_win, 8'd0, range_win};

  assign status_word = {24'd0, 4'(LANES), 1'b0, flush_busy, clear_busy | clear_pending,
                        apply_pending};

  // Read channel
  // The read data is taken in the cycle of the address handshake, so a
  // write that completes in the same cycle is not yet seen.
  logic        ar_fire;
  logic [9:0]  read_word;
  logic [31:0] read_value;

  assign ar_fire   = s_axil_arvalid & s_axil_arready;
  assign read_word = s_axil_araddr[11:2];

  always_comb begin
    read_value = '0;
    unique case (read_word)
      ADDR_ID:              read_value = {BLOCK_NAME, revision_value};
      ADDR_STATUS:          read_value = status_word;
      ADDR_DWELL_CELLS:     read_value = dwell_cells_word;
      ADDR_CFAR_WINDOW:     read_value = cfar_window_word;
      ADDR_THRESH_0:        read_value = thresh_0;
      ADDR_THRESH_1:        read_value = thresh_1;
      ADDR_MOFN:            read_value = mofn_word;
      ADDR_SSR_WINDOW:      read_value = ssr_window_word;
      ADDR_COUNTER + 10'd0: read_value = counter[0];
      ADDR_COUNTER + 10'd1: read_value = counter[1];
      ADDR_COUNTER + 10'd2: read_value = counter[2];
      ADDR_COUNTER + 10'd3: read_value = counter[3];
      ADDR_COUNTER + 10'd4: read_value = counter[4];
      default:              read_value = '0;
    endcase
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      s_axil_rvalid  <= ar_fire | (s_axil_rvalid & ~s_axil_rready);
      s_axil_arready <= ~(ar_fire | (s_axil_rvalid & ~s_axil_rready));
    end
  end

  logic read_data_clk;

  plx_clock_gate read_data_gate (
    .clk         (clk_reg),
    .enable      (ar_fire),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      s_axil_rdata <= '0;
    end else begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_rresp = 2'b00;

endmodule
