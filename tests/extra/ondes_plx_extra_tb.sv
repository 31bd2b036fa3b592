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
  localparam logic [31:0] ID_VALUE = 32'h504C_5805;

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
    if (errors <= 100)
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
  // clear_words holds every STATUS read of the clear, and clear_cycles the cycles they were answered in.

  bit clear_running = 1'b0;
  bit clear_written = 1'b0;
  longint clear_end_cycle = 0;
  logic [31:0] clear_ctrl = 32'h2;
  logic [31:0] clear_first_status = '0;
  logic [31:0] clear_status = '0;
  logic [31:0] clear_words [$];
  longint clear_cycles [$];

  task automatic soft_clear();
    logic [31:0] status;
    int reads = 0;
    clear_running = 1'b1;
    clear_written = 1'b0;
    clear_words.delete();
    clear_cycles.delete();
    reg_write(ADDR_CTRL, clear_ctrl);
    clear_written = 1'b1;
    reg_read(ADDR_STATUS, status);
    clear_words.push_back(status);
    clear_cycles.push_back(cycle);
    clear_first_status = status;
    if (!status[1])
      fail("STATUS.CLEAR_BUSY low right after the soft clear was written");
    while (status[1] && reads < 2000) begin
      reg_read(ADDR_STATUS, status);
      clear_words.push_back(status);
      clear_cycles.push_back(cycle);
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
  // request_cycle is the clk cycle in which an armed write to CTRL was answered, the cycle in which
  // its request reaches the core. The watch counts the cycles with ready low while drop_watch is set.
  // Both are sampled at the falling edge, clear of the driver's changes 1 ns after the rising one.

  // A flush pass takes two cycles a cell and about ten more to start and settle
  localparam int FLUSH_MARGIN = 16;

  typedef enum {APPLY_BEFORE_CLEAR, APPLY_WITH_CLEAR, APPLY_DURING_CLEAR, APPLY_AFTER_CLEAR} apply_moment_t;

  bit request_armed = 1'b0;
  longint request_cycle = 0;
  bit drop_watch = 1'b0;
  int drop_low_cycles = 0;
  longint drop_low_first = 0;

  always @(negedge clk) begin
    if (request_armed && s_axil_bvalid) begin
      request_cycle = cycle;
      request_armed = 1'b0;
    end
    if (drop_watch && !s_video_tready) begin
      if (drop_low_cycles == 0)
        drop_low_first = cycle;
      drop_low_cycles++;
    end
  end

  // Record the first cycle of ready high
  longint ready_rise_cycle = 0;

  always @(posedge s_video_tready)
    ready_rise_cycle = cycle;

  // Send a dwell that a soft clear interrupts
  // With at_request set, the first beat waits for a write to CTRL to be answered and is offered in
  // the cycle in which the request reaches the core. Setting rest_end ends the dwell at the next beat.

  bit rest_open = 1'b0;
  bit rest_end = 1'b0;
  bit clear_at_last = 1'b0;
  int beats_taken = 0;
  longint first_beat_cycle = 0;

  task automatic send_interrupted(int beats, int azimuth, int clear_beat, bit at_request);
    dwells_sent++;
    if (at_request)
      do
        clk_edge();
      while (!s_axil_bvalid);
    for (int beat = 0; beat < beats; beat++) begin
      offer_beat(beat, beats, azimuth);
      if (rest_end)
        s_video_tlast = 1'b1;
      if (beat == clear_beat)
        fork
          soft_clear();
        join_none
      do
        clk_edge();
      while (!video_taken);
      beats_taken = beat + 1;
      if (beat == 0)
        first_beat_cycle = cycle - 1;
      if (s_video_tlast)
        break;
    end
    last_beat_cycle = cycle;
    clear_at_last = clear_running;
    drop_watch = 1'b0;
    rest_open = 1'b0;
    s_video_tvalid = 1'b0;
    s_video_tlast = 1'b0;
  endtask

  // Interrupt a dwell and apply a staged set while its rest is dropped
  // The copy must wait for the rest's s_video_tlast and be made in the cycle after it, so ready is
  // low in that cycle alone, or from it to the end of the flush pass. A rest that ends while a clear
  // runs leaves the copy at the end of that clear, as the clear's STATUS reads show. Ready stays high
  // for every dropped beat, and APPLY_PENDING reads 1 until the last one. No port shows the active
  // thresholds, so the next dwell checks the new set by its length.

  int active_cells = 2048;

  function automatic string moment_text(apply_moment_t moment);
    case (moment)
      APPLY_BEFORE_CLEAR: return "during the dwell";
      APPLY_WITH_CLEAR: return "with the soft clear";
      APPLY_DURING_CLEAR: return "while CLEAR_BUSY reads 1";
      default: return "after CLEAR_BUSY has fallen";
    endcase
  endfunction

  task automatic apply_round(int round, logic [11:0] cells, apply_moment_t moment, bit late,
                             bit apply_again = 1'b0, bit second_clear = 1'b0, bit at_request = 1'b0);
    int errors_before = errors;
    int azimuth = 16'h6000 + 16'h0400 * round;
    int old_cells = active_cells;
    int beats = 2 * active_cells;
    int clear_beat;
    bit flush = cells != 12'(old_cells);
    bit pending_in_clear = moment != APPLY_AFTER_CLEAR || second_clear;
    logic [31:0] status = '0;
    longint apply_request = 0;
    longint clear_request = 0;
    longint rest_cycles [$];
    logic [31:0] rest_words [$];
    int rest_reads = 0;
    int bad_reads = 0;
    int low_cycles;
    int waited;
    string name = $sformatf("apply round %0d", round);
    string text = $sformatf("%s: %0d cells to %0d, apply written %s", name, old_cells, cells,
                            moment_text(moment));

    if (apply_again)
      text = {text, " and again while pending"};
    if (second_clear)
      text = {text, ", a second clear"};
    if (late)
      text = {text, ", rest ends after the clear"};
    else
      text = {text, ", rest ends while the clear runs"};
    if (at_request)
      text = {text, ", first beat in the cycle of the clear request"};
    $display("[%0t] %s", $time, text);

    // Stage the set
    reg_write(ADDR_DWELL_CELLS, 32'(cells));
    reg_write(ADDR_THRESH_0, 32'h3838_3838 + round);
    clear_ctrl = (moment == APPLY_WITH_CLEAR) ? 32'h3 : 32'h2;
    clear_beat = at_request ? -1 : (second_clear || late) ? 8 : beats - 120;
    if (moment == APPLY_BEFORE_CLEAR && late)
      clear_beat = 64;
    drop_low_cycles = 0;
    drop_low_first = 0;
    rest_end = 1'b0;
    beats_taken = 0;
    rest_open = 1'b1;
    drop_watch = 1'b1;
    request_armed = moment == APPLY_WITH_CLEAR;

    fork
      // Drop the rest and check ready in the cycles after its last beat
      begin
        send_interrupted(beats, azimuth, clear_beat, at_request);
        expect_after_last(1'b0, $sformatf("after the last dropped beat, %s", name));
        if (late && !flush)
          expect_after_last(1'b1, $sformatf("two cycles after the last dropped beat, %s", name));
      end

      // Write the apply and read STATUS during the rest
      begin
        if (moment == APPLY_BEFORE_CLEAR) begin
          while (beats_taken < 2)
            clk_edge();
          request_armed = 1'b1;
          reg_write(ADDR_CTRL, 32'h1);
          apply_request = request_cycle;
          if (clear_running)
            fail($sformatf("%s: soft clear written ahead of the apply", name));
        end
        if (at_request) begin
          request_armed = 1'b1;
          soft_clear();
          clear_request = request_cycle;
          apply_request = request_cycle;
        end else begin
          while (!clear_running)
            clk_edge();
          while (!clear_written)
            clk_edge();
          if (moment == APPLY_WITH_CLEAR)
            apply_request = request_cycle;
          if (moment == APPLY_DURING_CLEAR) begin
            repeat (16)
              clk_edge();
            request_armed = 1'b1;
            reg_write(ADDR_CTRL, 32'h1);
            apply_request = request_cycle;
            if (!clear_running)
              fail($sformatf("%s: CLEAR_BUSY read low before the apply was answered", name));
          end
          while (clear_running)
            clk_edge();
        end
        clear_ctrl = 32'h2;
        if (moment == APPLY_AFTER_CLEAR) begin
          request_armed = 1'b1;
          reg_write(ADDR_CTRL, 32'h1);
          apply_request = request_cycle;
        end

        // Stage another threshold and write APPLY again while pending
        if (apply_again) begin
          reg_read(ADDR_STATUS, status);
          rest_cycles.push_back(cycle);
          rest_words.push_back(status);
          reg_write(ADDR_THRESH_0, 32'h3939_3939 + round);
          reg_write(ADDR_CTRL, 32'h1);
        end

        // Clear again during the rest, and end the rest within that clear if asked
        if (second_clear) begin
          fork
            soft_clear();
          join_none
          while (!clear_running)
            clk_edge();
          while (!clear_written)
            clk_edge();
          if (!late) begin
            repeat (64)
              clk_edge();
            rest_end = 1'b1;
          end
          while (clear_running)
            clk_edge();
        end

        while (rest_open) begin
          reg_read(ADDR_STATUS, status);
          rest_cycles.push_back(cycle);
          rest_words.push_back(status);
        end
      end
    join
    $display("[%0t] %s: apply request in cycle %0d, CLEAR_BUSY read low in cycle %0d, last dropped beat in %0d",
             $time, name, apply_request, clear_end_cycle, last_beat_cycle - 1);

    // Check the first beat against the clear request
    if (at_request && first_beat_cycle != clear_request)
      fail($sformatf("%s: first beat taken in cycle %0d, clear request in cycle %0d", name,
                     first_beat_cycle, clear_request));

    // Check that the rest ended where the round needs it
    if (late && clear_end_cycle >= last_beat_cycle)
      fail($sformatf("%s: clear still running at the last dropped beat", name));
    if (!late && !clear_at_last)
      fail($sformatf("%s: clear over before the last dropped beat", name));

    // Check ready during the drop
    if (drop_low_cycles != 0)
      fail($sformatf("%s: ready low for %0d cycles during the drop, from cycle %0d", name,
                     drop_low_cycles, drop_low_first));

    // Check STATUS during the rest
    // A read answered within two clk_reg cycles of the apply request may have been taken before it.
    foreach (rest_words[index])
      if (rest_cycles[index] < last_beat_cycle) begin
        rest_reads++;
        if (!rest_words[index][0] || rest_words[index][2]) begin
          if (bad_reads == 0)
            fail($sformatf("%s: STATUS %h in cycle %0d during the drop, not pending", name,
                           rest_words[index], rest_cycles[index]));
          bad_reads++;
        end
      end
    if (late && rest_reads == 0)
      fail($sformatf("%s: no STATUS read during the rest", name));
    if (pending_in_clear)
      foreach (clear_words[index])
        if (clear_words[index][1] && clear_cycles[index] > apply_request + 4 && !clear_words[index][0]) begin
          if (bad_reads == 0)
            fail($sformatf("%s: STATUS %h in cycle %0d while the clear ran, not pending", name,
                           clear_words[index], clear_cycles[index]));
          bad_reads++;
        end
    if ((moment inside {APPLY_BEFORE_CLEAR, APPLY_WITH_CLEAR} || second_clear) && !clear_first_status[0])
      fail($sformatf("%s: STATUS %h after the soft clear was written, not pending", name,
                     clear_first_status));
    if (late && pending_in_clear && (!clear_status[0] || clear_status[2]))
      fail($sformatf("%s: STATUS %h when CLEAR_BUSY fell, not pending", name, clear_status));
    if (!late && (clear_status[0] || clear_status[2] != flush))
      fail($sformatf("%s: STATUS %h when CLEAR_BUSY fell, not copied", name, clear_status));

    // Check the copy through STATUS and ready
    reg_read(ADDR_STATUS, status);
    if (status[0] || status[2] != flush)
      fail($sformatf("%s: STATUS %h in cycle %0d after the last dropped beat", name, status, cycle));
    wait_ready(CLEAR_LIMIT + 2 * old_cells + DRAIN_LIMIT, "after the copy", waited);
    low_cycles = ready_rise_cycle - ready_fall_cycle;
    $display("[%0t] %s: %0d STATUS reads during the rest, ready low from cycle %0d for %0d cycles", $time,
             name, rest_reads, ready_fall_cycle, low_cycles);
    if (ready_fall_cycle != last_beat_cycle)
      fail($sformatf("%s: ready fell in cycle %0d, not in the cycle after the last dropped beat", name,
                     ready_fall_cycle));
    else if (late && flush &&
             (low_cycles < 2 * old_cells + 1 || low_cycles > 2 * old_cells + 1 + FLUSH_MARGIN))
      fail($sformatf("%s: ready low for %0d cycles for the copy and a flush of %0d cells", name,
                     low_cycles, old_cells));
    else if (!late && !flush && ready_rise_cycle > clear_end_cycle)
      fail($sformatf("%s: ready still low in cycle %0d, after CLEAR_BUSY read low", name,
                     clear_end_cycle));
    else if (!late && flush && (ready_rise_cycle < clear_end_cycle + 2 * old_cells - FLUSH_MARGIN ||
                                ready_rise_cycle > clear_end_cycle + 2 * old_cells + FLUSH_MARGIN))
      fail($sformatf("%s: ready high from cycle %0d, not a flush of %0d cells after the clear", name,
                     ready_rise_cycle, old_cells));
    reg_read(ADDR_STATUS, status);
    if (status[0] || status[2])
      fail($sformatf("%s: STATUS %h once ready rose", name, status));

    // Take the next dwell with the new set
    full_dwell(azimuth + 16'h0200, 0, 2 * cells);
    expect_errors(0);
    active_cells = cells;
    $display("[%0t] %s: %0d errors", $time, name, errors - errors_before);
  endtask

  task automatic run_apply_drop();
    apply_round(0, 12'd2048, APPLY_AFTER_CLEAR, 1'b1);
    apply_round(1, 12'd1024, APPLY_AFTER_CLEAR, 1'b1);
    apply_round(2, 12'd2048, APPLY_WITH_CLEAR, 1'b1);
    apply_round(3, 12'd2048, APPLY_WITH_CLEAR, 1'b1);
    apply_round(4, 12'd512, APPLY_DURING_CLEAR, 1'b1);
    apply_round(5, 12'd512, APPLY_DURING_CLEAR, 1'b1);
    apply_round(6, 12'd2048, APPLY_BEFORE_CLEAR, 1'b1);
    apply_round(7, 12'd1024, APPLY_AFTER_CLEAR, 1'b1, 1'b1);
    apply_round(8, 12'd2048, APPLY_AFTER_CLEAR, 1'b1, 1'b0, 1'b1);
    apply_round(9, 12'd2048, APPLY_AFTER_CLEAR, 1'b0, 1'b0, 1'b1);
    apply_round(10, 12'd1024, APPLY_WITH_CLEAR, 1'b0);
    apply_round(11, 12'd1024, APPLY_BEFORE_CLEAR, 1'b0);
    apply_round(12, 12'd2048, APPLY_WITH_CLEAR, 1'b1, 1'b0, 1'b0, 1'b1);
    apply_round(13, 12'd2048, APPLY_AFTER_CLEAR, 1'b1, 1'b0, 1'b0, 1'b1);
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
      "apply_drop": run_apply_drop();
      default: fail($sformatf("unknown test %s", test));
    endcase

    repeat (20)
      clk_edge();
    $display("[%0t] %0d dwells sent, %0d errors", $time, dwells_sent, errors);
    finish_run();
  end

endmodule
