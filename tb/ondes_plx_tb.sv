// Ondes-PLX testbench
`timescale 1ns/1ps

module ondes_plx_tb #(
  parameter logic [31:0] ID_VALUE = 32'h504C_5805
);

  localparam int MAX_ERRORS_SHOWN = 40;
  localparam int MAX_ERRORS = 200;
  localparam int VIDEO_READY_LIMIT = 520;
  localparam int CLEAR_PASS_CYCLES = 512;
  localparam int PORT_READY_LIMIT = 5;
  localparam real WATCHDOG_NS = 3_000_000.0;
  localparam real RESET_NS = 200.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PLOTS_SENT = 12'h040;
  localparam logic [11:0] ADDR_PLOTS_DROPPED = 12'h044;

  // Clocks and resets

  real period_ns = 8.51;
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic ssr_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ssr_rst_n = 1'b1;
  longint cycle = 0;
  bit started = 1'b0;

  // Ports

  logic s_video_tvalid = 1'b0;
  logic s_video_tready;
  logic [63:0] s_video_tdata = '0;
  logic [27:0] s_video_tuser = '0;
  logic s_video_tlast = 1'b0;
  logic m_plot_tvalid;
  logic m_plot_tready = 1'b0;
  logic [63:0] m_plot_tdata;
  logic m_plot_tlast;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic ssr_valid = 1'b0;
  logic ssr_ready;
  logic [63:0] ssr_data = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ondes_plx dut (
    .clk            (clk),
    .clk_reg        (clk_reg),
    .ssr_clk        (ssr_clk),
    .rst_n          (rst_n),
    .ssr_rst_n      (ssr_rst_n),
    .s_video_tvalid (s_video_tvalid),
    .s_video_tready (s_video_tready),
    .s_video_tdata  (s_video_tdata),
    .s_video_tuser  (s_video_tuser),
    .s_video_tlast  (s_video_tlast),
    .m_plot_tvalid  (m_plot_tvalid),
    .m_plot_tready  (m_plot_tready),
    .m_plot_tdata   (m_plot_tdata),
    .m_plot_tlast   (m_plot_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .ssr_valid      (ssr_valid),
    .ssr_ready      (ssr_ready),
    .ssr_data       (ssr_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Error reporting

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("[%0t] BENCH ERROR: %s", $time, text);
    else if (errors == MAX_ERRORS_SHOWN + 1)
      $display("[%0t] BENCH ERROR: further errors not shown", $time);
    if (errors >= MAX_ERRORS) begin
      $display("[%0t] BENCH FAIL: %0d errors, run stopped", $time, errors);
      $finish;
    end
  endfunction

  function automatic string plot_text(logic [127:0] plot);
    string text;
    text = $sformatf("centroid %0d az %0d first %0d extent %0d dwells %0d", plot[14:0],
                     plot[30:15], plot[41:31], plot[44:42], plot[49:45]);
    text = {text, $sformatf(" amp %0d peak %0d filter %0d", plot[83:64], plot[91:84],
                            plot[94:92])};
    text = {text, $sformatf(" ssr %0d 3a %o cv %0d alt %0d", plot[95], plot[107:96],
                            plot[108], plot[120:109])};
    text = {text, $sformatf(" cut %0d split %0d flush %0d", plot[121], plot[122], plot[123])};
    return text;
  endfunction

  // Clock generation
  // clock_hold stops clk and clk_reg low after the next falling edge.

  bit clock_hold = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_reg = ~clk_reg;
      cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (clock_hold)
        wait (!clock_hold);
    end
  end

  task automatic stop_clock();
    clock_hold = 1'b1;
    @(negedge clk);
  endtask

  initial begin
    #3.7;
    forever #25.0 ssr_clk = ~ssr_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("[%0t] BENCH FAIL: watchdog", $time);
    $finish;
  end

  // Handshake flags, valid from 1 ns after each edge

  logic video_done = 1'b0;
  logic plot_done = 1'b0;
  logic ssr_done = 1'b0;
  logic aw_done = 1'b0;
  logic w_done = 1'b0;
  logic b_done = 1'b0;
  logic ar_done = 1'b0;
  logic r_done = 1'b0;
  longint reg_cycle = 0;

  always @(posedge clk) begin
    video_done <= s_video_tvalid && s_video_tready;
    plot_done <= m_plot_tvalid && m_plot_tready;
  end

  always @(posedge ssr_clk)
    ssr_done <= ssr_valid && ssr_ready;

  always @(posedge clk_reg) begin
    reg_cycle <= reg_cycle + 1;
    aw_done <= s_axil_awvalid && s_axil_awready;
    w_done <= s_axil_wvalid && s_axil_wready;
    b_done <= s_axil_bvalid && s_axil_bready;
    ar_done <= s_axil_arvalid && s_axil_arready;
    r_done <= s_axil_rvalid && s_axil_rready;
  end

  // Outputs held while the logic behind them is in reset

  always @(posedge clk) begin
    if (started && !rst_n && s_video_tready)
      fail("s_video_tready high during rst_n");
    if (started && !rst_n && m_plot_tvalid)
      fail("m_plot_tvalid high during rst_n");
  end

  always @(posedge clk_reg) begin
    if (started && !rst_n && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("AXI4-Lite ready high during rst_n");
    if (started && !rst_n && (s_axil_bvalid || s_axil_rvalid))
      fail("AXI4-Lite response valid during rst_n");
  end

  // ssr_rst_n alone clears the write side on the second ssr_clk edge after it falls, so ssr_ready
  // is checked from the third edge on.
  int ssr_reset_edges = 0;

  always @(posedge ssr_clk) begin
    ssr_reset_edges <= ssr_rst_n ? 0 : ssr_reset_edges + 1;
    if (started && (!rst_n || (!ssr_rst_n && ssr_reset_edges >= 2)) && ssr_ready)
      fail("ssr_ready high during a reset");
  end

  always @(negedge rst_n) begin
    #0.5;
    if (started && (s_video_tready || m_plot_tvalid || s_axil_awready || s_axil_wready || s_axil_arready
        || s_axil_bvalid || s_axil_rvalid || ssr_ready))
      fail("an output did not fall at once with rst_n");
  end

  always @(negedge ssr_rst_n) begin
    repeat (2)
      @(posedge ssr_clk);
    #0.5;
    if (started && !ssr_rst_n && ssr_ready)
      fail("ssr_ready did not fall on the second ssr_clk edge of ssr_rst_n");
  end

  // AXI4-Lite checks

  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  logic last_bvalid = 1'b0;
  logic last_bready = 1'b0;
  logic [1:0] last_bresp = '0;
  logic last_rvalid = 1'b0;
  logic last_rready = 1'b0;
  logic [31:0] last_rdata = '0;
  logic [1:0] last_rresp = '0;
  longint aw_stamp = 0;
  longint w_stamp = 0;
  longint ar_stamp = 0;

  always @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n || !started) begin
      aw_count <= 0;
      w_count <= 0;
      b_count <= 0;
      ar_count <= 0;
      r_count <= 0;
      last_bvalid <= 1'b0;
      last_rvalid <= 1'b0;
    end else begin
      if (last_bvalid && !last_bready && (!s_axil_bvalid || s_axil_bresp != last_bresp))
        fail("write response changed before it was taken");
      if (last_rvalid && !last_rready
          && (!s_axil_rvalid || s_axil_rdata != last_rdata || s_axil_rresp != last_rresp))
        fail("read response changed before it was taken");
      if (s_axil_bvalid && s_axil_bresp != 2'b00)
        fail($sformatf("write response %0d, not OKAY", s_axil_bresp));
      if (s_axil_rvalid && s_axil_rresp != 2'b00)
        fail($sformatf("read response %0d, not OKAY", s_axil_rresp));
      if (s_axil_awvalid && s_axil_awready) begin
        aw_count <= aw_count + 1;
        aw_stamp <= reg_cycle;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_count <= w_count + 1;
        w_stamp <= reg_cycle;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_count <= ar_count + 1;
        ar_stamp <= reg_cycle;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        b_count <= b_count + 1;
        if (b_count >= aw_count || b_count >= w_count)
          fail("write response without a request");
      end
      if (s_axil_rvalid && s_axil_rready) begin
        r_count <= r_count + 1;
        if (r_count >= ar_count)
          fail("read response without a request");
      end
      last_bvalid <= s_axil_bvalid;
      last_bready <= s_axil_bready;
      last_bresp <= s_axil_bresp;
      last_rvalid <= s_axil_rvalid;
      last_rready <= s_axil_rready;
      last_rdata <= s_axil_rdata;
      last_rresp <= s_axil_rresp;
    end
  end

  // AXI4-Lite master

  logic write_busy = 1'b0;
  logic read_busy = 1'b0;
  int axi_skew = 1;

  task automatic reg_edge();
    @(posedge clk_reg);
    #1;
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe,
                          bit skew = 1'b1);
    int address_delay;
    int data_delay;
    int response_delay;
    bit address_sent;
    bit data_sent;
    while (write_busy)
      reg_edge();
    write_busy = 1'b1;
    address_delay = (axi_skew && skew) ? $urandom_range(2) : 0;
    data_delay = (axi_skew && skew) ? $urandom_range(2) : 0;
    response_delay = (axi_skew && skew) ? $urandom_range(2) : 0;
    address_sent = 1'b0;
    data_sent = 1'b0;
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = (address_delay == 0);
    s_axil_wvalid = (data_delay == 0);
    while (!(address_sent && data_sent)) begin
      reg_edge();
      if (aw_done) begin
        address_sent = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (w_done) begin
        data_sent = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (address_delay > 0) begin
        address_delay--;
        s_axil_awvalid = (address_delay == 0);
      end
      if (data_delay > 0) begin
        data_delay--;
        s_axil_wvalid = (data_delay == 0);
      end
    end
    while (!s_axil_bvalid)
      reg_edge();
    repeat (response_delay)
      reg_edge();
    s_axil_bready = 1'b1;
    reg_edge();
    while (!b_done)
      reg_edge();
    s_axil_bready = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    int response_delay;
    while (read_busy)
      reg_edge();
    read_busy = 1'b1;
    response_delay = axi_skew ? $urandom_range(2) : 0;
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    reg_edge();
    while (!ar_done)
      reg_edge();
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid)
      reg_edge();
    repeat (response_delay)
      reg_edge();
    data = s_axil_rdata;
    s_axil_rready = 1'b1;
    reg_edge();
    while (!r_done)
      reg_edge();
    s_axil_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  // Plot output: ready pattern

  int ready_mode = 0;
  int ready_permille = 1000;
  bit took_beat = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      #1;
      if (plot_done)
        took_beat = 1'b1;
      case (ready_mode)
        0: m_plot_tready = 1'b1;
        1: m_plot_tready = 1'b0;
        2: m_plot_tready = ($urandom_range(999) < ready_permille);
        default: m_plot_tready = !took_beat;
      endcase
    end
  end

  // Plot output: protocol and comparison with the expected plots

  logic [127:0] expected_plot[$];
  int expected_kind[$];
  int expected_segment[$];
  int expected_index = 0;
  int plots_received = 0;
  int plots_dropped = 0;
  int sent_base = 0;
  int dropped_base = 0;
  bit plot_second = 1'b0;
  logic [63:0] plot_low = '0;
  logic last_tvalid = 1'b0;
  logic last_tready = 1'b0;
  logic [63:0] last_tdata = '0;
  logic last_tlast = 1'b0;
  longint plot_idle_cycles = 0;

  function automatic void check_plot(logic [127:0] plot);
    int found = -1;
    int j;
    for (j = expected_index; j < expected_plot.size(); j++) begin
      if (expected_plot[j] == plot) begin
        found = j;
        break;
      end
      if (expected_kind[j] == 0)
        break;
    end
    plots_received++;
    if (found < 0) begin
      if (expected_index < expected_plot.size()) begin
        fail($sformatf("plot %0d differs: got      %s", plots_received, plot_text(plot)));
        fail($sformatf("plot %0d differs: expected %s", plots_received,
                       plot_text(expected_plot[expected_index])));
        if (expected_kind[expected_index] == 0)
          expected_index++;
      end else begin
        fail($sformatf("unexpected plot %s", plot_text(plot)));
      end
      return;
    end
    if (expected_kind[found] == 2 && found > expected_index && expected_kind[found - 1] == 2)
      fail($sformatf("plot arrived after an earlier one of its group was lost: %s",
                     plot_text(plot)));
    for (j = expected_index; j < found; j++)
      if (expected_kind[j] == 1)
        plots_dropped++;
    expected_index = found + 1;
  endfunction

  function automatic void settle_plots(int segment);
    while (expected_index < expected_plot.size() && expected_segment[expected_index] <= segment) begin
      if (expected_kind[expected_index] == 0)
        fail($sformatf("missing plot %s", plot_text(expected_plot[expected_index])));
      else if (expected_kind[expected_index] == 1)
        plots_dropped++;
      expected_index++;
    end
  endfunction

  function automatic bit segment_done(int segment);
    return expected_index >= expected_plot.size() || expected_segment[expected_index] > segment;
  endfunction

  always @(posedge clk) begin
    if (!rst_n || !started) begin
      plot_second <= 1'b0;
      last_tvalid <= 1'b0;
    end else begin
      if (last_tvalid && !last_tready
          && (!m_plot_tvalid || m_plot_tdata != last_tdata || m_plot_tlast != last_tlast))
        fail("plot beat changed or withdrawn before it was taken");
      if (m_plot_tvalid && m_plot_tready) begin
        if (m_plot_tlast != plot_second)
          fail($sformatf("m_plot_tlast %0d on beat %0d of a plot", m_plot_tlast, plot_second));
        if (!plot_second) begin
          plot_low <= m_plot_tdata;
          plot_second <= 1'b1;
        end else begin
          check_plot({m_plot_tdata, plot_low});
          plot_second <= 1'b0;
        end
      end
      plot_idle_cycles <= m_plot_tvalid ? 0 : plot_idle_cycles + 1;
      last_tvalid <= m_plot_tvalid;
      last_tready <= m_plot_tready;
      last_tdata <= m_plot_tdata;
      last_tlast <= m_plot_tlast;
    end
  end

  // Video driver

  int gap_permille = 0;
  bit video_busy = 1'b0;
  bit video_abort = 1'b0;
  int target_first[$];
  int target_last[$];
  int target_step[$];
  int target_filter[$];
  int target_magnitude[$];
  longint figure_cycles = 0;
  longint figure_cells = 0;

  function automatic logic [31:0] xorshift32(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic clk_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic send_dwell(int cells, int azimuth, logic [31:0] seed, logic [15:0] mask,
                            int tlast_beat, int beats, int bad_beat, int bad_kind);
    logic [15:0] samples[];
    logic [31:0] state;
    int sample_cells;
    int range_cell;
    int beat;
    int k;
    longint first_cycle;
    logic [10:0] range_field;
    logic beat_field;

    // Generate the dwell's magnitudes
    sample_cells = (beats + 1) / 2;
    samples = new[sample_cells * 8];
    state = (seed == 0) ? 32'd1 : seed;
    for (k = 0; k < sample_cells * 8; k++) begin
      state = xorshift32(state);
      samples[k] = state[15:0] & mask;
    end
    for (int t = 0; t < target_first.size(); t++)
      for (range_cell = target_first[t]; range_cell <= target_last[t] && range_cell < sample_cells;
           range_cell += target_step[t])
        samples[range_cell * 8 + target_filter[t]] = target_magnitude[t][15:0];

    // Send the beats
    first_cycle = 0;
    for (beat = 0; beat < beats && !video_abort; beat++) begin
      range_cell = beat / 2;
      while (gap_permille > 0 && $urandom_range(999) < gap_permille && !video_abort) begin
        s_video_tvalid = 1'b0;
        clk_edge();
      end
      range_field = range_cell[10:0];
      beat_field = beat[0];
      if (beat == bad_beat) begin
        if (bad_kind[0])
          range_field = range_field + 11'd5;
        if (bad_kind[1])
          beat_field = ~beat_field;
      end
      for (k = 0; k < 4; k++)
        s_video_tdata[16 * k +: 16] = samples[range_cell * 8 + 4 * beat[0] + k];
      s_video_tuser = {beat_field, azimuth[15:0], range_field};
      s_video_tlast = (beat == tlast_beat);
      s_video_tvalid = 1'b1;
      clk_edge();
      while (!video_done && !video_abort)
        clk_edge();
      if (beat == 0)
        first_cycle = cycle;
      if (beat == 2 * cells - 1) begin
        figure_cycles += cycle - first_cycle + 1;
        figure_cells += cells;
      end
    end
    s_video_tvalid = 1'b0;
    s_video_tlast = 1'b0;
  endtask

  task automatic run_dwell(int cells, int azimuth, logic [31:0] seed, logic [15:0] mask,
                           int tlast_beat, int beats, int bad_beat, int bad_kind);
    video_busy = 1'b1;
    send_dwell(cells, azimuth, seed, mask, tlast_beat, beats, bad_beat, bad_kind);
    video_busy = 1'b0;
  endtask

  task automatic wait_video_idle();
    int high_cycles = 0;
    int limit = 200000;
    while (video_busy)
      clk_edge();
    while (high_cycles < 16 && limit > 0) begin
      clk_edge();
      high_cycles = s_video_tready ? high_cycles + 1 : 0;
      limit--;
    end
    if (limit == 0)
      fail("s_video_tready did not return after the dwell");
  endtask

  // SSR driver

  logic [63:0] reply_queue[$];
  bit ssr_direct = 1'b0;
  bit ssr_busy = 1'b0;
  bit ssr_abort = 1'b0;
  int replies_sent = 0;

  initial begin
    forever begin
      ssr_clk_edge();
      if (ssr_direct) begin
      end else if (ssr_abort) begin
        ssr_valid = 1'b0;
        reply_queue.delete();
        ssr_busy = 1'b0;
      end else begin
        if (ssr_valid && ssr_done) begin
          void'(reply_queue.pop_front());
          replies_sent++;
          ssr_valid = 1'b0;
        end
        if (reply_queue.size() > 0) begin
          ssr_data = reply_queue[0];
          ssr_valid = 1'b1;
        end
        ssr_busy = ssr_valid;
      end
    end
  end

  task automatic ssr_clk_edge();
    @(posedge ssr_clk);
    #1;
  endtask

  task automatic wait_replies();
    int limit = 10000;
    while ((reply_queue.size() > 0 || ssr_busy || ssr_direct) && limit > 0) begin
      ssr_clk_edge();
      limit--;
    end
    if (limit == 0)
      fail("SSR replies were not taken");
    repeat (4)
      ssr_clk_edge();
  endtask

  // Resets

  task automatic check_ready_after_release(string name, int limit, int which);
    int edges = 0;
    bit seen = 1'b0;
    while (!seen && edges <= 20 * limit) begin
      if (which == 0) begin
        @(posedge clk);
        seen = s_video_tready;
      end else begin
        @(posedge ssr_clk);
        seen = ssr_ready;
      end
      edges++;
    end
    #1;
    if (edges > limit)
      fail($sformatf("%s high %0d edges after the reset, more than %0d", name, edges, limit));
  endtask

  // Soft clear written as the AXI4-Lite port opens after rst_n
  // The port must stay closed for the reset's clear pass and then for the soft clear's own pass.
  // From its first rise, s_video_tready must stay high until a dwell is offered, and a STATUS read
  // taken after that rise must no longer show CLEAR_BUSY.

  bit video_opened = 1'b0;
  bit status_after_open = 1'b0;
  int busy_reads = 0;

  always @(posedge clk_reg) begin
    if (s_axil_arvalid && s_axil_arready)
      status_after_open <= video_opened && s_axil_araddr == ADDR_STATUS;
    if (s_axil_rvalid && s_axil_rready && status_after_open && s_axil_rdata[1]) begin
      busy_reads++;
      if (busy_reads == 1)
        fail("STATUS.CLEAR_BUSY read 1 after s_video_tready had risen");
    end
  end

  task automatic soft_clear_at_release();
    longint start = reg_cycle;
    axi_write(ADDR_CTRL, 32'h2, 4'hF, 1'b0);
    $display("[%0t] CTRL.SOFT_CLEAR taken %0d clk_reg edges after the release", $time,
             (aw_stamp > w_stamp ? aw_stamp : w_stamp) - start);
  endtask

  task automatic check_ready_after_clear();
    int edges = 0;
    int limit = 2 * VIDEO_READY_LIMIT;
    bit fell = 1'b0;
    while (!s_video_tready && edges <= 4 * limit) begin
      clk_edge();
      edges++;
    end
    $display("[%0t] s_video_tready high %0d clk edges after the release and soft clear", $time,
             edges);
    if (edges < 2 * CLEAR_PASS_CYCLES)
      fail($sformatf("s_video_tready high %0d clk edges after the release, during the clear",
                     edges));
    if (edges > limit)
      fail($sformatf("s_video_tready high %0d clk edges after the release, more than %0d", edges,
                     limit));
    busy_reads = 0;
    video_opened = 1'b1;

    // Hold ready until the first dwell
    while (!s_video_tvalid && !video_busy) begin
      if (!s_video_tready && !fell) begin
        fail($sformatf("s_video_tready fell %0d clk edges after the release, before any dwell",
                       edges));
        fell = 1'b1;
      end
      clk_edge();
      edges++;
    end
    video_opened = 1'b0;
    if (busy_reads > 0)
      $display("[%0t] %0d STATUS reads showed CLEAR_BUSY after s_video_tready had risen", $time,
               busy_reads);
  endtask

  task automatic first_read_after_release();
    logic [31:0] data;
    longint start = reg_cycle;
    axi_read(ADDR_ID, data);
    if (ar_stamp - start > PORT_READY_LIMIT)
      fail($sformatf("read address taken %0d clk_reg edges after the reset", ar_stamp - start));
    if (data != ID_VALUE)
      fail($sformatf("ID read as %h after the reset", data));
  endtask

  task automatic first_reply_after_release(logic [63:0] data);
    int edges = 0;
    ssr_direct = 1'b1;
    ssr_valid = 1'b1;
    ssr_data = data;
    ssr_busy = 1'b1;
    do begin
      ssr_clk_edge();
      edges++;
    end while (!ssr_done && edges < 40);
    ssr_valid = 1'b0;
    ssr_busy = 1'b0;
    ssr_direct = 1'b0;
    if (!ssr_done)
      fail("reply offered after the reset was never taken");
    else
      replies_sent++;
    if (edges > PORT_READY_LIMIT)
      fail($sformatf("reply offered after the reset taken at ssr_clk edge %0d", edges));
  endtask

  task automatic test_mode_reset();
    int edges = 0;
    clk_edge();
    test_mode = 1'b1;
    rst_n = 1'b0;
    ssr_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ssr_rst_n = 1'b1;
    fork
      check_ready_after_release("s_video_tready", VIDEO_READY_LIMIT, 0);
      check_ready_after_release("ssr_ready", PORT_READY_LIMIT, 1);
      begin
        while (!(s_axil_arready && s_axil_awready && s_axil_wready) && edges < 8) begin
          @(posedge clk_reg);
          #1;
          edges++;
        end
        $display("[%0t] AXI4-Lite ready %0d clk_reg edges after a reset in test_mode", $time,
                 edges);
        if (edges > 1)
          fail($sformatf("AXI4-Lite ready %0d clk_reg edges after a reset in test_mode", edges));
      end
    join

    // Leave test mode under a functional reset
    rst_n = 1'b0;
    ssr_rst_n = 1'b0;
    #(RESET_NS);
    test_mode = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ssr_rst_n = 1'b1;
    check_ready_after_release("s_video_tready", VIDEO_READY_LIMIT, 0);
  endtask

  task automatic pulse_reset(int kind, int length_ns, int offset, logic [63:0] reply_before,
                             logic [63:0] reply_after);
    int sent;
    if (offset >= 0 && reply_before != 0) begin
      sent = replies_sent;
      reply_queue.push_back(reply_before);
      while (replies_sent == sent)
        @(posedge clk);
      repeat (offset)
        @(posedge clk);
      #1;
    end else begin
      clk_edge();
    end

    // Assert
    if (kind[0]) begin
      video_abort = 1'b1;
      sent_base = plots_received;
      dropped_base = plots_dropped;
    end
    ssr_abort = 1'b1;
    if (kind[0])
      rst_n = 1'b0;
    if (kind[1])
      ssr_rst_n = 1'b0;
    #(length_ns);

    // Release and offer a transfer on each port at once
    while ((kind[0] && video_busy) || ssr_busy)
      #1;
    reply_queue.delete();
    if (kind[2])
      stop_clock();
    rst_n = 1'b1;
    ssr_rst_n = 1'b1;
    video_abort = 1'b0;
    ssr_abort = 1'b0;

    // Keep clk stopped for a while, so that the read side of the SSR FIFO stays in reset
    if (kind[2]) begin
      repeat (12) begin
        @(posedge ssr_clk);
        #1;
        if (ssr_ready)
          fail("ssr_ready high while clk is stopped after the reset");
      end
      clock_hold = 1'b0;
    end
    if (kind[3])
      fork
        soft_clear_at_release();
        check_ready_after_clear();
      join_none
    else if (kind[0])
      fork
        check_ready_after_release("s_video_tready", VIDEO_READY_LIMIT, 0);
      join_none
    if (reply_after != 0)
      ssr_direct = 1'b1;
    fork
      first_read_after_release();
      if (reply_after != 0)
        first_reply_after_release(reply_after);
      else
        check_ready_after_release("ssr_ready", PORT_READY_LIMIT, 1);
    join_none
    #0;
  endtask

  // Case file

  string commands[$];
  int command_index = 0;

  task automatic load_case(string path);
    int file;
    string line;
    string word;
    int segment;
    int kind;
    logic [63:0] high;
    logic [63:0] low;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      word = "";
      if ($sscanf(line, "%s", word) != 1 || word.len() == 0 || word.substr(0, 0) == "#")
        continue;
      if (word == "plot") begin
        void'($sscanf(line, "%s %h %h %h %h", word, segment, kind, high, low));
        expected_plot.push_back({high, low});
        expected_kind.push_back(kind);
        expected_segment.push_back(segment);
      end else begin
        commands.push_back(line);
      end
    end
    $fclose(file);
    $display("[%0t] case %s: %0d commands, %0d plots", $time, path, commands.size(),
             expected_plot.size());
  endtask

  task automatic read_targets(int count);
    string word;
    int first;
    int last;
    int step;
    int filter;
    int magnitude;
    target_first.delete();
    target_last.delete();
    target_step.delete();
    target_filter.delete();
    target_magnitude.delete();
    repeat (count) begin
      void'($sscanf(commands[command_index], "%s %h %h %h %h %h", word, first, last, step, filter,
                    magnitude));
      command_index++;
      target_first.push_back(first);
      target_last.push_back(last);
      target_step.push_back(step < 1 ? 1 : step);
      target_filter.push_back(filter);
      target_magnitude.push_back(magnitude);
    end
  endtask

  // Commands

  int dwells_sent = 0;
  int lanes = 4;

  task automatic run_command(string line);
    string word;
    int a[10];
    logic [63:0] wide[2];
    logic [31:0] data;
    int limit;
    void'($sscanf(line, "%s", word));
    case (word)
      "write": begin
        void'($sscanf(line, "%s %h %h %h", word, a[0], a[1], a[2]));
        axi_write(a[0][11:0], a[1], a[2][3:0]);
        if (a[0] == ADDR_PLOTS_SENT)
          sent_base = plots_received;
        if (a[0] == ADDR_PLOTS_DROPPED)
          dropped_base = plots_dropped;
      end
      "read": begin
        void'($sscanf(line, "%s %h %h %h", word, a[0], a[1], a[2]));
        axi_read(a[0][11:0], data);
        if ((data & a[2]) != a[1])
          fail($sformatf("register %h read %h, expected %h under mask %h", a[0], data, a[1],
                         a[2]));
      end
      "poll": begin
        void'($sscanf(line, "%s %h %h %h %h", word, a[0], a[1], a[2], a[3]));
        limit = a[3];
        do begin
          axi_read(a[0][11:0], data);
          limit--;
        end while ((data & a[1]) != a[2] && limit > 0);
        if ((data & a[1]) != a[2])
          fail($sformatf("register %h stayed %h, waiting for %h under mask %h", a[0], data,
                         a[2], a[1]));
      end
      "rw": begin
        logic [31:0] read_data;
        void'($sscanf(line, "%s %h %h %h", word, a[0], a[1], a[2]));
        axi_skew = 0;
        fork
          axi_write(a[0][11:0], a[1], 4'hF);
          axi_read(a[0][11:0], read_data);
        join
        axi_skew = 1;
        $display("[%0t] read of %h accepted in clk_reg cycle %0d, write in %0d and %0d", $time,
                 a[0], ar_stamp, aw_stamp, w_stamp);
        if (ar_stamp <= (aw_stamp > w_stamp ? aw_stamp : w_stamp)) begin
          if (read_data != a[2])
            fail($sformatf("read with a write of %h: got %h, expected the old %h", a[0],
                           read_data, a[2]));
        end else if (read_data != a[1]) begin
          fail($sformatf("read after a write of %h: got %h, expected %h", a[0], read_data,
                         a[1]));
        end
      end
      "dwell": begin
        void'($sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h", word, a[0], a[1], a[2], a[3],
                      a[4], a[5], a[6], a[7], a[8], a[9]));
        read_targets(a[4]);
        dwells_sent++;
        if (a[9] != 0) begin
          video_busy = 1'b1;
          fork
            run_dwell(a[0], a[1], a[2], a[3][15:0], a[5], a[6], a[7], a[8]);
          join_none
          #0;
        end else begin
          run_dwell(a[0], a[1], a[2], a[3][15:0], a[5], a[6], a[7], a[8]);
        end
      end
      "join": begin
        while (video_busy)
          clk_edge();
      end
      "idle": wait_video_idle();
      "wait": begin
        void'($sscanf(line, "%s %h", word, a[0]));
        repeat (a[0])
          clk_edge();
      end
      "gap": void'($sscanf(line, "%s %h", word, gap_permille));
      "reply": begin
        void'($sscanf(line, "%s %h", word, wide[0]));
        reply_queue.push_back(wide[0]);
      end
      "ssrwait": wait_replies();
      "ssrfill": begin
        int taken;
        void'($sscanf(line, "%s %h", word, a[0]));
        taken = replies_sent;
        repeat (24)
          ssr_clk_edge();
        taken = replies_sent - taken;
        $display("[%0t] SSR FIFO took %0d replies with clk stopped", $time, taken);
        if (taken != a[0])
          fail($sformatf("SSR FIFO took %0d replies with its read side stopped, expected %0d",
                         taken, a[0]));
        if (ssr_ready)
          fail("ssr_ready high at a full SSR FIFO");
      end
      "clock": begin
        void'($sscanf(line, "%s %h", word, a[0]));
        if (a[0] == 0) begin
          stop_clock();
        end else begin
          clock_hold = 1'b0;
          clk_edge();
        end
      end
      "testreset": begin
        sent_base = plots_received;
        dropped_base = plots_dropped;
        test_mode_reset();
      end
      "ready": begin
        void'($sscanf(line, "%s %h %h", word, a[0], a[1]));
        took_beat = 1'b0;
        ready_permille = a[1];
        ready_mode = a[0];
      end
      "vwait": begin
        limit = 100000;
        while (!m_plot_tvalid && limit > 0) begin
          clk_edge();
          limit--;
        end
        if (!m_plot_tvalid)
          fail("no plot offered");
      end
      "drain": begin
        void'($sscanf(line, "%s %h", word, a[0]));
        limit = 400000;
        while (!segment_done(a[0]) && plot_idle_cycles <= 600 && limit > 0) begin
          clk_edge();
          limit--;
        end
        if (limit == 0)
          fail("plot output did not drain");

        // Drop a lone first beat, so that the next segment pairs its beats afresh
        if (plot_second) begin
          fail("a plot was left after its first beat");
          plot_second <= 1'b0;
        end
        settle_plots(a[0]);
      end
      "count": begin
        void'($sscanf(line, "%s %h %h %h", word, a[0], a[1], a[2]));
        axi_read(a[0][11:0], data);
        if (data < a[1] || data > a[2])
          fail($sformatf("counter %h is %0d, expected %0d to %0d", a[0], data, a[1], a[2]));
      end
      "sent": begin
        axi_read(ADDR_PLOTS_SENT, data);
        if (data != plots_received - sent_base)
          fail($sformatf("PLOTS_SENT %0d, %0d plots received", data, plots_received - sent_base));
        axi_read(ADDR_PLOTS_DROPPED, data);
        if (data != plots_dropped - dropped_base)
          fail($sformatf("PLOTS_DROPPED %0d, %0d plots missing", data,
                         plots_dropped - dropped_base));
        $display("[%0t] %0d plots received, %0d dropped", $time, plots_received - sent_base,
                 plots_dropped - dropped_base);
      end
      "reset": begin
        void'($sscanf(line, "%s %h %h %h %h %h", word, a[0], a[1], a[2], wide[0], wide[1]));
        pulse_reset(a[0], a[1], a[2], wide[0], wide[1]);
      end
      "figure": begin
        real ratio;
        ratio = figure_cells > 0 ? real'(figure_cycles) / real'(figure_cells) : 0.0;
        $display("FIGURE cycles_per_range_cell %.4f", ratio);
        if (ratio > 8.0 / lanes)
          fail($sformatf("%.4f cycles a range range_cell, more than %0d", ratio, 8 / lanes));
      end
      "end": ;
      default: fail($sformatf("unknown command %s", word));
    endcase
  endtask

  // Main sequence

  initial begin
    string test;
    string folder;
    logic [31:0] status;
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
    end
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    load_case({folder, "/", test, ".txt"});

    // Reset twice. The second pulse comes once the reset synchronizers have run, so that every
    // asynchronous reset sees an edge, because registers behind a closed clock gate otherwise keep
    // their start value in Verilator.
    #0.1;
    rst_n = 1'b0;
    ssr_rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    ssr_rst_n = 1'b1;
    #(160.0);
    rst_n = 1'b0;
    ssr_rst_n = 1'b0;
    #1;
    started = 1'b1;
    #(200.0);
    rst_n = 1'b1;
    ssr_rst_n = 1'b1;
    check_ready_after_release("s_video_tready", VIDEO_READY_LIMIT, 0);
    axi_read(ADDR_STATUS, status);
    lanes = (status[7:4] == 2) ? 2 : 4;
    $display("[%0t] out of reset, LANES = %0d", $time, status[7:4]);

    // Run the case
    while (command_index < commands.size()) begin
      string line;
      string word;
      line = commands[command_index];
      command_index++;
      void'($sscanf(line, "%s", word));
      if (word == "dwell" || word == "reset" || word == "drain" || word == "figure"
          || word == "clock" || word == "testreset")
        $display("[%0t] %s", $time, line.substr(0, line.len() - 2));
      run_command(line);
    end

    repeat (20)
      clk_edge();
    if (aw_count != b_count || w_count != b_count || ar_count != r_count)
      fail($sformatf("AXI4-Lite requests and responses differ: aw %0d w %0d b %0d ar %0d r %0d",
                     aw_count, w_count, b_count, ar_count, r_count));
    if (expected_index < expected_plot.size())
      fail($sformatf("%0d expected plots left unchecked", expected_plot.size() - expected_index));
    $display("[%0t] %0d dwells, %0d plots received, %0d errors", $time, dwells_sent,
             plots_received, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
