// Back-end units testbench

`timescale 1ns / 1ps

module plx_back_tb;

  localparam realtime CLK_HALF = 4.255;
  localparam realtime SSR_HALF = 25.0;

  logic clk     = 1'b0;
  logic clk_reg = 1'b0;
  logic ssr_clk = 1'b0;
  logic rst_n   = 1'b1;
  int   errors  = 0;

  // Clocks: clk_reg is clk divided by two with rising edges aligned
  initial forever #(CLK_HALF) clk = ~clk;

  initial begin
    #(CLK_HALF);
    forever begin
      clk_reg = ~clk_reg;
      #(2 * CLK_HALF);
    end
  end

  initial begin
    #(7.3);
    forever #(SSR_HALF) ssr_clk = ~ssr_clk;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Inputs change 1 ns after a clock edge, as they would after clock to
  // output delay, so flops on gated clocks never race the testbench.
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Plot former

  logic         st_valid  = 1'b0;
  logic [10:0]  st_first  = '0;
  logic [2:0]   st_extent = '0;
  logic [19:0]  st_amp    = '0;
  logic [22:0]  st_rmom   = '0;
  logic [23:0]  st_wsum   = '0;
  logic [4:0]   st_dwells = '0;
  logic [7:0]   st_peak   = '0;
  logic [2:0]   st_filter = '0;
  logic         st_cut    = 1'b0;
  logic         st_split  = 1'b0;
  logic         st_flush  = 1'b0;
  logic [511:0] azt       = '0;
  logic         former_clear = 1'b0;
  logic         pf_valid;
  logic [127:0] pf_plot;
  logic [15:0]  pf_first_azimuth;
  logic         former_busy;

  plx_plot_former former (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .scan_en     (1'b0),
    .clear_start (former_clear),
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

  logic [127:0] former_expected [$];
  int           former_plots = 0;

  function automatic logic [15:0] azt_entry(input int index);
    return azt[16*index +: 16];
  endfunction

  // Reference of the plot forming formulas
  function automatic logic [127:0] former_reference(
      input int first, input int extent, input longint amp, input longint rmom,
      input longint wsum, input int dwells, input int peak, input int filter,
      input bit cut, input bit split, input bit flush);
    logic [127:0]       plot;
    longint             range_centroid;
    longint             age;
    int                 whole;
    int                 fraction;
    logic signed [15:0] step;
    longint             product;
    logic [15:0]        azimuth;
    range_centroid = first * 16 + (rmom * 16) / amp;
    age            = (wsum * 256) / amp;
    whole          = int'(age >> 8);
    fraction       = int'(age & 255);
    if (whole >= 31) begin
      azimuth = azt_entry(31);
    end else begin
      step    = azt_entry(whole) - azt_entry(whole + 1);
      product = longint'(step) * fraction;
      azimuth = 16'(longint'(azt_entry(whole)) - (product >>> 8));
    end
    plot           = '0;
    plot[14:0]     = 15'(range_centroid);
    plot[30:15]    = azimuth;
    plot[41:31]    = 11'(first);
    plot[44:42]    = 3'(extent);
    plot[49:45]    = 5'(dwells);
    plot[83:64]    = 20'(amp);
    plot[91:84]    = 8'(peak);
    plot[94:92]    = 3'(filter);
    plot[121]      = cut;
    plot[122]      = split;
    plot[123]      = flush;
    return plot;
  endfunction

  function automatic longint random_below(input longint limit);
    longint value;
    value = {$urandom, $urandom};
    if (value < 0) value = -value;
    return value % (limit + 1);
  endfunction

  task automatic former_send(input int kind);
    int     first;
    int     extent;
    longint amp;
    longint rmom;
    longint wsum;
    longint wsum_limit;
    int     dwells;
    int     peak;
    int     filter;
    bit     cut;
    bit     split;
    bit     flush;
    extent = $urandom_range(0, 7);
    first  = $urandom_range(0, 2047 - extent);
    case (kind % 4)
      0:       amp = 1 + random_below(40);
      1:       amp = 1 + random_below(4094);
      2:       amp = 1 + random_below(131039);
      default: amp = 1 + random_below(1048319);
    endcase
    rmom       = random_below(extent * amp);
    wsum_limit = (31 * amp > 16248960) ? 16248960 : 31 * amp;
    wsum       = (kind % 7 == 3) ? wsum_limit : random_below(wsum_limit);
    dwells     = $urandom_range(0, 31);
    peak       = $urandom_range(0, 255);
    filter     = $urandom_range(0, 7);
    cut        = 1'($urandom);
    split      = 1'($urandom);
    flush      = 1'($urandom);
    former_expected.push_back(former_reference(first, extent, amp, rmom, wsum, dwells, peak,
                                               filter, cut, split, flush));
    st_valid  <= 1'b1;
    st_first  <= 11'(first);
    st_extent <= 3'(extent);
    st_amp    <= 20'(amp);
    st_rmom   <= 23'(rmom);
    st_wsum   <= 24'(wsum);
    st_dwells <= 5'(dwells);
    st_peak   <= 8'(peak);
    st_filter <= 3'(filter);
    st_cut    <= cut;
    st_split  <= split;
    st_flush  <= flush;
    cycles(1);
    st_valid  <= 1'b0;
    st_amp    <= 20'($urandom);
    st_rmom   <= 23'($urandom);
    st_wsum   <= 24'($urandom);
  endtask

  // Compare every plot in order
  always @(posedge clk) begin
    if (pf_valid) begin
      former_plots++;
      if (former_expected.size() == 0) begin
        check(0, "plot former: plot with none expected");
      end else begin
        logic [127:0] expected;
        expected = former_expected.pop_front();
        check(pf_plot == expected,
              $sformatf("plot former: got %h expected %h", pf_plot, expected));
        check(pf_first_azimuth == azt_entry(int'(pf_plot[49:45])),
              "plot former: wrong first azimuth of the run");
      end
    end
  end

  // Keep pf_plot stable for four cycles after each plot
  logic [127:0] former_last_plot;
  int           former_hold = 0;

  always @(posedge clk) begin
    if (pf_valid) begin
      former_last_plot <= pf_plot;
      former_hold      <= 4;
    end else if (former_hold > 0) begin
      check(pf_plot == former_last_plot, "plot former: pf_plot changed within four cycles");
      former_hold <= former_hold - 1;
    end
  end

  task automatic test_former();
    int sent;
    $display("former: random azimuth table, 3000 stretches");
    for (int k = 0; k < 32; k++) begin
      azt[16*k +: 16] = 16'($urandom);
    end
    for (sent = 0; sent < 3000; sent++) begin
      former_send(sent);
      cycles(($urandom_range(0, 3) == 0) ? $urandom_range(3, 9) : 3);
    end
    cycles(20);
    check(former_expected.size() == 0, "former: plots missing");
    check(!former_busy, "former: busy after the last plot");

    $display("former: azimuth table across north");
    for (int k = 0; k < 32; k++) begin
      azt[16*k +: 16] = 16'(300 - 37 * k);
    end
    for (sent = 0; sent < 500; sent++) begin
      former_send(sent);
      cycles(3);
    end
    cycles(20);
    check(former_expected.size() == 0, "former: plots missing");

    $display("former: soft clear with a stretch in flight");
    former_send(1);
    cycles(3);
    check(former_busy, "former: not busy with a stretch in flight");
    former_clear <= 1'b1;
    void'(former_expected.pop_back());
    cycles(1);
    former_clear <= 1'b0;
    cycles(15);
    check(!former_busy, "former: busy after the clear");
    $display("former: %0d plots compared", former_plots);
  endtask

  // SSR association

  logic         assoc_pf_valid = 1'b0;
  logic [127:0] assoc_pf_plot  = '0;
  logic [15:0]  assoc_first_azimuth;
  logic [7:0]   range_win      = 8'd2;
  logic [15:0]  az_win         = 16'd256;
  logic         reply_valid    = 1'b0;
  logic [51:0]  reply_data     = '0;
  logic         reply_ready;
  logic         plot_valid;
  logic [127:0] plot_data;
  logic         assoc_busy;
  logic         count_ssr_reply;
  logic         count_ssr_overflow;

  plx_ssr_assoc assoc (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .scan_en            (1'b0),
    .clear_start        (1'b0),
    .cfg_range_win      (range_win),
    .cfg_az_win         (az_win),
    .azt_now            (azt[15:0]),
    .pf_valid           (assoc_pf_valid),
    .pf_plot            (assoc_pf_plot),
    .pf_first_azimuth   (assoc_first_azimuth),
    .reply_valid        (reply_valid),
    .reply_data         (reply_data),
    .reply_ready        (reply_ready),
    .plot_valid         (plot_valid),
    .plot_data          (plot_data),
    .assoc_busy         (assoc_busy),
    .count_ssr_reply    (count_ssr_reply),
    .count_ssr_overflow (count_ssr_overflow)
  );

  // Store model
  logic [51:0]  model_word  [16];
  bit           model_valid [16];
  int           model_next   = 0;
  int           replies_sent = 0;
  int           replies_seen = 0;
  int           overflows    = 0;
  int           overflows_seen = 0;
  int           tags         = 0;
  int           assoc_plots  = 0;
  logic [127:0] assoc_expected [$];
  int           compare_delay [$];

  function automatic logic [127:0] assoc_reference(input logic [127:0] plot);
    int          first;
    int          last;
    int          low;
    int          high;
    logic [15:0] azimuth_first;
    logic [15:0] azimuth_low;
    int          span;
    logic [127:0] result;
    first         = int'(plot[41:31]);
    last          = first + int'(plot[44:42]);
    low           = first - int'(range_win);
    high          = last + int'(range_win);
    azimuth_first = azt_entry(int'(plot[49:45]));
    azimuth_low   = azimuth_first - az_win;
    span          = int'(16'(azt_entry(0) - azimuth_first)) + 2 * int'(az_win);
    result        = plot;
    for (int age = 1; age <= 16; age++) begin
      int          index;
      int          reply_range;
      logic [15:0] reply_azimuth;
      index         = (model_next - age + 16) % 16;
      reply_range   = int'(model_word[index][34:24]);
      reply_azimuth = model_word[index][50:35];
      if (model_valid[index] && reply_range >= low && reply_range <= high
          && (span >= 65536 || int'(16'(reply_azimuth - azimuth_low)) <= span)) begin
        result[95]      = 1'b1;
        result[107:96]  = model_word[index][11:0];
        result[108]     = model_word[index][51];
        result[120:109] = model_word[index][23:12];
        break;
      end
    end
    return result;
  endfunction

  assign assoc_first_azimuth = azt_entry(int'(assoc_pf_plot[49:45]));

  // The associator compares a plot in the cycle after pf_valid, so the model
  // takes its expected tag from the store as it is in that cycle.
  always @(posedge clk) begin
    for (int i = 0; i < compare_delay.size(); i++) begin
      compare_delay[i]--;
    end
    if (compare_delay.size() > 0 && compare_delay[0] == 0) begin
      void'(compare_delay.pop_front());
      assoc_expected.push_back(assoc_reference(assoc_pf_plot));
    end
    if (assoc_pf_valid) begin
      compare_delay.push_back(1);
    end
    if (reply_valid && reply_ready) begin
      if (model_valid[model_next]) overflows++;
      model_word[model_next]  = reply_data;
      model_valid[model_next] = 1'b1;
      model_next              = (model_next + 1) % 16;
      replies_sent++;
    end
    if (count_ssr_reply) replies_seen++;
    if (count_ssr_overflow) overflows_seen++;
    if (plot_valid) begin
      assoc_plots++;
      if (plot_data[95]) tags++;
      if (assoc_expected.size() == 0) begin
        check(0, "assoc: plot with none expected");
      end else begin
        logic [127:0] expected;
        expected = assoc_expected.pop_front();
        check(plot_data == expected,
              $sformatf("assoc: got %h expected %h", plot_data, expected));
      end
    end
  end

  // Reply source, held until taken
  bit reply_enable = 1'b0;

  always @(posedge clk) begin
    if (!reply_valid || reply_ready) begin
      #1;
      if (reply_enable && $urandom_range(0, 3) == 0) begin
        reply_valid <= 1'b1;
        reply_data  <= {1'($urandom), 16'(16'd1000 + 16'($urandom_range(0, 3000)) - 16'd1500),
                        11'($urandom_range(0, 300)), 12'($urandom), 12'($urandom)};
      end else begin
        reply_valid <= 1'b0;
      end
    end
  end

  task automatic test_assoc(input int plots);
    for (int k = 0; k < 32; k++) begin
      azt[16*k +: 16] = 16'(1000 - 60 * k);
    end
    reply_enable = 1'b1;
    for (int n = 0; n < plots; n++) begin
      logic [127:0] plot;
      int extent;
      plot          = {$urandom, $urandom, $urandom, $urandom};
      plot[120:95]  = '0;
      plot[63:50]   = '0;
      plot[127:124] = '0;
      extent        = $urandom_range(0, 7);
      plot[41:31]   = 11'($urandom_range(0, 290));
      plot[44:42]   = 3'(extent);
      if (n % 5 == 0) begin
        range_win = (n % 50 == 0) ? 8'($urandom) : 8'($urandom_range(0, 4));
        az_win    = (n % 50 == 5) ? 16'($urandom) : 16'($urandom_range(0, 200));
      end
      assoc_pf_valid <= 1'b1;
      assoc_pf_plot  <= plot;
      cycles(1);
      assoc_pf_valid <= 1'b0;
      cycles($urandom_range(3, 8));
    end
    reply_enable = 1'b0;
    cycles(10);
  endtask

  task automatic test_assoc_all();
    $display("assoc: 4000 plots against a store of random replies");
    test_assoc(4000);
    check(assoc_expected.size() == 0, "assoc: plots missing");
    check(replies_seen == replies_sent, $sformatf("assoc: %0d reply strobes for %0d replies",
                                                  replies_seen, replies_sent));
    check(overflows_seen == overflows, $sformatf("assoc: %0d overflow strobes for %0d",
                                                 overflows_seen, overflows));
    check(!assoc_busy, "assoc: busy when idle");
    $display("assoc: %0d plots, %0d tags, %0d replies, %0d overwrote a valid entry",
             assoc_plots, tags, replies_sent, overflows);
  endtask

  // Plot output

  logic         out_plot_valid = 1'b0;
  logic [127:0] out_plot_data  = '0;
  logic         out_clear      = 1'b0;
  logic         out_rst_n      = 1'b1;
  logic         m_plot_tvalid;
  logic         m_plot_tready = 1'b0;
  logic [63:0]  m_plot_tdata;
  logic         m_plot_tlast;
  logic         output_clear_busy;
  logic         count_plot_sent;
  logic         count_plot_dropped;

  plx_plot_out plot_out (
    .clk                (clk),
    .rst_n              (rst_n & out_rst_n),
    .test_enable        (1'b0),
    .scan_en            (1'b0),
    .clear_start        (out_clear),
    .plot_valid         (out_plot_valid),
    .plot_data          (out_plot_data),
    .m_plot_tvalid      (m_plot_tvalid),
    .m_plot_tready      (m_plot_tready),
    .m_plot_tdata       (m_plot_tdata),
    .m_plot_tlast       (m_plot_tlast),
    .output_clear_busy  (output_clear_busy),
    .count_plot_sent    (count_plot_sent),
    .count_plot_dropped (count_plot_dropped)
  );

  logic [63:0] beat_expected [$];
  int          beats_taken   = 0;
  int          sent_strobes  = 0;
  int          drop_strobes  = 0;
  int          plot_number   = 0;
  bit          out_sweep     = 1'b0;

  // Output checks: order, last flag and stability until taken
  // The clear sweep keeps its own record of the beats, so the order check stands aside there.
  logic        held_valid = 1'b0;
  logic [64:0] held_beat;

  always @(posedge clk) begin
    if (held_valid) begin
      check(m_plot_tvalid && {m_plot_tlast, m_plot_tdata} == held_beat,
            "plot out: beat changed before it was taken");
    end
    held_valid <= m_plot_tvalid & ~m_plot_tready;
    held_beat  <= {m_plot_tlast, m_plot_tdata};
    if (m_plot_tvalid && m_plot_tready && !out_sweep) begin
      beats_taken++;
      if (beat_expected.size() == 0) begin
        check(0, $sformatf("plot out: beat %h with none expected", m_plot_tdata));
      end else begin
        logic [63:0] expected;
        check(m_plot_tlast == (beat_expected.size() % 2 == 1), "plot out: wrong last flag");
        expected = beat_expected.pop_front();
        check(m_plot_tdata == expected,
              $sformatf("plot out: got %h expected %h", m_plot_tdata, expected));
      end
    end
    if (count_plot_sent) sent_strobes++;
    if (count_plot_dropped) drop_strobes++;
  end

  task automatic out_send(input bit expect_kept);
    logic [127:0] plot;
    plot = {$urandom, $urandom, $urandom, $urandom};
    plot[127:120] = 8'(plot_number);
    plot[63:56]   = 8'(plot_number);
    plot_number++;
    if (expect_kept) begin
      beat_expected.push_back(plot[63:0]);
      beat_expected.push_back(plot[127:64]);
    end
    out_plot_valid <= 1'b1;
    out_plot_data  <= plot;
    cycles(1);
    out_plot_valid <= 1'b0;
  endtask

  task automatic out_clear_pulse();
    out_clear <= 1'b1;
    cycles(1);
    out_clear <= 1'b0;
  endtask

  task automatic out_drain(input int limit);
    for (int i = 0; i < limit && beat_expected.size() > 0; i++) begin
      cycles(1);
    end
    cycles(4);
  endtask

  task automatic test_plot_out();
    int first_cycle;
    int last_cycle;
    int cycle;
    int drops_before;

    $display("plot out: 130 plots into a stalled output, 2 dropped");
    m_plot_tready <= 1'b0;
    drops_before = drop_strobes;
    for (int n = 0; n < 130; n++) begin
      out_send(n < 128);
      cycles(3);
    end
    cycles(4);
    check(drop_strobes - drops_before == 2,
          $sformatf("plot out: %0d drops, expected 2", drop_strobes - drops_before));

    $display("plot out: drain a full FIFO at one beat a cycle");
    m_plot_tready <= 1'b1;
    first_cycle = -1;
    last_cycle  = 0;
    cycle       = 0;
    while (beat_expected.size() > 0 && cycle < 2000) begin
      @(posedge clk);
      if (m_plot_tvalid && m_plot_tready) begin
        if (first_cycle < 0) first_cycle = cycle;
        last_cycle = cycle;
      end
      cycle++;
    end
    check(beat_expected.size() == 0, "plot out: beats missing after the drain");
    check(last_cycle - first_cycle == 255,
          $sformatf("plot out: 256 beats took %0d cycles", last_cycle - first_cycle + 1));
    cycles(4);

    $display("plot out: random back-pressure, 2000 plots");
    fork
      begin
        for (int n = 0; n < 2000; n++) begin
          out_send(1'b1);
          cycles($urandom_range(3, 12));
        end
      end
      begin
        for (int i = 0; i < 40000; i++) begin
          m_plot_tready <= ($urandom_range(0, 3) != 0);
          cycles(1);
        end
      end
    join_any
    m_plot_tready <= 1'b1;
    out_drain(4000);
    disable fork;
    check(beat_expected.size() == 0, "plot out: beats missing after random traffic");

    $display("plot out: soft clear with a first beat offered and not taken");
    m_plot_tready <= 1'b0;
    for (int n = 0; n < 3; n++) begin
      out_send(n == 0);
      cycles(3);
    end
    cycles(5);
    check(m_plot_tvalid && !m_plot_tlast, "plot out: first beat not offered");
    out_clear_pulse();
    check(output_clear_busy, "plot out: clear busy low while a plot is completed");
    cycles(6);
    m_plot_tready <= 1'b1;
    cycles(2);
    check(beat_expected.size() == 0, "plot out: kept plot not sent");
    cycles(10);
    check(!output_clear_busy && !m_plot_tvalid, "plot out: output not empty after the clear");

    $display("plot out: soft clear in the cycle the first beat is taken");
    m_plot_tready <= 1'b0;
    for (int n = 0; n < 3; n++) begin
      out_send(n == 0);
      cycles(3);
    end
    cycles(5);
    m_plot_tready <= 1'b1;
    out_clear <= 1'b1;
    cycles(1);
    out_clear     <= 1'b0;
    m_plot_tready <= 1'b0;
    cycles(6);
    m_plot_tready <= 1'b1;
    cycles(4);
    check(beat_expected.size() == 0, "plot out: second beat not sent");
    cycles(10);
    check(!output_clear_busy && !m_plot_tvalid, "plot out: output not empty after the clear");

    $display("plot out: soft clear with the second beat offered");
    m_plot_tready <= 1'b0;
    for (int n = 0; n < 3; n++) begin
      out_send(n == 0);
      cycles(3);
    end
    cycles(5);
    m_plot_tready <= 1'b1;
    cycles(1);
    m_plot_tready <= 1'b0;
    cycles(3);
    check(m_plot_tvalid && m_plot_tlast, "plot out: second beat not offered");
    out_clear_pulse();
    cycles(3);
    m_plot_tready <= 1'b1;
    cycles(10);
    check(beat_expected.size() == 0, "plot out: second beat not sent");
    check(!output_clear_busy && !m_plot_tvalid, "plot out: output not empty after the clear");

    $display("plot out: soft clear with nothing offered, then traffic again");
    m_plot_tready <= 1'b0;
    out_send(1'b0);
    out_clear_pulse();
    cycles(10);
    check(!m_plot_tvalid && !output_clear_busy, "plot out: output not empty after the clear");
    m_plot_tready <= 1'b1;
    for (int n = 0; n < 10; n++) begin
      out_send(1'b1);
      cycles(3);
    end
    out_drain(100);
    check(beat_expected.size() == 0, "plot out: beats missing after the clears");
    check(sent_strobes * 2 == beats_taken,
          $sformatf("plot out: %0d sent strobes for %0d beats", sent_strobes, beats_taken));
    $display("plot out: %0d beats taken, %0d plots sent, %0d dropped",
             beats_taken, sent_strobes, drop_strobes);
  endtask

  // Plot output: soft clear swept over a drain

  localparam int SWEEP_PLOTS      = 16;
  localparam int SWEEP_SPACING    = 5;
  localparam int SWEEP_READY      = 20;
  localparam int SWEEP_RANDOM_END = 120;
  localparam int SWEEP_CYCLES     = 200;
  localparam int SWEEP_FIRST      = 16;
  localparam int SWEEP_LAST       = 80;

  logic [63:0] sweep_low  [SWEEP_PLOTS];
  logic [63:0] sweep_high [SWEEP_PLOTS];
  logic [64:0] sweep_beats [$];
  int          sweep_after [$];
  int          sweep_offered = -1;
  int          sweep_strobes = 0;
  bit          sweep_cleared = 1'b0;
  bit          sweep_open    = 1'b0;
  bit          sweep_kept    = 1'b0;
  bit          sweep_gap     = 1'b0;

  // Record the beats taken, the sent strobes, the last first beat offered up
  // to the clear and the plots sent after it
  always @(posedge clk) begin
    if (out_sweep) begin
      if (out_clear) begin
        sweep_kept = m_plot_tvalid ? !(m_plot_tlast && m_plot_tready) : sweep_open;
        sweep_gap  = !m_plot_tvalid && sweep_open;
      end
      if (m_plot_tvalid && m_plot_tready) begin
        sweep_beats.push_back({m_plot_tlast, m_plot_tdata});
        sweep_open = !m_plot_tlast;
      end
      if (count_plot_sent) sweep_strobes++;
      if (!sweep_cleared && m_plot_tvalid && !m_plot_tlast) begin
        sweep_offered = int'(m_plot_tdata[63:56]);
      end
      if (sweep_cleared && out_plot_valid) sweep_after.push_back(int'(out_plot_data[63:56]));
      if (out_clear) sweep_cleared = 1'b1;
    end
  end

  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic string plot_list(input int numbers [$]);
    string text;
    text = "";
    foreach (numbers[i]) text = {text, (i == 0) ? "" : " ", $sformatf("%0d", numbers[i])};
    return (text == "") ? "none" : text;
  endfunction

  // One step: reset the unit, queue plots while m_plot_tready is low, raise
  // it and clear once at cycle offset, with the plots still coming every
  // five cycles. The writes between the beats of a plot are what open the
  // gaps in m_plot_tvalid.
  task automatic sweep_step(input int offset, input bit random_ready, output string fault);
    logic [31:0] state;
    int          expected [$];
    int          received [$];
    int          last_beats;
    int          number;

    // Reset the unit with the output ready, so that no beat is held
    m_plot_tready <= 1'b1;
    out_rst_n     <= 1'b0;
    cycles(2);
    out_rst_n     <= 1'b1;
    m_plot_tready <= 1'b0;
    cycles(2);
    sweep_beats.delete();
    sweep_after.delete();
    sweep_offered = -1;
    sweep_strobes = 0;
    sweep_cleared = 1'b0;
    sweep_open    = 1'b0;
    sweep_kept    = 1'b0;
    sweep_gap     = 1'b0;

    // Drive plots, ready and the clear
    state = 32'h2545_F491;
    for (int cycle = 0; cycle < SWEEP_CYCLES; cycle++) begin
      number = cycle / SWEEP_SPACING;
      out_plot_valid <= (cycle % SWEEP_SPACING == 0) && (number < SWEEP_PLOTS);
      out_plot_data  <= {sweep_high[number % SWEEP_PLOTS], sweep_low[number % SWEEP_PLOTS]};
      out_clear      <= (cycle == offset);
      state = xorshift32(state);
      if (cycle < SWEEP_READY) begin
        m_plot_tready <= 1'b0;
      end else if (random_ready && cycle < SWEEP_RANDOM_END) begin
        m_plot_tready <= (state[1:0] != 2'd0);
      end else begin
        m_plot_tready <= 1'b1;
      end
      cycles(1);
    end
    out_plot_valid <= 1'b0;
    out_clear      <= 1'b0;

    // Pair the beats into plots
    fault      = "";
    last_beats = 0;
    foreach (sweep_beats[i]) last_beats += sweep_beats[i][64];
    for (int i = 0; i < sweep_beats.size() && fault == ""; i += 2) begin
      number = int'(sweep_beats[i][63:56]);
      if (sweep_beats[i][64]) begin
        fault = $sformatf("beat %0d has tlast where a first beat was due", i);
      end else if (number >= SWEEP_PLOTS || sweep_beats[i][63:0] != sweep_low[number]) begin
        fault = $sformatf("first beat %h is no plot's", sweep_beats[i][63:0]);
      end else if (i + 1 == sweep_beats.size()) begin
        fault = $sformatf("first beat of plot %0d without its second beat", number);
      end else if (!sweep_beats[i + 1][64]) begin
        fault = $sformatf("first beat of plot %0d followed by the first beat of plot %0d",
                          number, int'(sweep_beats[i + 1][63:56]));
      end else if (sweep_beats[i + 1][63:0] != sweep_high[number]) begin
        fault = $sformatf("first beat of plot %0d followed by the second beat %h", number,
                          sweep_beats[i + 1][63:0]);
      end else begin
        received.push_back(number);
      end
    end

    // Compare with the plots due
    // These are the plots whose first beat was offered up to the clear, then every plot sent
    // after it.
    for (int n = 0; n <= sweep_offered; n++) expected.push_back(n);
    foreach (sweep_after[i]) expected.push_back(sweep_after[i]);
    if (fault == "" && received != expected) begin
      fault = $sformatf("plots %s received, expected %s", plot_list(received),
                        plot_list(expected));
    end

    // Check the sent strobes and the idle state
    if (fault == "" && sweep_strobes != last_beats) begin
      fault = $sformatf("%0d sent strobes for %0d plots sent in full", sweep_strobes, last_beats);
    end
    if (fault == "" && (m_plot_tvalid || output_clear_busy)) begin
      fault = "output not empty after the drain";
    end
  endtask

  task automatic test_plot_out_sweep(input bit random_ready);
    string name;
    string fault;
    string failed;
    int    failures;
    int    kept;
    int    gaps;

    name = random_ready ? "random ready after a backlog" : "ready after a backlog";
    $display("plot out: clear sweep, %s, clear at cycles %0d to %0d", name, SWEEP_FIRST,
             SWEEP_LAST);
    for (int n = 0; n < SWEEP_PLOTS; n++) begin
      sweep_low[n]  = {8'(n), 24'($urandom), $urandom};
      sweep_high[n] = {8'(n), 24'($urandom), $urandom};
    end
    failed    = "";
    failures  = 0;
    kept      = 0;
    gaps      = 0;
    out_sweep = 1'b1;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      sweep_step(offset, random_ready, fault);
      kept += sweep_kept;
      gaps += sweep_gap;
      if (fault != "") begin
        check(0, $sformatf("plot out: clear at cycle %0d: %s", offset, fault));
        failed = {failed, $sformatf(" %0d", offset)};
        failures++;
      end
    end
    out_sweep = 1'b0;
    cycles(4);
    $display("plot out: clear sweep, %s, %0d clears kept a plot, %0d of them between its beats",
             name, kept, gaps);
    if (failures == 0) begin
      $display("plot out: clear sweep, %s, %0d offsets clean", name, SWEEP_LAST - SWEEP_FIRST + 1);
    end else begin
      $display("plot out: clear sweep, %s, %0d of %0d offsets failed:%s", name, failures,
               SWEEP_LAST - SWEEP_FIRST + 1, failed);
    end
  endtask

  // Registers

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr  = '0;
  logic        wvalid  = 1'b0;
  logic        wready;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        bvalid;
  logic        bready  = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr  = '0;
  logic        rvalid;
  logic        rready  = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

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
  logic        apply_done_toggle = 1'b0;
  logic        clear_done_toggle = 1'b0;
  logic        clear_busy        = 1'b0;
  logic        flush_busy        = 1'b0;
  logic        strobe_sent       = 1'b0;
  logic        strobe_error      = 1'b0;

  plx_regs #(
    .LANES (4)
  ) regs (
    .clk                  (clk),
    .rst_n                (rst_n),
    .clk_reg              (clk_reg),
    .rst_reg_n            (rst_n),
    .test_enable          (1'b0),
    .scan_en              (1'b0),
    .s_axil_awaddr        (awaddr),
    .s_axil_araddr        (araddr),
    .s_axil_awvalid       (awvalid),
    .s_axil_awready       (awready),
    .s_axil_wvalid        (wvalid),
    .s_axil_wready        (wready),
    .s_axil_wdata         (wdata),
    .s_axil_wstrb         (wstrb),
    .s_axil_bvalid        (bvalid),
    .s_axil_bready        (bready),
    .s_axil_bresp         (bresp),
    .s_axil_arvalid       (arvalid),
    .s_axil_arready       (arready),
    .s_axil_rvalid        (rvalid),
    .s_axil_rready        (rready),
    .s_axil_rdata         (rdata),
    .s_axil_rresp         (rresp),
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
    .count_plot_sent      (strobe_sent),
    .count_plot_dropped   (1'b0),
    .count_protocol_error (strobe_error),
    .count_ssr_reply      (1'b0),
    .count_ssr_overflow   (1'b0)
  );

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge clk_reg);
    #1;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobes);
    bit address_done;
    bit data_done;
    bit response_done;
    awvalid = 1'b1;
    awaddr  = address;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strobes;
    bready  = 1'b1;
    address_done  = 1'b0;
    data_done     = 1'b0;
    response_done = 1'b0;
    while (!response_done) begin
      @(posedge clk_reg);
      if (awvalid && awready) address_done = 1'b1;
      if (wvalid && wready) data_done = 1'b1;
      if (bvalid && bready) begin
        response_done = 1'b1;
        check(bresp == 2'b00, "regs: write response not OKAY");
      end
      #1;
      if (address_done) awvalid = 1'b0;
      if (data_done) wvalid = 1'b0;
    end
    bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    bit address_done;
    bit data_done;
    arvalid = 1'b1;
    araddr  = address;
    rready  = 1'b1;
    address_done = 1'b0;
    data_done    = 1'b0;
    while (!data_done) begin
      @(posedge clk_reg);
      if (arvalid && arready) address_done = 1'b1;
      if (rvalid && rready) begin
        data_done = 1'b1;
        data      = rdata;
        check(rresp == 2'b00, "regs: read response not OKAY");
      end
      #1;
      if (address_done) arvalid = 1'b0;
    end
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input string name);
    logic [31:0] value;
    axil_read(address, value);
    check(value == expected, $sformatf("regs: %s read %h expected %h", name, value, expected));
  endtask

  task automatic test_regs();
    logic [31:0] value;

    $display("regs: identifier and reset values");
    expect_read(12'h000, 32'h504C_5805, "ID");
    expect_read(12'h008, 32'h0000_0040, "STATUS");
    expect_read(12'h010, 32'd2048, "DWELL_CELLS");
    expect_read(12'h014, 32'h0008_0210, "CFAR_WINDOW");
    expect_read(12'h018, 32'h4040_4040, "THRESH_0");
    expect_read(12'h01C, 32'h4040_4040, "THRESH_1");
    expect_read(12'h020, 32'h0000_0503, "MOFN");
    expect_read(12'h024, 32'h0100_0002, "SSR_WINDOW");
    expect_read(12'h030, 32'h0, "unlisted address");

    $display("regs: byte strobes and read-back");
    axil_write(12'h018, 32'h1122_3344, 4'b0101);
    expect_read(12'h018, 32'h4022_4044, "THRESH_0");
    axil_write(12'h01C, 32'hA1B2_C3D4, 4'b1111);
    expect_read(12'h01C, 32'hA1B2_C3D4, "THRESH_1");
    check(staged_k == 64'hA1B2_C3D4_4022_4044, "regs: staged_k wrong");
    axil_write(12'h024, 32'hFFFF_FFFF, 4'b1000);
    expect_read(12'h024, 32'hFF00_0002, "SSR_WINDOW");
    axil_write(12'h030, 32'hFFFF_FFFF, 4'b1111);
    expect_read(12'h030, 32'h0, "unlisted address after a write");

    $display("regs: limits on the staged values");
    axil_write(12'h010, 32'd5, 4'b1111);
    expect_read(12'h010, 32'd5, "DWELL_CELLS");
    check(staged_dwell_cells == 12'd16, "regs: dwell cells not limited to 16");
    axil_write(12'h010, 32'd4000, 4'b1111);
    check(staged_dwell_cells == 12'd2048, "regs: dwell cells not limited to 2048");
    axil_write(12'h010, 32'd700, 4'b1111);
    check(staged_dwell_cells == 12'd700, "regs: dwell cells changed");
    axil_write(12'h014, 32'h000F_0700, 4'b1111);
    expect_read(12'h014, 32'h000F_0700, "CFAR_WINDOW");
    check(staged_ref == 6'd1 && staged_guard == 3'd4 && staged_shift == 4'd15,
          "regs: window limits");
    axil_write(12'h014, 32'h0000_003F, 4'b1111);
    check(staged_ref == 6'd32, "regs: REF not limited to 32");
    axil_write(12'h020, 32'h0000_0000, 4'b1111);
    check(staged_m == 4'd1 && staged_n == 4'd1, "regs: M and N of 0");
    axil_write(12'h020, 32'h0000_0C09, 4'b1111);
    check(staged_m == 4'd8 && staged_n == 4'd8, "regs: M and N above 8");
    axil_write(12'h020, 32'h0000_0507, 4'b1111);
    expect_read(12'h020, 32'h0000_0507, "MOFN");
    check(staged_m == 4'd5 && staged_n == 4'd5, "regs: M above N");

    $display("regs: apply and soft clear requests");
    axil_write(12'h004, 32'h1, 4'b0000);
    check(apply_toggle == 1'b1, "regs: apply did not toggle");
    expect_read(12'h008, 32'h0000_0041, "STATUS with apply pending");
    expect_read(12'h004, 32'h0, "CTRL");
    axil_write(12'h004, 32'h1, 4'b1111);
    check(apply_toggle == 1'b1, "regs: second apply toggled again");
    apply_done_toggle <= 1'b1;
    cycles(2);
    expect_read(12'h008, 32'h0000_0040, "STATUS after apply");
    axil_write(12'h004, 32'h2, 4'b1111);
    check(clear_toggle == 1'b1, "regs: soft clear did not toggle");
    expect_read(12'h008, 32'h0000_0042, "STATUS with clear pending");
    clear_done_toggle <= 1'b1;
    clear_busy        <= 1'b1;
    flush_busy        <= 1'b1;
    cycles(2);
    expect_read(12'h008, 32'h0000_0046, "STATUS with clear and flush busy");
    clear_busy <= 1'b0;
    flush_busy <= 1'b0;
    cycles(2);
    expect_read(12'h008, 32'h0000_0040, "STATUS idle");

    $display("regs: counters, write clears");
    for (int i = 0; i < 37; i++) begin
      strobe_sent <= 1'b1;
      cycles(1);
      strobe_sent <= 1'b0;
      cycles(1);
    end
    expect_read(12'h040, 32'd37, "PLOTS_SENT");
    axil_write(12'h040, 32'h0, 4'b0000);
    expect_read(12'h040, 32'd0, "PLOTS_SENT after clear");

    $display("regs: counter clear and increment in one cycle");
    for (int i = 0; i < 5; i++) begin
      strobe_error <= 1'b1;
      cycles(1);
    end
    strobe_error <= 1'b0;
    fork
      axil_write(12'h048, 32'h0, 4'b1111);
      begin
        // Raise the strobe in the clk cycle that applies the clear
        @(negedge clk iff regs.counter_clear[2]);
        strobe_error <= 1'b1;
        cycles(1);
        strobe_error <= 1'b0;
      end
    join
    expect_read(12'h048, 32'd1, "PROTOCOL_ERRORS after clear and increment");
    expect_read(12'h044, 32'd0, "PLOTS_DROPPED");

    $display("regs: write and read of one address in one cycle");
    axil_write(12'h01C, 32'h0102_0304, 4'b1111);
    reg_cycles(1);
    awvalid = 1'b1;
    awaddr  = 12'h01C;
    wvalid  = 1'b1;
    wdata   = 32'hCAFE_F00D;
    wstrb   = 4'b1111;
    bready  = 1'b1;
    arvalid = 1'b1;
    araddr  = 12'h01C;
    rready  = 1'b1;
    @(posedge clk_reg);
    check(awready && wready && arready, "regs: channels not ready together");
    #1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    @(posedge clk_reg);
    check(rvalid && rdata == 32'h0102_0304,
          $sformatf("regs: same-cycle read gave %h, expected the old value", rdata));
    check(bvalid, "regs: no write response");
    #1;
    bready = 1'b0;
    rready = 1'b0;
    expect_read(12'h01C, 32'hCAFE_F00D, "THRESH_1 after the write");
  endtask

  // SSR FIFO

  logic        ssr_rst_n = 1'b1;
  logic        ssr_write_rst_n;
  logic        ssr_read_rst_n;
  logic        ssr_valid = 1'b0;
  logic        ssr_ready;
  logic [51:0] ssr_data  = '0;
  logic        cdc_valid;
  logic [51:0] cdc_data;
  logic        cdc_ready = 1'b0;

  plx_reset_sync sync_ssr_write (
    .clk        (ssr_clk),
    .rst_n      (rst_n),
    .hold_n     (ssr_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (ssr_write_rst_n)
  );

  plx_reset_sync sync_ssr_read (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold_n     (ssr_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (ssr_read_rst_n)
  );

  plx_ssr_cdc ssr_cdc (
    .ssr_clk     (ssr_clk),
    .ssr_rst_n   (ssr_write_rst_n),
    .ssr_valid   (ssr_valid),
    .ssr_ready   (ssr_ready),
    .ssr_data    (ssr_data),
    .clk         (clk),
    .rst_n       (ssr_read_rst_n),
    .block_rst_n (rst_n),
    .reply_valid (cdc_valid),
    .reply_data  (cdc_data),
    .reply_ready (cdc_ready),
    .test_enable (1'b0)
  );

  logic [51:0] cdc_expected [$];
  int          cdc_received = 0;

  always @(posedge clk) begin
    if (cdc_valid && cdc_ready) begin
      cdc_received++;
      if (cdc_expected.size() == 0) begin
        check(0, "ssr fifo: reply with none expected");
      end else begin
        logic [51:0] expected;
        expected = cdc_expected.pop_front();
        check(cdc_data == expected, $sformatf("ssr fifo: got %h expected %h", cdc_data, expected));
      end
    end
  end

  task automatic ssr_push(input int count);
    int pushed;
    pushed = 0;
    @(posedge ssr_clk);
    #1;
    while (pushed < count) begin
      logic [51:0] word;
      word = {$urandom, $urandom};
      ssr_valid = 1'b1;
      ssr_data  = word;
      do @(posedge ssr_clk); while (!ssr_ready);
      cdc_expected.push_back(word);
      pushed++;
      #1;
      ssr_valid = 1'b0;
      if ($urandom_range(0, 1) == 0) begin
        @(posedge ssr_clk);
        #1;
      end
    end
  endtask

  task automatic test_ssr_fifo();
    int waited;

    $display("ssr fifo: ready within four ssr_clk cycles of the reset release");
    @(negedge ssr_clk);
    ssr_rst_n = 1'b0;
    repeat (2) @(posedge ssr_clk);
    cycles(3);
    check(!ssr_ready, "ssr fifo: ready before the SSR reset is released");
    @(negedge ssr_clk);
    ssr_rst_n = 1'b1;
    waited = 0;
    while (!ssr_ready && waited < 10) begin
      @(posedge ssr_clk);
      #1;
      waited++;
    end
    check(ssr_ready && waited <= 4, $sformatf("ssr fifo: ready after %0d ssr_clk cycles", waited));

    $display("ssr fifo: eight replies fill it");
    cdc_ready <= 1'b0;
    ssr_push(8);
    @(posedge ssr_clk);
    @(posedge ssr_clk);
    check(!ssr_ready, "ssr fifo: ready with eight replies held");
    cdc_ready <= 1'b1;
    repeat (12) @(posedge ssr_clk);
    check(cdc_expected.size() == 0, "ssr fifo: replies missing");

    $display("ssr fifo: 400 replies at 20 MHz with a random reader");
    fork
      ssr_push(400);
      begin
        for (int i = 0; i < 30000; i++) begin
          cdc_ready <= ($urandom_range(0, 7) == 0);
          cycles(1);
        end
      end
    join_any
    disable fork;
    cdc_ready <= 1'b1;
    repeat (12) @(posedge ssr_clk);
    check(cdc_expected.size() == 0, "ssr fifo: replies missing");

    $display("ssr fifo: SSR reset alone empties it");
    cdc_ready <= 1'b0;
    ssr_push(5);
    @(negedge ssr_clk);
    ssr_rst_n = 1'b0;
    repeat (2) @(posedge ssr_clk);
    cycles(3);
    check(!ssr_ready && !cdc_valid, "ssr fifo: not empty in reset");
    cdc_expected.delete();
    @(negedge ssr_clk);
    ssr_rst_n = 1'b1;
    cdc_ready <= 1'b1;
    repeat (6) @(posedge ssr_clk);
    check(!cdc_valid && ssr_ready, "ssr fifo: not empty and ready after reset");
    ssr_push(20);
    repeat (12) @(posedge ssr_clk);
    check(cdc_expected.size() == 0, "ssr fifo: replies missing after the reset");
    $display("ssr fifo: %0d replies received", cdc_received);
  endtask

  // Test sequence

  initial begin
    $display("reset");
    #(1);
    rst_n = 1'b0;
    #(100);
    @(negedge clk);
    rst_n = 1'b1;
    cycles(5);

    test_former();
    test_assoc_all();
    test_plot_out();
    test_plot_out_sweep(1'b0);
    test_plot_out_sweep(1'b1);
    test_regs();
    test_ssr_fifo();

    if (errors == 0) begin
      $display("BACK PASS");
    end else begin
      $display("BACK FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(5ms);
    $display("BACK FAIL: timeout");
    $finish;
  end

endmodule
