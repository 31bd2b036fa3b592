// Ondes-PLX soft clear testbench
`timescale 1ns/1ps

module ondes_plx_extra_tb;

  localparam int DWELL_BEATS = 4096;
  localparam int CLEAR_CYCLES = 512;
  localparam int VIDEO_READY_LIMIT = 520;
  localparam int DRAIN_LIMIT = 1000;
  localparam int CLEAR_LIMIT = 2000;
  localparam real WATCHDOG_NS = 2_000_000.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_DWELL_CELLS = 12'h010;
  localparam logic [11:0] ADDR_THRESH_0 = 12'h018;
  localparam logic [11:0] ADDR_PROTOCOL_ERRORS = 12'h048;
  localparam logic [31:0] ID_VALUE = 32'h504C_5802;

  // Clocks and resets

  real period_ns = 8.51;
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic ssr_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ssr_rst_n = 1'b1;
  longint cycle = 0;

  // Ports

  logic s_video_tvalid = 1'b0;
  logic s_video_tready;
  logic [63:0] s_video_tdata = '0;
  logic [27:0] s_video_tuser = '0;
  logic s_video_tlast = 1'b0;
  logic m_plot_tvalid;
  logic m_plot_tready = 1'b1;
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
    if (errors <= 30)
      $display("[%0t] BENCH ERROR: %s", $time, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "ondes_plx_extra_tb failed");
    end
  endtask

  // Clock generation

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_reg = ~clk_reg;
      cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #5.3;
    forever #25.0 ssr_clk = ~ssr_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    finish_run();
  end

  task automatic clk_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic reg_edge();
    @(posedge clk_reg);
    #1;
  endtask

  // Handshakes of the cycle that just ended, read 1 ns after each edge

  logic video_taken = 1'b0;
  logic aw_taken = 1'b0;
  logic w_taken = 1'b0;
  logic b_taken = 1'b0;
  logic ar_taken = 1'b0;
  logic r_taken = 1'b0;
  logic [31:0] r_word = '0;

  always @(posedge clk)
    video_taken <= s_video_tvalid && s_video_tready;

  always @(posedge clk_reg) begin
    aw_taken <= s_axil_awvalid && s_axil_awready;
    w_taken <= s_axil_wvalid && s_axil_wready;
    b_taken <= s_axil_bvalid && s_axil_bready;
    ar_taken <= s_axil_arvalid && s_axil_arready;
    r_taken <= s_axil_rvalid && s_axil_rready;
    r_word <= s_axil_rdata;
  end

  // Ready checks
  // The video driver sets these 1 ns after an edge, and they apply to the cycle up to the next edge.

  bit ready_high = 1'b0;
  bit ready_low = 1'b0;
  string ready_case = "";

  always @(posedge clk) begin
    if (ready_high && !s_video_tready)
      fail($sformatf("s_video_tready low in cycle %0d, %s", cycle, ready_case));
    if (ready_low && s_video_tready)
      fail($sformatf("s_video_tready high in cycle %0d, %s", cycle, ready_case));
  end

  // Record the last fall of ready
  longint ready_fall_cycle = 0;

  always @(negedge s_video_tready)
    ready_fall_cycle = cycle;

  // Plot output stays empty, because every magnitude is 0

  always @(posedge clk)
    if (rst_n && m_plot_tvalid)
      fail($sformatf("plot offered in cycle %0d with no target sent", cycle));

  // AXI4-Lite master

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    int edges = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    do begin
      reg_edge();
      edges++;
      if (aw_taken)
        s_axil_awvalid = 1'b0;
      if (w_taken)
        s_axil_wvalid = 1'b0;
    end while (!b_taken && edges < 50);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    if (!b_taken)
      fail($sformatf("write of %h to %h got no response", data, address));
    else if (s_axil_bresp != 2'b00)
      fail($sformatf("write to %h answered %0d, not OKAY", address, s_axil_bresp));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int edges = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do begin
      reg_edge();
      edges++;
      if (ar_taken)
        s_axil_arvalid = 1'b0;
    end while (!r_taken && edges < 50);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    data = r_word;
    if (!r_taken)
      fail($sformatf("read of %h got no response", address));
  endtask

  // Soft clear and its end
  // clear_end_cycle is the clk cycle in which STATUS first read CLEAR_BUSY low. clear_first_status
  // holds the first STATUS read after the write and clear_status the one that read CLEAR_BUSY low.

  bit clear_running = 1'b0;
  bit clear_written = 1'b0;
  longint clear_end_cycle = 0;
  logic [31:0] clear_ctrl = 32'h2;
  logic [31:0] clear_first_status = '0;
  logic [31:0] clear_status = '0;

  task automatic soft_clear();
    logic [31:0] status;
    int reads = 0;
    clear_running = 1'b1;
    clear_written = 1'b0;
    reg_write(ADDR_CTRL, clear_ctrl);
    clear_written = 1'b1;
    reg_read(ADDR_STATUS, status);
    clear_first_status = status;
    if (!status[1])
      fail("STATUS.CLEAR_BUSY low right after the soft clear was written");
    while (status[1] && reads < 2000) begin
      reg_read(ADDR_STATUS, status);
      reads++;
    end
    if (status[1])
      fail("STATUS.CLEAR_BUSY did not fall");
    clear_status = status;
    clear_end_cycle = cycle;
    clear_running = 1'b0;
    $display("[%0t] soft clear done, CLEAR_BUSY read low in cycle %0d", $time, cycle);
  endtask

  task automatic wait_clear();
    while (clear_running)
      clk_edge();
  endtask

  // Video driver
  // Beats keep their range index in a dropped dwell, so that the block would count them as out of
  // place if it took them for a new dwell.

  longint last_beat_cycle = 0;
  int dwells_sent = 0;

  task automatic offer_beat(int beat, int beats, int azimuth);
    s_video_tdata = '0;
    s_video_tuser = {beat[0], azimuth[15:0], beat[11:1]};
    s_video_tlast = (beat == beats - 1);
    s_video_tvalid = 1'b1;
  endtask

  task automatic send_dwell(int beats, int azimuth, int gap_permille, int clear_beat);
    dwells_sent++;
    for (int beat = 0; beat < beats; beat++) begin
      while (gap_permille > 0 && $urandom_range(999) < gap_permille) begin
        s_video_tvalid = 1'b0;
        clk_edge();
      end
      offer_beat(beat, beats, azimuth);
      if (beat == clear_beat)
        fork
          soft_clear();
        join_none
      do
        clk_edge();
      while (!video_taken);

      // Ready stays high from the first beat until the last one
      if (beat == 0) begin
        ready_high = 1'b1;
        ready_case = $sformatf("within dwell %0d", dwells_sent);
      end
    end
    last_beat_cycle = cycle;
    ready_high = 1'b0;
    s_video_tvalid = 1'b0;
    s_video_tlast = 1'b0;
  endtask

  // Check one cycle after the last beat
  task automatic expect_after_last(bit high, string text);
    ready_case = text;
    ready_high = high;
    ready_low = !high;
    clk_edge();
    ready_high = 1'b0;
    ready_low = 1'b0;
  endtask

  task automatic wait_ready(int limit, string text, output int waited);
    waited = 0;
    while (!s_video_tready && waited < limit) begin
      clk_edge();
      waited++;
    end
    if (!s_video_tready)
      fail($sformatf("s_video_tready still low %0d cycles %s", limit, text));
  endtask

  // Send a whole dwell and check the drain after it
  task automatic full_dwell(int azimuth, int gap_permille, int beats = DWELL_BEATS);
    int waited;
    send_dwell(beats, azimuth, gap_permille, -1);
    expect_after_last(1'b0, $sformatf("after the last beat of dwell %0d", dwells_sent));
    wait_ready(DRAIN_LIMIT, "after a dwell", waited);
    $display("[%0t] dwell %0d received, ready again %0d cycles after its last beat", $time,
             dwells_sent, waited + 1);
  endtask

  task automatic expect_errors(int count);
    logic [31:0] data;
    reg_read(ADDR_PROTOCOL_ERRORS, data);
    if (data != count)
      fail($sformatf("PROTOCOL_ERRORS is %0d, expected %0d", data, count));
    else
      $display("[%0t] PROTOCOL_ERRORS is %0d", $time, data);
  endtask

  // Soft clear with no dwell in progress
  // The first beat of the next dwell is offered once the write is answered and must wait for the clear.

  task automatic run_idle_clear();
    longint write_cycle;
    longint low_cycles;
    int waited;
    logic [31:0] status;

    full_dwell(16'h0100, 0);
    repeat (20)
      clk_edge();
    write_cycle = cycle;
    fork
      soft_clear();
    join_none
    while (!clear_written)
      clk_edge();
    if (s_video_tready)
      fail("s_video_tready high once the soft clear was written with no dwell in progress");
    offer_beat(0, DWELL_BEATS, 16'h0200);
    waited = 0;
    do begin
      clk_edge();
      waited++;
    end while (!video_taken && waited < CLEAR_LIMIT);
    low_cycles = cycle - 1 - ready_fall_cycle;
    $display("[%0t] first beat after an idle soft clear taken %0d cycles after the write, ready low for %0d",
             $time, cycle - write_cycle, low_cycles);
    s_video_tvalid = 1'b0;
    if (!video_taken)
      fail("first beat never taken after an idle soft clear");
    else if (low_cycles < CLEAR_CYCLES)
      fail($sformatf("ready low for %0d cycles in an idle soft clear, shorter than its %0d-cycle pass",
                     low_cycles, CLEAR_CYCLES));
    ready_high = 1'b1;
    ready_case = "within the dwell started after an idle clear";
    wait_clear();
    reg_read(ADDR_STATUS, status);
    if (status[1])
      fail("STATUS.CLEAR_BUSY high after the clear let a beat in");

    // Finish the dwell that the held beat started
    for (int beat = 1; beat < DWELL_BEATS; beat++) begin
      offer_beat(beat, DWELL_BEATS, 16'h0200);
      do
        clk_edge();
      while (!video_taken);
    end
    ready_high = 1'b0;
    s_video_tvalid = 1'b0;
    s_video_tlast = 1'b0;
    expect_after_last(1'b0, "after the last beat of the dwell after an idle clear");
    wait_ready(DRAIN_LIMIT, "after the dwell after an idle clear", waited);
    expect_errors(0);
  endtask

  // Dropped dwell that ends after the clear
  // Each round drops a dwell whose last beat comes after CLEAR_BUSY has fallen, then offers the next
  // dwell at once or after a pause. Ready must stay high through the drop and in the cycle after its
  // last beat.

  task automatic run_late_end();
    int clear_beat;
    int beats;
    int gap;
    int pause;
    for (int round = 0; round < 4; round++) begin
      clear_beat = $urandom_range(1600, 8);
      case (round)
        0: beats = DWELL_BEATS;
        1: beats = DWELL_BEATS - $urandom_range(1200, 2);
        2: beats = DWELL_BEATS + $urandom_range(7, 1);
        default: beats = $urandom_range(DWELL_BEATS, 2500);
      endcase
      gap = (round == 0) ? 0 : $urandom_range(400);
      pause = round[0] ? 0 : $urandom_range(12);
      $display("[%0t] round %0d: %0d beats, soft clear at beat %0d, gaps %0d per mille, pause %0d",
               $time, round, beats, clear_beat, gap, pause);

      send_dwell(beats, 16'h1000 * round, gap, clear_beat);
      if (clear_running || clear_end_cycle >= last_beat_cycle)
        fail($sformatf("round %0d: clear still running at the last dropped beat", round));
      expect_after_last(1'b1, $sformatf("after the last beat of dropped dwell %0d, clear done",
                                        dwells_sent));
      repeat (pause) begin
        ready_high = 1'b1;
        ready_case = "between dwells after a dropped dwell";
        clk_edge();
      end
      ready_high = 1'b0;
      full_dwell(16'h1000 * round + 16'h0800, round == 3 ? 250 : 0);
      expect_errors(0);
    end
  endtask

  // Dropped dwell that ends while the clear runs
  // Ready must fall in the cycle after the last beat and rise once the clear is over. A dwell
  // ended early without a clear then counts exactly one protocol error.

  task automatic run_early_end();
    int waited;
    logic [31:0] status;

    // Clear near the end of a whole dwell
    send_dwell(DWELL_BEATS, 16'h2000, 0, DWELL_BEATS - 120);
    if (!clear_running)
      fail("clear already done at the last dropped beat");
    expect_after_last(1'b0, "after the last dropped beat, clear running");
    wait_ready(CLEAR_LIMIT, "after a dropped dwell", waited);
    $display("[%0t] ready again %0d cycles after the last dropped beat", $time, waited + 1);
    wait_clear();
    reg_read(ADDR_STATUS, status);
    if (status[1])
      fail("STATUS.CLEAR_BUSY high once ready rose after the clear");
    full_dwell(16'h2800, 0);
    expect_errors(0);

    // Clear in a dwell that ends early, with gaps
    send_dwell(900, 16'h3000, 300, 700);
    expect_after_last(1'b0, "after an early last beat, clear running");
    wait_ready(CLEAR_LIMIT, "after an early dropped dwell", waited);
    wait_clear();
    full_dwell(16'h3800, 0);
    expect_errors(0);

    // Clear during the drain after a dwell
    send_dwell(DWELL_BEATS, 16'h4000, 0, -1);
    fork
      soft_clear();
    join_none
    expect_after_last(1'b0, "after the last beat, clear written");
    wait_ready(CLEAR_LIMIT, "after a clear in the drain", waited);
    wait_clear();
    full_dwell(16'h4800, 0);
    expect_errors(0);

    // Early end without a clear
    // Each missing cell takes two cycles, one for each missing beat.
    send_dwell(600, 16'h5000, 0, -1);
    expect_after_last(1'b0, "after an early last beat");
    wait_ready(DWELL_BEATS - 600 + DRAIN_LIMIT, "after an early last beat", waited);
    $display("[%0t] ready again %0d cycles after an early last beat", $time, waited + 1);
    full_dwell(16'h5800, 0);
    expect_errors(1);
  endtask

  // Apply during a dropped rest
  // apply_cycle is the clk cycle in which the write to CTRL was answered, the cycle in which the
  // request reaches the core. The watch counts the cycles with ready low while drop_watch is set.
  // Both are sampled at the falling edge, clear of the driver's changes 1 ns after the rising one.

  // A flush pass takes two cycles a cell and about ten more to start and settle
  localparam int FLUSH_MARGIN = 16;

  bit apply_armed = 1'b0;
  longint apply_cycle = 0;
  bit drop_watch = 1'b0;
  int drop_low_cycles = 0;
  longint drop_low_first = 0;
  longint drop_low_last = 0;

  always @(negedge clk) begin
    if (apply_armed && s_axil_bvalid) begin
      apply_cycle = cycle;
      apply_armed = 1'b0;
    end
    if (drop_watch && !s_video_tready) begin
      if (drop_low_cycles == 0)
        drop_low_first = cycle;
      drop_low_last = cycle;
      drop_low_cycles++;
    end
  end

  // Interrupt a dwell near its start and apply a staged set while its rest is dropped
  // The apply is written after CLEAR_BUSY has fallen, or with the soft clear in one write. Where the
  // length changes, a dwell taken with the old set would count a protocol error.
  // With expected set, the checks are those of a copy held until the dropped dwell has ended.

  task automatic apply_round(int round, int beats, logic [11:0] cells, bit with_clear, bit expected);
    int azimuth = 16'h6000 + 16'h1000 * round;
    int old_cells = beats / 2;
    bit flush = cells != 12'(old_cells);
    longint status_cycle = 0;
    logic [31:0] status = '0;
    int waited;
    string name = $sformatf("apply round %0d", round);
    string moment = "after the soft clear";

    if (with_clear)
      moment = "with the soft clear";
    $display("[%0t] %s: %0d cells to %0d, apply written %s", $time, name, old_cells, cells, moment);

    // Stage the set
    reg_write(ADDR_DWELL_CELLS, 32'(cells));
    reg_write(ADDR_THRESH_0, 32'h3838_3838 + round);
    clear_ctrl = with_clear ? 32'h3 : 32'h2;
    apply_armed = with_clear;
    drop_low_cycles = 0;
    drop_low_first = 0;
    drop_low_last = 0;

    // Drop the rest and apply
    fork
      send_dwell(beats, azimuth, 0, 8);
      begin
        while (!clear_running)
          clk_edge();
        while (!clear_written)
          clk_edge();
        ready_high = 1'b0;
        drop_watch = 1'b1;
        while (clear_running)
          clk_edge();
        if (!with_clear) begin
          apply_armed = 1'b1;
          reg_write(ADDR_CTRL, 32'h1);
        end
        reg_read(ADDR_STATUS, status);
        status_cycle = cycle;
      end
    join
    drop_watch = 1'b0;
    clear_ctrl = 32'h2;
    $display("[%0t] %s: apply in cycle %0d, clear done in cycle %0d, last dropped beat in cycle %0d",
             $time, name, apply_cycle, clear_end_cycle, last_beat_cycle - 1);
    $display("[%0t] %s: STATUS %h in cycle %0d, ready low for %0d cycles from cycle %0d", $time, name,
             status, status_cycle, drop_low_cycles, drop_low_first);
    if (status_cycle >= last_beat_cycle)
      fail($sformatf("%s: STATUS read after the last dropped beat", name));

    if (!expected) begin
      // Expect the copy at once, during the drop
      if (status[0])
        fail($sformatf("%s: STATUS.APPLY_PENDING set during the drop", name));
      if (status[2] != flush)
        fail($sformatf("%s: STATUS.FLUSH_BUSY is %0d during the drop", name, status[2]));
      if (with_clear && !clear_first_status[0])
        fail($sformatf("%s: STATUS.APPLY_PENDING low while the clear ran", name));
      if (with_clear && (clear_status[0] || clear_status[2] != flush))
        fail($sformatf("%s: STATUS %h when CLEAR_BUSY fell", name, clear_status));

      // Expect ready low for the copy or the flush pass, then high for the rest
      // A copy at the end of the clear that keeps the length takes no cycle.
      if (with_clear && !flush) begin
        if (drop_low_cycles != 0)
          fail($sformatf("%s: ready low for %0d cycles from cycle %0d", name, drop_low_cycles,
                         drop_low_first));
      end else if (drop_low_cycles == 0) begin
        fail($sformatf("%s: ready stayed high through the drop", name));
      end else begin
        if (with_clear && (drop_low_first <= apply_cycle + CLEAR_CYCLES || drop_low_first > clear_end_cycle))
          fail($sformatf("%s: ready fell in cycle %0d, not at the end of the clear", name, drop_low_first));
        if (!with_clear && drop_low_first != apply_cycle + 1)
          fail($sformatf("%s: ready fell in cycle %0d, not in the cycle after the apply", name,
                         drop_low_first));
        if (drop_low_last - drop_low_first + 1 != drop_low_cycles)
          fail($sformatf("%s: ready low in more than one stretch", name));
        if (!flush && drop_low_cycles != 1)
          fail($sformatf("%s: ready low for %0d cycles for a copy", name, drop_low_cycles));
        if (flush && (drop_low_cycles < 2 * old_cells || drop_low_cycles > 2 * old_cells + FLUSH_MARGIN))
          fail($sformatf("%s: ready low for %0d cycles for a flush of %0d cells", name, drop_low_cycles,
                         old_cells));
      end
      expect_after_last(1'b1, $sformatf("after the last dropped beat, %s", name));
    end else begin
      // Expect the copy held until the dropped dwell has ended
      if (drop_low_cycles != 0)
        fail($sformatf("%s: ready low for %0d cycles during the drop, from cycle %0d", name,
                       drop_low_cycles, drop_low_first));
      if (!status[0] || status[2])
        fail($sformatf("%s: STATUS %h during the drop, not pending", name, status));
      if (with_clear && (!clear_status[0] || clear_status[2]))
        fail($sformatf("%s: STATUS %h when CLEAR_BUSY fell, not pending", name, clear_status));
      expect_after_last(1'b0, $sformatf("after the last dropped beat, %s copied", name));
      wait_ready(2 * old_cells + DRAIN_LIMIT, "after the copy", waited);
      reg_read(ADDR_STATUS, status);
      if (status[0])
        fail($sformatf("%s: STATUS.APPLY_PENDING set after the dropped dwell", name));
    end

    // Take the next dwell with the new set
    full_dwell(azimuth + 16'h0800, 0, 2 * cells);
    expect_errors(0);
  endtask

  task automatic run_apply_drop(bit expected);
    apply_round(0, DWELL_BEATS, 12'd2048, 1'b0, expected);
    apply_round(1, DWELL_BEATS, 12'd1024, 1'b0, expected);
    apply_round(2, DWELL_BEATS / 2, 12'd2048, 1'b1, expected);
    apply_round(3, DWELL_BEATS, 12'd2048, 1'b1, expected);
  endtask

  // Main sequence

  initial begin
    string test;
    int seed;
    int waited;
    logic [31:0] data;
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME");
      $fatal(1, "no test named");
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("[%0t] test %s", $time, test);

    // Reset twice, so that the second assertion reaches registers whose synchronizers have run
    #0.1;
    rst_n = 1'b0;
    ssr_rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    ssr_rst_n = 1'b1;
    #160.0;
    rst_n = 1'b0;
    ssr_rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    ssr_rst_n = 1'b1;
    wait_ready(VIDEO_READY_LIMIT, "after the reset", waited);

    // Check the block
    reg_read(ADDR_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("ID read as %h", data));
    reg_read(ADDR_STATUS, data);
    if (data[7:4] != 4)
      fail($sformatf("STATUS.LANES is %0d, these checks need 4", data[7:4]));
    $display("[%0t] out of reset, LANES = %0d", $time, data[7:4]);

    case (test)
      "idle_clear": run_idle_clear();
      "late_end": run_late_end();
      "early_end": run_early_end();
      "apply_drop": run_apply_drop(1'b0);
      "apply_drop_expected": run_apply_drop(1'b1);
      default: fail($sformatf("unknown test %s", test));
    endcase

    repeat (20)
      clk_edge();
    $display("[%0t] %0d dwells sent, %0d errors", $time, dwells_sent, errors);
    finish_run();
  end

endmodule
