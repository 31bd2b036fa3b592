// Ondes-PLX latency testbench
`timescale 1ns/1ps

module ondes_plx_latency_tb #(
  parameter int LANES = 4
);

  localparam int CELL_CYCLES = 8 / LANES;
  localparam int RESET_CELLS = 2048;
  localparam int DRAIN_EXTRA = 34;
  localparam int FLUSH_EXTRA = 25;
  localparam int CLEAR_CYCLES = 512;
  localparam int CLEAR_EDGES = 518;
  localparam int HELD_PLOT_EDGES = 4;
  localparam int COUNT_EDGES = 2;
  localparam int REPLY_EDGES = 7;
  localparam int RESET_READY_EDGES = 520;
  localparam int RESET_PORT_EDGES = 5;
  localparam int RUN_LIMIT = 20000;
  localparam real WATCHDOG_NS = 20_000_000.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_DWELL_CELLS = 12'h010;
  localparam logic [11:0] ADDR_CFAR_WINDOW = 12'h014;
  localparam logic [11:0] ADDR_THRESH_0 = 12'h018;
  localparam logic [11:0] ADDR_MOFN = 12'h020;
  localparam logic [11:0] ADDR_PLOTS_SENT = 12'h040;
  localparam logic [11:0] ADDR_PROTOCOL_ERRORS = 12'h048;
  localparam logic [11:0] ADDR_SSR_REPLIES = 12'h04C;
  localparam logic [31:0] ID_VALUE = 32'h504C_5805;

  localparam logic [31:0] CTRL_APPLY = 32'h1;
  localparam logic [31:0] CTRL_SOFT_CLEAR = 32'h2;
  localparam logic [31:0] MOFN_ONE = 32'h0000_0101;
  localparam logic [31:0] STATUS_IDLE = 32'(LANES) << 4;
  localparam logic [15:0] HIT = 16'h4000;

  // Clocks and resets

  real period_ns = 8.51;
  real ssr_offset_ns = 5.3;
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic ssr_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ssr_rst_n = 1'b1;
  longint cycle = 0;
  realtime edge_time = 0;
  realtime reg_edge_time = 0;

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

  ondes_plx #(.LANES(LANES)) dut (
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

  string test = "";
  int errors = 0;
  int tighten = 0;
  longint smallest_slack = 1 << 30;

  function automatic void fail(string text);
    errors++;
    if (errors <= 100)
      $display("[%0t] BENCH ERROR: %s", $time, text);
  endfunction

  task automatic finish_run();
    $display("LATENCY %s LANES=%0d tighten=%0d: smallest slack %0d, %0d errors", test, LANES, tighten,
             smallest_slack, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      // Report through $error, which sets the exit status, so that the verdict stays the last line
      $error("ondes_plx_latency_tb failed");
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  // Compare a measured latency with its bound less the tightening
  function automatic void check_bound(string name, longint measured, longint bound);
    longint limit = bound - tighten;
    $display("[%0t] %s: %0d, bound %0d, slack %0d", $time, name, measured, limit, limit - measured);
    if (limit - measured < smallest_slack)
      smallest_slack = limit - measured;
    if (measured > limit)
      fail($sformatf("%s: %0d exceeds the bound of %0d", name, measured, limit));
  endfunction

  // Clock generation
  // The cycle count moves before the edge, so that every process woken by the edge sees its number.
  // clk_reg rises on the odd edges.

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle++;
      edge_time = $realtime;
      clk = 1'b1;
      clk_reg = ~clk_reg;
      if (clk_reg)
        reg_edge_time = $realtime;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("ssr_offset_ns=%f", ssr_offset_ns));
    #(ssr_offset_ns);
    forever begin
      ssr_clk = 1'b1;
      #25.0;
      ssr_clk = 1'b0;
      #25.0;
    end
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

  task automatic wait_cycle(longint target);
    while (cycle < target)
      clk_edge();
  endtask

  // Video port history
  // Index k holds the cycle that begins at edge k. A beat taken at edge e was valid and ready in
  // cycle e - 1. Values are read at the edge, before the block's registers move.

  bit ready_in [$];
  bit taken_in [$];
  longint beat_edge = -1;
  longint last_beat_edge = -1;

  always @(posedge clk) begin
    ready_in.push_back(s_video_tready === 1'b1);
    taken_in.push_back(s_video_tvalid && s_video_tready === 1'b1);
    if (s_video_tvalid && s_video_tready === 1'b1) begin
      beat_edge = cycle;
      if (s_video_tlast)
        last_beat_edge = cycle;
    end
  end

  task automatic wait_history(longint index);
    while (ready_in.size() <= index)
      clk_edge();
  endtask

  // Count the low cycles from the one that begins at edge from
  task automatic low_run_after(longint from, output int run);
    run = 0;
    forever begin
      wait_history(from + run);
      if (ready_in[from + run])
        break;
      run++;
      if (run > RUN_LIMIT) begin
        fail($sformatf("s_video_tready low for %0d cycles from edge %0d", RUN_LIMIT, from));
        break;
      end
    end
  endtask

  // Find the next low run at or after edge from, and the edge at which ready rose again
  task automatic next_low_run(longint from, output longint fall, output longint rise);
    longint index = from;
    int run;
    fall = -1;
    rise = -1;
    while (fall < 0 && index < from + RUN_LIMIT) begin
      wait_history(index);
      if (!ready_in[index])
        fall = index;
      index++;
    end
    if (fall < 0) begin
      fail($sformatf("s_video_tready never fell after edge %0d", from));
      return;
    end
    low_run_after(fall, run);
    rise = fall + run;
  endtask

  // Plot output
  // Plots are collected whole, with the edge that took the second beat.

  typedef struct {
    logic [127:0] bits;
    longint edge_taken;
  } plot_t;

  plot_t plots [$];
  logic [63:0] plot_low = '0;
  bit plot_half = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      plot_half = 1'b0;
    else if (m_plot_tvalid && m_plot_tready) begin
      if (!plot_half) begin
        if (m_plot_tlast)
          fail($sformatf("m_plot_tlast on the first beat of a plot at edge %0d", cycle));
        plot_low = m_plot_tdata;
        plot_half = 1'b1;
      end else begin
        if (!m_plot_tlast)
          fail($sformatf("m_plot_tlast low on the second beat of a plot at edge %0d", cycle));
        plots.push_back('{bits: {m_plot_tdata, plot_low}, edge_taken: cycle});
        plot_half = 1'b0;
      end
    end
  end

  function automatic int plot_first(plot_t plot);
    return int'(plot.bits[41:31]);
  endfunction

  // Check the plots that arrived since index first, by first range cell
  task automatic expect_plots(string name, int first, int cells [$], bit flush);
    int ranges [$];
    repeat (40)
      clk_edge();
    for (int index = first; index < plots.size(); index++) begin
      ranges.push_back(plot_first(plots[index]));
      if (plots[index].bits[123] != flush)
        fail($sformatf("%s: plot at cell %0d has FLUSH = %0d", name, plot_first(plots[index]),
                       plots[index].bits[123]));
    end
    ranges.sort();
    cells.sort();
    if (ranges != cells)
      fail($sformatf("%s: plots at cells %p, expected %p", name, ranges, cells));
    else
      $display("[%0t] %s: %0d plots at cells %p, FLUSH = %0d", $time, name, ranges.size(), ranges, flush);
  endtask

  // AXI4-Lite handshakes, each held as the clk edge that took it

  longint aw_edge = -1;
  longint w_edge = -1;
  longint b_edge = -1;
  longint ar_edge = -1;
  longint r_edge = -1;
  logic [31:0] r_word = '0;

  always @(posedge clk_reg) begin
    if (s_axil_awvalid && s_axil_awready)
      aw_edge = cycle;
    if (s_axil_wvalid && s_axil_wready)
      w_edge = cycle;
    if (s_axil_bvalid && s_axil_bready)
      b_edge = cycle;
    if (s_axil_arvalid && s_axil_arready)
      ar_edge = cycle;
    if (s_axil_rvalid && s_axil_rready) begin
      r_edge = cycle;
      r_word = s_axil_rdata;
    end
  end

  typedef struct {
    longint address_edge;
    longint data_edge;
    longint rise_edge;
    longint response_edge;
  } write_t;

  function automatic longint written_edge(write_t write);
    return write.address_edge > write.data_edge ? write.address_edge : write.data_edge;
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, output write_t result);
    int edges = 0;
    result = '{address_edge: -1, data_edge: -1, rise_edge: -1, response_edge: -1};
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    do begin
      reg_edge();
      edges++;
      if (aw_edge == cycle) begin
        s_axil_awvalid = 1'b0;
        result.address_edge = cycle;
      end
      if (w_edge == cycle) begin
        s_axil_wvalid = 1'b0;
        result.data_edge = cycle;
      end
      if (b_edge == cycle)
        result.response_edge = cycle;
      else if (s_axil_bvalid && result.rise_edge < 0)
        result.rise_edge = cycle;
    end while (result.response_edge < 0 && edges < 50);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    if (result.response_edge < 0)
      fail($sformatf("write of %h to %h got no response", data, address));
    else if (s_axil_bresp != 2'b00)
      fail($sformatf("write to %h answered %0d, not OKAY", address, s_axil_bresp));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, output longint accepted);
    int edges = 0;
    accepted = -1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do begin
      reg_edge();
      edges++;
      if (ar_edge == cycle) begin
        s_axil_arvalid = 1'b0;
        accepted = cycle;
      end
    end while (r_edge != cycle && edges < 50);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    data = r_word;
    if (r_edge != cycle)
      fail($sformatf("read of %h got no response", address));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    write_t result;
    reg_write(address, data, result);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    longint accepted;
    reg_read(address, data, accepted);
  endtask

  // STATUS polling
  // A loop reads STATUS back to back while polling is set, each read held with the edge that took
  // its address. The pause before each read moves the reads against the events under test.

  typedef struct {
    longint accepted;
    logic [31:0] data;
  } read_t;

  read_t status_reads [$];
  bit polling = 1'b0;
  int poll_pause = 0;

  task automatic poll_status();
    read_t entry;
    status_reads.delete();
    while (polling) begin
      repeat (poll_pause)
        reg_edge();
      reg_read(ADDR_STATUS, entry.data, entry.accepted);
      status_reads.push_back(entry);
    end
  endtask

  // Stop polling once a read was accepted after edge
  task automatic stop_polling_after(longint edge_index);
    while (status_reads.size() == 0 || status_reads[status_reads.size() - 1].accepted <= edge_index)
      clk_edge();
    polling = 1'b0;
  endtask

  // Check a STATUS bit in the reads taken before and after the edge at which ready rose
  function automatic void check_busy_reads(string name, int bit_index, string flag, longint from,
                                           longint rise);
    int earlier = 0;
    longint last_high = -1;
    longint first_low = -1;
    foreach (status_reads[index]) begin
      longint accepted = status_reads[index].accepted;
      bit value = status_reads[index].data[bit_index];
      if (accepted < from)
        continue;
      if (accepted <= rise) begin
        earlier++;
        if (!value)
          fail($sformatf("%s: %s reads 0 at edge %0d, %0d edges before ready rose", name, flag,
                         accepted, rise - accepted));
      end else if (first_low < 0) begin
        first_low = accepted;
        if (value)
          fail($sformatf("%s: %s reads 1 at edge %0d, %0d edges after ready rose", name, flag,
                         accepted, accepted - rise));
      end
      if (value)
        last_high = accepted;
    end
    if (earlier == 0)
      fail($sformatf("%s: no STATUS read before ready rose", name));
    if (first_low < 0)
      fail($sformatf("%s: no STATUS read after ready rose", name));
    $display("[%0t] %s: %0d reads before ready rose, %s last read 1 at rise %0d, first read after at rise + %0d",
             $time, name, earlier, flag, last_high - rise, first_low - rise);
  endfunction

  // Configuration

  int active_cells = RESET_CELLS;

  function automatic logic [31:0] window_word(int ref_cells, int guard);
    return 32'h0008_0000 | (32'(guard) << 8) | 32'(ref_cells);
  endfunction

  // Wait until STATUS is idle and the video port is open
  task automatic wait_applied(string name);
    logic [31:0] status;
    int reads = 0;
    do begin
      read_register(ADDR_STATUS, status);
      reads++;
    end while (status != STATUS_IDLE && reads < 5000);
    if (status != STATUS_IDLE)
      fail($sformatf("%s: STATUS stays %h", name, status));
    while (!s_video_tready && reads < 10000) begin
      clk_edge();
      reads++;
    end
  endtask

  task automatic configure(int cells, int ref_cells, int guard, logic [31:0] mofn);
    write_register(ADDR_DWELL_CELLS, 32'(cells));
    write_register(ADDR_CFAR_WINDOW, window_word(ref_cells, guard));
    write_register(ADDR_MOFN, mofn);
    write_register(ADDR_CTRL, CTRL_APPLY);
    wait_applied("configuration");
    active_cells = cells;
    $display("[%0t] configured %0d cells, REF %0d, GUARD %0d, MOFN %h", $time, cells, ref_cells, guard,
             mofn);
  endtask

  task automatic set_window(int ref_cells, int guard);
    write_register(ADDR_CFAR_WINDOW, window_word(ref_cells, guard));
    write_register(ADDR_CTRL, CTRL_APPLY);
    wait_applied("window change");
  endtask

  task automatic expect_errors(string name, int count);
    logic [31:0] data;
    read_register(ADDR_PROTOCOL_ERRORS, data);
    if (data != count)
      fail($sformatf("%s: PROTOCOL_ERRORS is %0d, expected %0d", name, data, count));
  endtask

  // Video driver

  typedef struct {
    longint first_edge;
    longint last_edge;
  } dwell_t;

  int azimuth = 0;
  int dwell_beats_taken = 0;
  int dwells_sent = 0;

  task automatic offer_beat(int beat, int beats, int hits [$], bit out_of_place = 1'b0);
    int range_cell = beat / 2;
    int range_index = out_of_place ? range_cell + 100 : range_cell;
    s_video_tdata = '0;
    if (beat % 2 == 0 && range_cell inside {hits})
      s_video_tdata[15:0] = HIT;
    s_video_tuser = {1'(beat % 2), azimuth[15:0], range_index[10:0]};
    s_video_tlast = (beat == beats - 1);
    s_video_tvalid = 1'b1;
  endtask

  task automatic wait_taken();
    int edges = 0;
    do begin
      clk_edge();
      edges++;
    end while (beat_edge != cycle && edges < RUN_LIMIT);
    if (beat_edge != cycle)
      fail("video beat never taken");
  endtask

  // Check the rate within a dwell
  // With four lanes ready is high in every cycle of the dwell. With two it is low in the cycle after
  // each taken beat and high in every other cycle.
  function automatic void check_rate(string name, dwell_t dwell);
    int wrong = 0;
    int low = 0;
    longint first_wrong = -1;
    for (longint index = dwell.first_edge; index < dwell.last_edge; index++) begin
      bit expected = (LANES == 4) ? 1'b1 : !taken_in[index - 1];
      if (!ready_in[index])
        low++;
      if (ready_in[index] != expected) begin
        if (wrong == 0)
          first_wrong = index;
        wrong++;
      end
    end
    if (wrong != 0)
      fail($sformatf("%s: ready off the dwell rate in %0d cycles, first at edge %0d", name, wrong,
                     first_wrong));
    $display("[%0t] %s: %0d cycles from the first beat to the last, ready low in %0d", $time, name,
             dwell.last_edge - dwell.first_edge, low);
  endfunction

  task automatic send_dwell(string name, int beats, int hits [$], int gap_permille, output dwell_t dwell,
                            input int last_delay = 0);
    dwells_sent++;
    azimuth += 16'h0100;
    dwell_beats_taken = 0;
    for (int beat = 0; beat < beats; beat++) begin
      while (gap_permille > 0 && $urandom_range(999) < gap_permille) begin
        s_video_tvalid = 1'b0;
        clk_edge();
      end
      if (beat == beats - 1)
        repeat (last_delay) begin
          s_video_tvalid = 1'b0;
          clk_edge();
        end
      offer_beat(beat, beats, hits);
      wait_taken();
      dwell_beats_taken++;
      if (beat == 0)
        dwell.first_edge = cycle;
    end
    dwell.last_edge = cycle;
    s_video_tvalid = 1'b0;
    s_video_tlast = 1'b0;
    check_rate(name, dwell);
  endtask

  // Check the drain after a dwell's last beat against the end-of-dwell bound
  int drain_excess = -(1 << 30);

  function automatic int drain_bound(int ref_cells, int guard, int missing);
    return CELL_CYCLES * (ref_cells + guard + 1 + missing) + DRAIN_EXTRA;
  endfunction

  task automatic check_drain(string name, dwell_t dwell, int ref_cells, int guard, int missing);
    int run;
    int base = CELL_CYCLES * (ref_cells + guard + 1 + missing);
    low_run_after(dwell.last_edge, run);
    check_bound($sformatf("%s, low run after the last beat (W %0d, G %0d, U %0d)", name, ref_cells,
                          guard, missing), run, base + DRAIN_EXTRA);
    if (run - base > drain_excess)
      drain_excess = run - base;
  endtask

  // Open runs in one dwell and close them at the end of the next
  // Both drains are checked, and the second dwell must send a plot from each of firsts.
  task automatic open_then_close(string name, int cells, int targets [$], int firsts [$], int ref_cells,
                                 int guard, int second_beats, int gap_permille = 0, int last_delay = 0,
                                 int missing = 0);
    int empty [$];
    dwell_t dwell;
    int first;
    send_dwell({name, ", dwell 1"}, 2 * cells, targets, 0, dwell);
    check_drain({name, ", dwell 1"}, dwell, ref_cells, guard, 0);
    first = plots.size();
    send_dwell({name, ", dwell 2"}, second_beats, empty, gap_permille, dwell, last_delay);
    check_drain({name, ", dwell 2"}, dwell, ref_cells, guard, missing);
    expect_plots({name, ", dwell 2"}, first, firsts, 1'b0);
  endtask

  // End-of-dwell drain
  // Dwell 1 opens runs at cells L-3 and L-1 and dwell 2 closes both at its very end.

  typedef struct {
    string label;
    int beats_short;
    int missing;
    int gap_permille;
    int last_delay;
  } cut_t;

  int protocol_errors = 0;

  task automatic run_drain();
    int windows [5][2] = '{'{1, 0}, '{16, 2}, '{32, 0}, '{32, 4}, '{5, 4}};
    int cells = 64;
    int hits [$] = '{cells - 3, cells - 1};
    int none [$];
    cut_t cuts [$];
    dwell_t dwell;
    int first;
    string name;

    cuts.push_back('{"full", 0, 0, 0, 0});
    cuts.push_back('{"1 cell short", 2, 1, 0, 0});
    cuts.push_back('{"5 cells short", 10, 5, 0, 0});
    cuts.push_back('{"last on the first beat of cell L-1", 1, 1, 0, 0});
    cuts.push_back('{"last on the first beat of cell L-4", 7, 4, 0, 0});
    cuts.push_back('{"full, gapped", 0, 0, 400, 0});
    cuts.push_back('{"full, last beat 1 cycle late", 0, 0, 0, 1});
    cuts.push_back('{"full, last beat 3 cycles late", 0, 0, 0, 3});
    cuts.push_back('{"1 cell short, last beat 2 cycles late", 2, 1, 0, 2});

    configure(cells, 16, 2, MOFN_ONE);
    foreach (windows[window]) begin
      int ref_cells = windows[window][0];
      int guard = windows[window][1];
      set_window(ref_cells, guard);
      foreach (cuts[index]) begin
        name = $sformatf("W %0d G %0d, %s", ref_cells, guard, cuts[index].label);
        open_then_close(name, cells, hits, hits, ref_cells, guard, 2 * cells - cuts[index].beats_short,
                        cuts[index].gap_permille, cuts[index].last_delay, cuts[index].missing);
        if (cuts[index].missing > 0)
          protocol_errors++;
        expect_errors(name, protocol_errors);
      end

      // Dwell with no run at all
      name = $sformatf("W %0d G %0d, quiet dwell", ref_cells, guard);
      first = plots.size();
      send_dwell(name, 2 * cells, none, 0, dwell);
      check_drain(name, dwell, ref_cells, guard, 0);
      expect_plots(name, first, none, 1'b0);
    end
    $display("LATENCY drain LANES=%0d: largest low run - F*(W+G+1+U) = %0d, allowed %0d", LANES,
             drain_excess, DRAIN_EXTRA - tighten);

    // Other stretches at the end of the dwell
    // K of filter 0 is set to 1, so that adjacent targets do not mask each other.
    write_register(ADDR_THRESH_0, 32'h4040_4001);
    foreach (windows[window]) begin
      int ref_cells = windows[window][0];
      int guard = windows[window][1];
      set_window(ref_cells, guard);
      for (int pattern = 0; pattern < 4; pattern++) begin
        int targets [$];
        int firsts [$];
        case (pattern)
          0: begin
            name = "two adjacent cells";
            targets = '{cells - 2, cells - 1};
            firsts = '{cells - 2};
          end
          1: begin
            name = "eight adjacent cells";
            for (int index = cells - 8; index < cells; index++)
              targets.push_back(index);
            firsts = '{cells - 8};
          end
          2: begin
            name = "sixteen adjacent cells";
            for (int index = cells - 16; index < cells; index++)
              targets.push_back(index);
            firsts = '{cells - 16, cells - 8};
          end
          default: begin
            name = "eight single cells";
            for (int index = cells - 15; index < cells; index += 2)
              targets.push_back(index);
            firsts = targets;
          end
        endcase
        name = $sformatf("W %0d G %0d, %s", ref_cells, guard, name);
        open_then_close(name, cells, targets, firsts, ref_cells, guard, 2 * cells);
      end
    end
    $display("LATENCY drain LANES=%0d: largest low run - F*(W+G+1+U) with other stretches too = %0d, allowed %0d",
             LANES, drain_excess, DRAIN_EXTRA - tighten);
  endtask

  // Extra beats after the last cell

  task automatic run_extra();
    int windows [2][2] = '{'{32, 4}, '{1, 0}};
    int extras [3] = '{1, 2, 5};
    int cells = 64;
    int hits [$] = '{cells - 3, cells - 1};
    int none [$];
    dwell_t dwell;
    string name;

    configure(cells, 16, 2, MOFN_ONE);
    foreach (windows[window]) begin
      int ref_cells = windows[window][0];
      int guard = windows[window][1];
      set_window(ref_cells, guard);
      foreach (extras[index]) begin
        name = $sformatf("W %0d G %0d, %0d extra beats", ref_cells, guard, extras[index]);
        open_then_close(name, cells, hits, hits, ref_cells, guard, 2 * cells + extras[index],
                        index == 2 ? 300 : 0);
        protocol_errors += extras[index];
        expect_errors(name, protocol_errors);
        $display("[%0t] %s: PROTOCOL_ERRORS now %0d", $time, name, protocol_errors);

        // The next beat starts a dwell of its own
        send_dwell({name, ", dwell 3"}, 2 * cells, none, 0, dwell);
        check_drain({name, ", dwell 3"}, dwell, ref_cells, guard, 0);
        expect_errors({name, ", dwell 3"}, protocol_errors);
      end
    end
    $display("LATENCY extra LANES=%0d: largest low run - F*(W+G+1) = %0d, allowed %0d", LANES,
             drain_excess, DRAIN_EXTRA - tighten);
  endtask

  // Rate within a dwell, valid held high and gapped

  task automatic run_rate();
    int gaps [6] = '{0, 0, 100, 300, 600, 900};
    int cells = 128;
    int hits [$] = '{20, 21, 60};
    dwell_t dwell;
    configure(cells, 16, 2, MOFN_ONE);
    foreach (gaps[index]) begin
      send_dwell($sformatf("dwell %0d, gaps %0d per mille", index, gaps[index]), 2 * cells, hits,
                 gaps[index], dwell);
      check_drain($sformatf("dwell %0d", index), dwell, 16, 2, 0);
    end
    expect_errors("rate", 0);
    $display("LATENCY rate LANES=%0d: %0d dwells checked at the dwell rate", LANES, gaps.size());
  endtask

  // Flush after a change of DWELL_CELLS

  // Check FLUSH_BUSY in the reads taken while ready was low
  function automatic void check_flush_reads(string name, longint fall, longint rise, bit from_fall);
    int flush_reads = 0;
    int high = 0;
    longint first_high = -1;
    longint last_high = -1;
    foreach (status_reads[index]) begin
      longint accepted = status_reads[index].accepted;
      if (accepted > fall && accepted <= rise) begin
        flush_reads++;
        if (status_reads[index].data[2]) begin
          high++;
          if (first_high < 0)
            first_high = accepted;
          last_high = accepted;
        end else if (accepted + 4 <= rise && (from_fall ? accepted > fall + 4 : first_high >= 0))
          fail($sformatf("%s: FLUSH_BUSY reads 0 at edge %0d, inside the flush (%0d to %0d)", name,
                         accepted, fall, rise));
      end
    end
    if (high == 0)
      fail($sformatf("%s: FLUSH_BUSY never read 1 in %0d reads of the flush", name, flush_reads));
    else
      $display("[%0t] %s: FLUSH_BUSY read 1 in %0d of %0d reads, from fall + %0d to rise - %0d", $time,
               name, high, flush_reads, first_high - fall, rise - last_high);
  endfunction

  int flush_excess = -(1 << 30);
  int pending_excess = -(1 << 30);

  task automatic flush_between(string name, int old_cells, int new_cells, int ref_cells, int guard);
    int hits [$] = '{old_cells - 3, old_cells - 1};
    int none [$];
    dwell_t dwell;
    write_t write;
    longint fall;
    longint rise;
    int first;

    send_dwell({name, ", dwell 1"}, 2 * old_cells, hits, 0, dwell);
    check_drain({name, ", dwell 1"}, dwell, ref_cells, guard, 0);
    first = plots.size();
    write_register(ADDR_DWELL_CELLS, 32'(new_cells));
    polling = 1'b1;
    poll_pause = 0;
    fork
      poll_status();
      begin
        reg_write(ADDR_CTRL, CTRL_APPLY, write);
        next_low_run(write.address_edge - 2, fall, rise);
        stop_polling_after(rise);
      end
    join
    check_bound($sformatf("%s, low run after an apply between dwells (Lold %0d)", name, old_cells),
                rise - fall, 2 * old_cells + FLUSH_EXTRA);
    if (rise - fall - 2 * old_cells > flush_excess)
      flush_excess = rise - fall - 2 * old_cells;
    $display("[%0t] %s: ready fell at edge %0d, %0d edges after the apply's address", $time, name,
             fall, fall - write.address_edge);
    check_flush_reads(name, fall, rise, 1'b1);
    expect_plots({name, ", flush"}, first, hits, 1'b1);
    active_cells = new_cells;

    send_dwell({name, ", new length"}, 2 * new_cells, none, 0, dwell);
    check_drain({name, ", new length"}, dwell, ref_cells, guard, 0);
    expect_errors({name, ", new length"}, 0);
  endtask

  task automatic flush_pending(string name, int old_cells, int new_cells, int ref_cells, int guard,
                               bit keep_open);
    int hits [$] = '{old_cells - 3, old_cells - 1};
    int none [$];
    dwell_t dwell;
    write_t write;
    logic [31:0] status;
    longint accepted;
    int run;
    int first;

    send_dwell({name, ", dwell 1"}, 2 * old_cells, hits, 0, dwell);
    check_drain({name, ", dwell 1"}, dwell, ref_cells, guard, 0);
    first = plots.size();

    // Clear the beat count ahead of the fork, so that no branch sees the count of dwell 1
    dwell_beats_taken = 0;
    fork
      send_dwell({name, ", dwell 2"}, 2 * old_cells, keep_open ? hits : none, 0, dwell);
      begin
        while (dwell_beats_taken < 4)
          clk_edge();
        write_register(ADDR_DWELL_CELLS, 32'(new_cells));
        reg_write(ADDR_CTRL, CTRL_APPLY, write);
        reg_read(ADDR_STATUS, status, accepted);
        if (dwell_beats_taken >= 2 * old_cells)
          fail($sformatf("%s: the apply was not written during dwell 2", name));
        if (!status[0])
          fail($sformatf("%s: STATUS %h during dwell 2 after the apply, not pending", name, status));
        polling = 1'b1;
        poll_pause = 0;
        poll_status();
      end
      begin
        while (last_beat_edge < 0 || dwell_beats_taken < 2 * old_cells)
          clk_edge();
        low_run_after(last_beat_edge, run);
        stop_polling_after(last_beat_edge + run);
      end
    join
    check_bound($sformatf("%s, low run after the last beat with an apply pending (Lold %0d, W %0d, G %0d)",
                          name, old_cells, ref_cells, guard),
                run, drain_bound(ref_cells, guard, 0) + 2 * old_cells + FLUSH_EXTRA);
    if (run - drain_bound(ref_cells, guard, 0) - 2 * old_cells > pending_excess)
      pending_excess = run - drain_bound(ref_cells, guard, 0) - 2 * old_cells;
    check_flush_reads(name, dwell.last_edge, dwell.last_edge + run, 1'b0);
    expect_plots({name, ", dwell 2 and flush"}, first, hits, keep_open);
    active_cells = new_cells;

    send_dwell({name, ", new length"}, 2 * new_cells, none, 0, dwell);
    check_drain({name, ", new length"}, dwell, ref_cells, guard, 0);
    expect_errors({name, ", new length"}, 0);
  endtask

  task automatic run_flush();
    int windows [2][2] = '{'{32, 4}, '{1, 0}};
    configure(64, 32, 4, MOFN_ONE);
    foreach (windows[window]) begin
      int ref_cells = windows[window][0];
      int guard = windows[window][1];
      string prefix = $sformatf("W %0d G %0d", ref_cells, guard);
      set_window(ref_cells, guard);
      flush_between({prefix, ", 64 to 48 between dwells"}, 64, 48, ref_cells, guard);
      flush_between({prefix, ", 48 to 64 between dwells"}, 48, 64, ref_cells, guard);
      flush_pending({prefix, ", 64 to 48 during a closing dwell"}, 64, 48, ref_cells, guard, 1'b0);
      flush_pending({prefix, ", 48 to 64 during an open dwell"}, 48, 64, ref_cells, guard, 1'b1);
    end
    $display("LATENCY flush LANES=%0d: largest low run - 2*Lold between dwells %0d, after a pending apply - boundA - 2*Lold %0d, allowed %0d",
             LANES, flush_excess, pending_excess, FLUSH_EXTRA - tighten);
  endtask

  // Soft clear with no dwell and no plot held
  // The reference end is that of a single clear. A second clear is written while CLEAR_BUSY reads 1.

  task automatic clear_round(string name, int pause, int second_after, output longint edges);
    write_t write;
    write_t again;
    longint fall;
    longint rise;
    polling = 1'b1;
    poll_pause = pause;
    fork
      poll_status();
      begin
        reg_write(ADDR_CTRL, CTRL_SOFT_CLEAR, write);
        if (second_after > 0) begin
          wait_cycle(write.rise_edge + second_after);
          if (status_reads.size() == 0 || !status_reads[status_reads.size() - 1].data[1])
            fail($sformatf("%s: CLEAR_BUSY not read 1 before the second clear", name));
          reg_write(ADDR_CTRL, CTRL_SOFT_CLEAR, again);
          $display("[%0t] %s: second SOFT_CLEAR answered %0d edges after the first", $time, name,
                   again.rise_edge - write.rise_edge);
        end
      end
      begin
        next_low_run(cycle, fall, rise);
        stop_polling_after(rise);
      end
    join
    edges = rise - write.rise_edge;
    check_bound($sformatf("%s, ready rise after the SOFT_CLEAR response", name), edges, CLEAR_EDGES);
    $display("[%0t] %s: ready low from edge %0d (bvalid + %0d) to edge %0d (bvalid + %0d)", $time, name,
             fall, fall - write.rise_edge, rise, edges);
    check_busy_reads(name, 1, "CLEAR_BUSY", written_edge(write) + 1, rise);
  endtask

  task automatic run_clear();
    int seconds [4] = '{40, 200, 400, 480};
    longint single;
    longint edges;
    int none [$];
    dwell_t dwell;
    configure(64, 16, 2, MOFN_ONE);
    clear_round("single clear, reads back to back", 0, 0, single);
    for (int pause = 1; pause <= 3; pause++) begin
      clear_round($sformatf("single clear, reads %0d clk_reg cycles apart", pause + 2), pause, 0, edges);
      if (edges != single)
        fail($sformatf("single clears end at bvalid + %0d and + %0d", single, edges));
    end
    foreach (seconds[index]) begin
      int second = seconds[index];
      clear_round($sformatf("second clear at bvalid + %0d", second), index % 2, second, edges);
      if (edges != single)
        fail($sformatf("second clear at bvalid + %0d moved the end from bvalid + %0d to + %0d", second,
                       single, edges));
    end
    $display("LATENCY clear LANES=%0d: ready rises %0d edges after the SOFT_CLEAR bvalid, bound %0d",
             LANES, single, CLEAR_EDGES - tighten);

    send_dwell("dwell after the clears", 128, none, 0, dwell);
    check_drain("dwell after the clears", dwell, 16, 2, 0);
    expect_errors("dwell after the clears", 0);
  endtask

  // Soft clear with the first beat of a plot offered and held

  task automatic held_round(string name, int release_after);
    int cells = 64;
    int hits [$] = '{cells - 3, cells - 1};
    int none [$];
    dwell_t dwell;
    write_t write;
    longint fall;
    longint rise;
    longint second_beat;
    longint limit;
    int first;

    m_plot_tready = 1'b0;
    first = plots.size();
    send_dwell({name, ", dwell 1"}, 2 * cells, hits, 0, dwell);
    check_drain({name, ", dwell 1"}, dwell, 16, 2, 0);
    send_dwell({name, ", dwell 2"}, 2 * cells, none, 0, dwell);
    check_drain({name, ", dwell 2"}, dwell, 16, 2, 0);
    while (!m_plot_tvalid && cycle < dwell.last_edge + 1000)
      clk_edge();
    if (!m_plot_tvalid)
      fail($sformatf("%s: no plot offered", name));
    repeat (10)
      clk_edge();

    polling = 1'b1;
    poll_pause = 0;
    fork
      poll_status();
      begin
        reg_write(ADDR_CTRL, CTRL_SOFT_CLEAR, write);
        wait_cycle(write.rise_edge + release_after);
        m_plot_tready = 1'b1;
      end
      begin
        next_low_run(cycle, fall, rise);
        stop_polling_after(rise);
      end
    join
    repeat (40)
      clk_edge();

    if (plots.size() != first + 1) begin
      fail($sformatf("%s: %0d plots left after the clear, expected the held one alone", name,
                     plots.size() - first));
      second_beat = -1;
    end else begin
      second_beat = plots[first].edge_taken;
      if (plot_first(plots[first]) != cells - 3)
        fail($sformatf("%s: held plot at cell %0d", name, plot_first(plots[first])));
    end
    limit = write.rise_edge + CLEAR_EDGES;
    if (second_beat + HELD_PLOT_EDGES > limit)
      limit = second_beat + HELD_PLOT_EDGES;
    $display("[%0t] %s: m_plot_tready raised at bvalid + %0d, second beat taken at bvalid + %0d", $time,
             name, release_after, second_beat - write.rise_edge);
    $display("[%0t] %s: ready rose at bvalid + %0d, second beat + %0d", $time, name,
             rise - write.rise_edge, rise - second_beat);
    check_bound($sformatf("%s, ready rise after bvalid, later of bvalid + %0d and second beat + %0d",
                          name, CLEAR_EDGES, HELD_PLOT_EDGES),
                rise - write.rise_edge, limit - write.rise_edge);
    $display("LATENCY clear_held LANES=%0d: %s, ready rose at bvalid + %0d and second beat + %0d, bound bvalid + %0d",
             LANES, name, rise - write.rise_edge, rise - second_beat, limit - write.rise_edge - tighten);
    check_busy_reads(name, 1, "CLEAR_BUSY", written_edge(write) + 1, rise);

    // The port takes a dwell again and no run survived the clear
    first = plots.size();
    send_dwell({name, ", dwell after"}, 2 * cells, none, 0, dwell);
    check_drain({name, ", dwell after"}, dwell, 16, 2, 0);
    expect_plots({name, ", dwell after"}, first, none, 1'b0);
  endtask

  task automatic run_clear_held();
    configure(64, 16, 2, MOFN_ONE);
    held_round("plot released early", 100);
    held_round("plot released at bvalid + 510", 510);
    held_round("plot released at bvalid + 514", 514);
    held_round("plot released at bvalid + 516", 516);
    held_round("plot released late", 700);
    expect_errors("clear_held", 0);
  endtask

  // Counters
  // Each trial takes one out-of-place beat at edge e and a read of PROTOCOL_ERRORS whose address is
  // taken near e. The offset is measured from the edges that took them.

  int dwell_beat = 0;

  task automatic take_beat(bit out_of_place, output longint taken);
    int none [$];
    offer_beat(dwell_beat, 2 * active_cells, none, out_of_place);
    wait_taken();
    taken = cycle;
    s_video_tvalid = 1'b0;
    s_video_tlast = 1'b0;
    dwell_beat++;
  endtask

  task automatic finish_dwell();
    longint taken;
    while (dwell_beat < 2 * active_cells)
      take_beat(1'b0, taken);
    dwell_beat = 0;
    repeat (2)
      clk_edge();
    while (!s_video_tready)
      clk_edge();
  endtask

  task automatic run_counters();
    int seen_counts [8];
    int missed_counts [8];
    int none [$];
    logic [31:0] previous;
    logic [31:0] value;
    longint accepted;
    longint taken;
    longint anchor;
    longint offset;
    write_t write;
    dwell_t dwell;
    longint events [$];
    int lower;
    int upper;
    int smallest_seen = -1;
    int largest_missed = -1;
    longint late_old;
    int hits [$] = '{61, 63};

    configure(512, 16, 2, MOFN_ONE);
    azimuth += 16'h0100;
    foreach (seen_counts[index]) begin
      seen_counts[index] = 0;
      missed_counts[index] = 0;
    end

    // Out-of-place beat against the read
    for (int round = 0; round < 3; round++)
      for (int shift = -1; shift <= 5; shift++) begin
        read_register(ADDR_PROTOCOL_ERRORS, previous);
        repeat (4)
          clk_edge();
        anchor = cycle + 4;
        if (anchor % 2 == 0)
          anchor++;
        fork
          begin
            wait_cycle(anchor + 1 - shift);
            take_beat(1'b1, taken);
          end
          begin
            wait_cycle(anchor);
            reg_read(ADDR_PROTOCOL_ERRORS, value, accepted);
          end
        join
        offset = accepted - taken;
        if (value != previous && value != previous + 1)
          fail($sformatf("PROTOCOL_ERRORS went from %0d to %0d on one beat", previous, value));
        if (offset >= 0 && offset < 8) begin
          if (value == previous + 1)
            seen_counts[offset]++;
          else
            missed_counts[offset]++;
        end
        $display("[%0t] beat at edge %0d (%s clk_reg edge), read at edge %0d, offset %0d: %0d to %0d", $time,
                 taken, taken % 2 ? "on a" : "off a", accepted, offset, previous, value);
        if (offset >= COUNT_EDGES - tighten && value != previous + 1)
          fail($sformatf("read at beat + %0d missed the out-of-place beat", offset));
        if (offset < COUNT_EDGES && offset >= 0 && value != previous)
          fail($sformatf("read at beat + %0d already counted the out-of-place beat", offset));
      end
    for (int index = 0; index < 8; index++)
      if (seen_counts[index] + missed_counts[index] > 0)
        $display("[%0t] read at beat + %0d: counted %0d, not counted %0d", $time, index,
                 seen_counts[index], missed_counts[index]);
    for (int index = 0; index < 4; index++)
      if (seen_counts[index] + missed_counts[index] == 0)
        fail($sformatf("no read at beat + %0d", index));
    for (int index = 7; index >= 0; index--)
      if (missed_counts[index] > 0 && largest_missed < 0)
        largest_missed = index;
    for (int index = 0; index < 8; index++)
      if (seen_counts[index] > 0 && smallest_seen < 0)
        smallest_seen = index;
    check_bound("largest beat-to-read offset that missed the beat, plus 1", largest_missed + 1, COUNT_EDGES);
    $display("LATENCY counters LANES=%0d: reads at beat + %0d and later counted it, at beat + %0d not, bound %0d",
             LANES, smallest_seen, largest_missed, COUNT_EDGES - tighten);

    // Reads around a write to the counter, which holds two events
    // A read taken with the write returns the count before it. One taken after the response returns 0.
    late_old = -100;
    for (int delay = 0; delay < 6; delay++) begin
      repeat (2) begin
        take_beat(1'b1, taken);
        clk_edge();
      end
      repeat (4)
        clk_edge();
      read_register(ADDR_PROTOCOL_ERRORS, previous);
      fork
        reg_write(ADDR_PROTOCOL_ERRORS, 32'hFFFF_FFFF, write);
        begin
          repeat (delay)
            reg_edge();
          reg_read(ADDR_PROTOCOL_ERRORS, value, accepted);
        end
      join
      $display("[%0t] PROTOCOL_ERRORS %0d written, data taken at edge %0d, response at data + %0d; read at data + %0d: %0d",
               $time, previous, written_edge(write), write.response_edge - written_edge(write),
               accepted - written_edge(write), value);
      if (accepted > write.response_edge - tighten && value != 0)
        fail($sformatf("PROTOCOL_ERRORS reads %0d at response + %0d", value, accepted - write.response_edge));
      if (accepted <= written_edge(write) && value != previous)
        fail($sformatf("PROTOCOL_ERRORS reads %0d with the write, %0d before it", value, previous));
      if (value != 0 && value != previous)
        fail($sformatf("PROTOCOL_ERRORS reads %0d around its write, neither 0 nor %0d", value, previous));
      if (value != 0 && accepted - write.response_edge > late_old)
        late_old = accepted - write.response_edge;
    end
    check_bound("largest read offset from the write response that did not read 0, plus 1", late_old + 1, 1);

    // Events after the response
    reg_write(ADDR_PROTOCOL_ERRORS, 32'h0, write);
    for (int index = 0; index < 3; index++) begin
      repeat (3)
        clk_edge();
      take_beat(1'b1, taken);
    end
    repeat (3)
      clk_edge();
    read_register(ADDR_PROTOCOL_ERRORS, value);
    if (value != 3)
      fail($sformatf("PROTOCOL_ERRORS reads %0d after three out-of-place beats, expected 3", value));

    // Events through the write
    // The read must count every event from the response to two edges ahead of it, and none ahead of
    // the write or at the edge just ahead of it.
    for (int round = 0; round < 4; round++) begin
      events.delete();
      fork
        begin
          repeat (40) begin
            take_beat(1'b1, taken);
            events.push_back(taken);
            if (round % 2)
              clk_edge();
          end
        end
        begin
          repeat (6 + round)
            clk_edge();
          reg_write(ADDR_PROTOCOL_ERRORS, 32'h0, write);
          repeat (2 * round)
            reg_edge();
          reg_read(ADDR_PROTOCOL_ERRORS, value, accepted);
        end
      join
      lower = 0;
      upper = 0;
      foreach (events[index]) begin
        if (events[index] > write.response_edge && events[index] <= accepted - COUNT_EDGES)
          lower++;
        if (events[index] >= write.address_edge && events[index] >= write.data_edge
            && events[index] < accepted - 1)
          upper++;
      end
      $display("[%0t] write through a stream of out-of-place beats: read %0d at response + %0d, %0d events from the response, %0d from the write",
               $time, value, accepted - write.response_edge, lower, upper);
      if (value < lower || value > upper)
        fail($sformatf("PROTOCOL_ERRORS reads %0d, outside %0d to %0d", value, lower, upper));
    end
    finish_dwell();

    // PLOTS_SENT and SSR_REPLIES are cleared the same way
    configure(64, 16, 2, MOFN_ONE);
    send_dwell("plot dwell 1", 128, hits, 0, dwell);
    check_drain("plot dwell 1", dwell, 16, 2, 0);
    send_dwell("plot dwell 2", 128, none, 0, dwell);
    check_drain("plot dwell 2", dwell, 16, 2, 0);
    repeat (40)
      clk_edge();
    for (int index = 0; index < 2; index++) begin
      ssr_send(64'(index));
    end
    repeat (40)
      clk_edge();
    clear_counter("PLOTS_SENT", ADDR_PLOTS_SENT, 2);
    clear_counter("SSR_REPLIES", ADDR_SSR_REPLIES, 2);
  endtask

  // Read a quiet counter, clear it and read it again
  task automatic clear_counter(string name, logic [11:0] address, int expected);
    logic [31:0] value;
    longint accepted;
    write_t write;
    read_register(address, value);
    if (value != expected)
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    reg_write(address, 32'h0, write);
    reg_read(address, value, accepted);
    $display("[%0t] %s cleared, read at response + %0d: %0d", $time, name, accepted - write.response_edge,
             value);
    if (value != 0)
      fail($sformatf("%s reads %0d after its write", name, value));
  endtask

  // SSR replies
  // A reply is taken at an ssr_clk edge P. Its clk count is the number of clk edges up to P, so the
  // k-th clk edge after P has number count + k.

  typedef struct {
    realtime at;
    longint count;
    realtime phase;
  } reply_t;

  reply_t replies [$];
  int reply_ties = 0;

  always @(posedge ssr_clk)
    if (ssr_valid && ssr_ready === 1'b1) begin
      if (edge_time == $realtime)
        reply_ties++;
      replies.push_back('{at: $realtime, count: cycle, phase: $realtime - edge_time});
    end

  task automatic ssr_send(logic [63:0] data);
    int edges = 0;
    @(posedge ssr_clk);
    #1;
    ssr_data = data;
    ssr_valid = 1'b1;
    do begin
      @(posedge ssr_clk);
      edges++;
    end while (!(ssr_ready === 1'b1) && edges < 100);
    #1;
    ssr_valid = 1'b0;
    if (edges >= 100)
      fail("SSR reply never taken");
  endtask

  // SSR reply to SSR_REPLIES

  task automatic run_ssr();
    int replies_sent = 200;
    read_t reads [$];
    read_t entry;
    bit sending = 1'b1;
    int first_reply;
    int smallest_seen = 1 << 30;
    int largest_missed = -1;
    int eighths [8];
    int late_misses = 0;
    int early_counts = 0;

    foreach (eighths[index])
      eighths[index] = 0;
    first_reply = replies.size();
    fork
      begin
        for (int index = 0; index < replies_sent; index++) begin
          repeat ($urandom_range(5, 1))
            @(posedge ssr_clk);
          ssr_send({12'h0, 1'b1, 16'(index * 997), 11'(index), 12'h100, 12'(index)});
        end
        repeat (4)
          @(posedge ssr_clk);
        sending = 1'b0;
      end
      while (sending) begin
        repeat ($urandom_range(2))
          reg_edge();
        reg_read(ADDR_SSR_REPLIES, entry.data, entry.accepted);
        reads.push_back(entry);
      end
    join

    // Sort every read against every reply
    for (int index = first_reply; index < replies.size(); index++) begin
      int number = index - first_reply + 1;
      int bin = int'($floor(replies[index].phase / period_ns * 8));
      if (bin > 7)
        bin = 7;
      eighths[bin]++;
      foreach (reads[item]) begin
        longint after = reads[item].accepted - replies[index].count;
        bit seen = reads[item].data >= number;
        if (after <= 0) begin
          if (seen)
            early_counts++;
          continue;
        end
        if (seen && after < smallest_seen)
          smallest_seen = after;
        if (!seen && after > largest_missed)
          largest_missed = after;
        if (!seen && after >= REPLY_EDGES - tighten) begin
          late_misses++;
          if (late_misses <= 5)
            fail($sformatf("reply %0d taken at %0t missed by a read at clk edge %0d after it", number,
                           replies[index].at, after));
        end
      end
    end
    if (late_misses > 5)
      fail($sformatf("%0d late misses in all", late_misses));
    if (early_counts > 0)
      fail($sformatf("%0d reads counted a reply before it was taken", early_counts));
    if (reply_ties > 0)
      fail($sformatf("%0d replies taken at the time of a clk edge, phase undefined", reply_ties));
    if (reads[reads.size() - 1].data != replies_sent)
      fail($sformatf("SSR_REPLIES ends at %0d, %0d replies sent", reads[reads.size() - 1].data,
                     replies_sent));
    foreach (eighths[index])
      if (eighths[index] == 0)
        fail($sformatf("no reply with a phase in eighth %0d of the clk period", index));
    $display("[%0t] %0d replies, %0d reads, replies by eighth of the clk period after the last clk edge: %p",
             $time, replies.size() - first_reply, reads.size(), eighths);
    check_bound("largest clk edge after P of a read that missed the reply, plus 1", largest_missed + 1,
                REPLY_EDGES);
    $display("LATENCY ssr LANES=%0d: smallest edge after P that saw a reply %0d, largest that missed %0d, bound %0d",
             LANES, smallest_seen, largest_missed, REPLY_EDGES - tighten);
  endtask

  // Reset
  // The release falls at a chosen offset after a clk_reg edge. The first STATUS read is offered
  // with the release.

  realtime release_time = 0;
  realtime release_phase = 0;

  task automatic reset_block(real offset_ns, output longint released);
    clk_edge();
    reg_edge();
    rst_n = 1'b0;
    ssr_rst_n = 1'b0;
    s_video_tvalid = 1'b0;
    #(200.0 + offset_ns);
    rst_n = 1'b1;
    ssr_rst_n = 1'b1;
    release_time = $realtime;
    release_phase = $realtime - reg_edge_time;

    // Count a clk edge at the very time of the release as ahead of it, whichever ran first
    #0.5;
    released = (edge_time > release_time) ? cycle - 1 : cycle;
    if (release_phase >= period_ns * 2.0 - 0.001)
      release_phase = 0;
    active_cells = RESET_CELLS;
    protocol_errors = 0;
  endtask

  function automatic int reg_edges_between(longint from, longint to);
    int edges = 0;
    for (longint index = from + 1; index <= to; index++)
      if (index % 2)
        edges++;
    return edges;
  endfunction

  int latest_rise = 0;
  int latest_read = 0;

  task automatic reset_round(real offset_ns);
    longint first_read;
    longint released;
    longint accepted;
    longint rise;
    int run;
    logic [31:0] status;
    string name;

    reset_block(offset_ns, released);
    name = $sformatf("release %.2f ns after a clk_reg edge", release_phase);
    reg_read(ADDR_STATUS, status, accepted);
    first_read = accepted;
    $display("[%0t] %s: first STATUS %h, address taken at clk_reg edge %0d after the release", $time,
             name, status, reg_edges_between(released, accepted));
    if (status != (STATUS_IDLE | 32'h2))
      fail($sformatf("%s: first STATUS read %h, expected %h", name, status, STATUS_IDLE | 32'h2));
    check_bound({name, ", clk_reg edges to the first read address"}, reg_edges_between(released, accepted),
                RESET_PORT_EDGES);
    wait_history(released + 1);
    low_run_after(released, run);
    rise = released + run;
    check_bound({name, ", s_video_tready rise in clk edges after the release"}, rise - released,
                RESET_READY_EDGES);
    if (rise - released > latest_rise)
      latest_rise = rise - released;
    if (reg_edges_between(released, first_read) > latest_read)
      latest_read = reg_edges_between(released, first_read);
    reg_read(ADDR_STATUS, status, accepted);
    if (status != STATUS_IDLE)
      fail($sformatf("%s: STATUS %h after ready rose, expected %h", name, status, STATUS_IDLE));
    else
      $display("[%0t] %s: STATUS %h after ready rose", $time, name, status);
  endtask

  task automatic run_reset();
    real offsets [10] = '{0.0, 2.1, 4.3, 6.6, 8.9, 11.2, 13.5, 15.8, 3.24, 11.75};
    longint released;
    longint accepted;
    int run;
    logic [31:0] status;
    int flush_seen = 0;
    int none [$];
    dwell_t dwell;
    int cells = 64;

    foreach (offsets[index])
      reset_round(offsets[index]);

    // Apply and a new length written during the clear after the release
    reset_block(2.0, released);
    read_register(ADDR_STATUS, status);
    if (status != (STATUS_IDLE | 32'h2))
      fail($sformatf("first STATUS read %h, expected %h", status, STATUS_IDLE | 32'h2));
    write_register(ADDR_CTRL, CTRL_APPLY);
    write_register(ADDR_DWELL_CELLS, 32'(cells));
    reg_read(ADDR_STATUS, status, accepted);
    $display("[%0t] apply and DWELL_CELLS %0d written, STATUS %h at release + %0d", $time, cells, status,
             accepted - released);
    if (status != (STATUS_IDLE | 32'h3))
      fail($sformatf("STATUS %h after the apply during the clear, expected %h", status, STATUS_IDLE | 32'h3));
    do begin
      reg_read(ADDR_STATUS, status, accepted);
      if (status[2])
        flush_seen++;
    end while (status != STATUS_IDLE && accepted < released + 20000);
    low_run_after(released, run);
    $display("[%0t] ready rose %0d edges after the release, FLUSH_BUSY read 1 in %0d reads", $time, run,
             flush_seen);
    if (flush_seen == 0)
      fail("FLUSH_BUSY never read 1 after the apply during the clear");
    if (run < CLEAR_CYCLES + 2 * RESET_CELLS)
      fail($sformatf("ready low for %0d cycles, shorter than the clear and a flush of %0d cells", run,
                     RESET_CELLS));
    active_cells = cells;
    send_dwell("dwell of the new length", 2 * cells, none, 0, dwell);
    check_drain("dwell of the new length", dwell, 16, 2, 0);
    expect_errors("dwell of the new length", 0);
    $display("LATENCY reset LANES=%0d: STATUS %h in the clear, %h after", LANES, STATUS_IDLE | 32'h2,
             STATUS_IDLE);
    $display("LATENCY reset LANES=%0d: ready rose at most %0d clk edges after the release, bound %0d; first read address at clk_reg edge %0d, bound %0d",
             LANES, latest_rise, RESET_READY_EDGES - tighten, latest_read, RESET_PORT_EDGES - tighten);
    $display("LATENCY reset LANES=%0d: apply during the clear, ready rose %0d edges after the release", LANES,
             run);
  endtask

  // Main sequence

  initial begin
    int seed;
    logic [31:0] data;
    int run;
    if (!$value$plusargs("test=%s", test)) begin
      $error("no +test=NAME");
      $display("BENCH FAIL: 1 errors");
      $finish;
    end
    void'($value$plusargs("tighten=%d", tighten));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("[%0t] test %s, LANES %0d, bounds lowered by %0d", $time, test, LANES, tighten);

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
    clk_edge();
    low_run_after(cycle, run);

    read_register(ADDR_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("ID read as %h", data));
    read_register(ADDR_STATUS, data);
    if (data != STATUS_IDLE)
      fail($sformatf("STATUS %h out of reset, expected %h", data, STATUS_IDLE));
    $display("[%0t] out of reset, STATUS %h", $time, data);

    case (test)
      "drain": run_drain();
      "extra": run_extra();
      "rate": run_rate();
      "flush": run_flush();
      "clear": run_clear();
      "clear_held": run_clear_held();
      "counters": run_counters();
      "ssr": run_ssr();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase

    repeat (20)
      clk_edge();
    $display("[%0t] %0d dwells sent, %0d plots received", $time, dwells_sent, plots.size());
    finish_run();
  end

endmodule
