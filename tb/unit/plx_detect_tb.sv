// Detection unit testbench
`timescale 1ns/1ps

module plx_detect_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = !clk;

  logic         det_valid = 1'b0;
  logic [10:0]  det_range = '0;
  logic         det_last = 1'b0;
  logic         det_hit = 1'b0;
  logic [15:0]  det_mag = '0;
  logic [2:0]   det_filter = '0;
  logic         dwell_start = 1'b0;
  logic [15:0]  dwell_az = '0;
  logic         flush_start = 1'b0;
  logic [11:0]  flush_cells = '0;
  logic         clear_start = 1'b0;
  logic [3:0]   cfg_m = 4'd3;
  logic [3:0]   cfg_n = 4'd5;
  logic         detect_busy;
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

  plx_detect dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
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

  // Reference model of the detection state

  typedef struct {
    int first;
    int extent;
    int amp;
    int rmom;
    int wsum;
    int dwells;
    int peak;
    int filter;
    bit cut;
    bit split;
    bit flush;
  } stretch_t;

  typedef struct {
    int hist;
    int state;
    int len;
    int amp;
    int wsum;
    int peak;
    int filter;
  } fields_t;

  bit [63:0] model_record  [2048];
  bit [15:0] model_azimuth [32];
  stretch_t  expected      [$];

  int  errors = 0;
  int  stretches_seen = 0;
  int  cut_seen = 0;
  int  split_seen = 0;
  int  flush_seen = 0;
  int  deferred_seen = 0;
  int  pending_kept = 0;
  int  runs_expired = 0;
  int  ended_at_last = 0;
  bit  expect_none = 1'b0;

  function automatic fields_t unpack_record(bit [63:0] word);
    fields_t f;
    f.hist   = int'(word[7:0]);
    f.state  = int'(word[9:8]);
    f.len    = int'(word[14:10]);
    f.amp    = int'(word[31:15]);
    f.wsum   = int'(word[52:32]);
    f.peak   = int'(word[60:53]);
    f.filter = int'(word[63:61]);
    return f;
  endfunction

  function automatic bit [63:0] pack_record(fields_t f);
    bit [63:0] word;
    word[7:0]   = f.hist[7:0];
    word[9:8]   = f.state[1:0];
    word[14:10] = f.len[4:0];
    word[31:15] = f.amp[16:0];
    word[52:32] = f.wsum[20:0];
    word[60:53] = f.peak[7:0];
    word[63:61] = f.filter[2:0];
    return word;
  endfunction

  // Close or keep one stretch of the model
  function automatic void model_stretch(fields_t cells [], bit open_cell [], int first, int final_cell,
                                        bit split, bit flush);
    stretch_t st;
    bit       any_open = 1'b0;
    st.first  = first;
    st.extent = final_cell - first;
    st.amp    = 0;
    st.rmom   = 0;
    st.wsum   = 0;
    st.dwells = 0;
    st.peak   = -1;
    st.filter = 0;
    st.cut    = 1'b0;
    st.split  = split;
    st.flush  = flush;
    for (int r = first; r <= final_cell; r++) begin
      st.amp  += cells[r].amp;
      st.rmom += (r - first) * cells[r].amp;
      st.wsum += cells[r].wsum;
      if (cells[r].len > st.dwells) st.dwells = cells[r].len;
      if (cells[r].peak > st.peak) begin
        st.peak   = cells[r].peak;
        st.filter = cells[r].filter;
      end
      if (cells[r].len == 31) st.cut = 1'b1;
      if (open_cell[r]) any_open = 1'b1;
    end
    if (flush || !any_open || st.cut) begin
      expected.push_back(st);
      for (int r = first; r <= final_cell; r++) begin
        fields_t idle;
        idle = '{cells[r].hist, 0, 0, 0, 0, 0, 0};
        model_record[r] = flush ? 64'd0 : pack_record(idle);
      end
    end else begin
      for (int r = first; r <= final_cell; r++) begin
        fields_t kept;
        kept = cells[r];
        kept.state = open_cell[r] ? 2 : 3;
        if (!open_cell[r]) pending_kept++;
        model_record[r] = pack_record(kept);
      end
    end
  endfunction

  // Form the stretches of one pass over the cells
  function automatic void model_stretches(fields_t cells [], bit member [], bit open_cell [], int count,
                                          bit flush);
    int first = -1;
    int size = 0;
    bit split = 1'b0;
    bit after_full = 1'b0;
    for (int r = 0; r < count; r++) begin
      if (member[r]) begin
        if (first < 0) begin
          first = r;
          size = 0;
          split = after_full;
        end
        size++;
        after_full = 1'b0;
        if (size == 8 || r == count - 1) begin
          if (r == count - 1) ended_at_last++;
          model_stretch(cells, open_cell, first, r, split, flush);
          after_full = size == 8;
          first = -1;
        end
      end else begin
        if (first >= 0) begin
          model_stretch(cells, open_cell, first, r - 1, split, flush);
          first = -1;
        end
        after_full = 1'b0;
      end
    end
  endfunction

  // Update every cell of a dwell
  function automatic void model_dwell(int count, int m, int n, bit hit [], int mag [], int filter []);
    fields_t cells [];
    bit      member [];
    bit      open_cell [];
    cells = new[count];
    member = new[count];
    open_cell = new[count];
    for (int r = 0; r < count; r++) begin
      fields_t f;
      int      a;
      int      history;
      int      window;
      bit      pass;
      bit      fresh;
      int      state_out;
      f = unpack_record(model_record[r]);
      a = mag[r] >> 4;
      if (a < 1) a = 1;
      history = ((f.hist << 1) | int'(hit[r])) & 255;
      window = 0;
      for (int i = 0; i < n; i++) window += (history >> i) & 1;
      pass = window >= m;
      fresh = 1'b0;
      state_out = 0;
      case (f.state)
        0: begin
          if (hit[r]) begin
            fresh = 1'b1;
            state_out = pass ? 2 : 1;
          end else begin
            state_out = 0;
          end
        end
        1: begin
          f.len += 1;
          f.wsum += f.amp;
          if (hit[r]) begin
            f.amp += a;
            if ((a >> 4) > f.peak) begin
              f.peak = a >> 4;
              f.filter = filter[r];
            end
          end
          if (pass) begin
            state_out = 2;
          end else if (f.len >= n) begin
            if (hit[r]) begin
              fresh = 1'b1;
              state_out = 1;
            end else begin
              f = '{0, 0, 0, 0, 0, 0, 0};
              state_out = 0;
            end
            runs_expired++;
          end else begin
            state_out = 1;
          end
        end
        2: begin
          f.len += 1;
          f.wsum += f.amp;
          if (hit[r]) begin
            f.amp += a;
            if ((a >> 4) > f.peak) begin
              f.peak = a >> 4;
              f.filter = filter[r];
            end
          end
          state_out = pass ? 2 : 3;
        end
        default: begin
          f.len += 1;
          f.wsum += f.amp;
          state_out = 3;
        end
      endcase
      if (fresh) begin
        f.len = 0;
        f.amp = a;
        f.wsum = 0;
        f.peak = a >> 4;
        f.filter = filter[r];
      end
      f.hist = history;
      f.state = state_out;
      cells[r] = f;
      member[r] = state_out >= 2;
      open_cell[r] = state_out == 2;
      if (!member[r]) begin
        model_record[r] = pack_record(f);
      end
    end
    model_stretches(cells, member, open_cell, count, 1'b0);
  endfunction

  function automatic void model_flush(int count);
    fields_t cells [];
    bit      member [];
    bit      open_cell [];
    cells = new[count];
    member = new[count];
    open_cell = new[count];
    for (int r = 0; r < count; r++) begin
      cells[r] = unpack_record(model_record[r]);
      member[r] = cells[r].state >= 2;
      open_cell[r] = 1'b0;
      model_record[r] = 64'd0;
    end
    model_stretches(cells, member, open_cell, count, 1'b1);
  endfunction

  // Stretch monitor

  int last_stretch_cycle = -100;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && st_valid) begin
      stretches_seen++;
      if (cycle - last_stretch_cycle < 4) begin
        $error("stretch at cycle %0d only %0d cycles after the previous one", cycle, cycle - last_stretch_cycle);
        errors++;
      end
      last_stretch_cycle = cycle;
      if (expected.size() == 0) begin
        if (!expect_none) begin
          $error("unexpected stretch first %0d extent %0d", st_first, st_extent);
          errors++;
        end
      end else begin
        stretch_t e;
        e = expected.pop_front();
        if (st_first != 11'(e.first) || st_extent != 3'(e.extent) || st_amp != 20'(e.amp)
            || st_rmom != 23'(e.rmom) || st_wsum != 24'(e.wsum) || st_dwells != 5'(e.dwells)
            || st_peak != 8'(e.peak) || st_filter != 3'(e.filter) || st_cut != e.cut
            || st_split != e.split || st_flush != e.flush) begin
          $error("stretch mismatch: got first %0d ext %0d A %0d R %0d WS %0d D %0d P %0d F %0d cut %0d split %0d flush %0d, expected first %0d ext %0d A %0d R %0d WS %0d D %0d P %0d F %0d cut %0d split %0d flush %0d",
                 st_first, st_extent, st_amp, st_rmom, st_wsum, st_dwells, st_peak, st_filter, st_cut, st_split, st_flush,
                 e.first, e.extent, e.amp, e.rmom, e.wsum, e.dwells, e.peak, e.filter, e.cut, e.split, e.flush);
          errors++;
        end
        if (e.cut) cut_seen++;
        if (e.split) split_seen++;
        if (e.flush) flush_seen++;
      end
    end
  end

  // Check the write-back hold never drops a record
  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 8; s++) begin
        if (dut.slot_alloc[s] && dut.slot_busy[s] && !dut.slot_taken[s]) begin
          $error("slot %0d reused before its record was written", s);
          errors++;
        end
      end
      if (dut.emit_pending && dut.emit_load == 1'b0 && dut.stretch_end && dut.stretch_close) begin
        $error("stretch ended while another waited for the output");
        errors++;
      end
      if (dut.stretch_end && dut.stretch_close && dut.emit_gap < 2) begin
        deferred_seen++;
      end
    end
  end

  // Memory and table checks

  function automatic bit [63:0] ram_word(int r);
    case (r % 4)
      0: return dut.bank[0].ram.memory.i_SRAM_1P_behavioral_bm_bist.memory[r / 4];
      1: return dut.bank[1].ram.memory.i_SRAM_1P_behavioral_bm_bist.memory[r / 4];
      2: return dut.bank[2].ram.memory.i_SRAM_1P_behavioral_bm_bist.memory[r / 4];
      default: return dut.bank[3].ram.memory.i_SRAM_1P_behavioral_bm_bist.memory[r / 4];
    endcase
  endfunction

  task automatic check_state(string label);
    int bad = 0;
    for (int r = 0; r < 2048; r++) begin
      if (ram_word(r) !== model_record[r]) begin
        if (bad < 4) begin
          $error("%s: record %0d is %h, expected %h", label, r, ram_word(r), model_record[r]);
        end
        bad++;
      end
    end
    for (int k = 0; k < 32; k++) begin
      if (azt[16 * k +: 16] !== model_azimuth[k]) begin
        $error("%s: AZT[%0d] is %h, expected %h", label, k, azt[16 * k +: 16], model_azimuth[k]);
        bad++;
      end
    end
    if (expected.size() != 0) begin
      $error("%s: %0d expected stretches never came", label, expected.size());
      bad++;
      expected.delete();
    end
    errors += bad;
  endtask

  // Stimulus
  // Inputs change 1 ns after the rising edge to keep the bench out of the
  // race with the gated clocks inside the unit.

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask


  task automatic wait_idle();
    next_cycle();
    while (detect_busy) next_cycle();
  endtask

  task automatic clear_pass(string label);
    wait_idle();
    clear_start = 1'b1;
    next_cycle();
    clear_start = 1'b0;
    for (int r = 0; r < 2048; r++) model_record[r] = 64'd0;
    for (int k = 0; k < 32; k++) model_azimuth[k] = 16'd0;
    expected.delete();
    wait_idle();
    next_cycle();
    check_state(label);
  endtask

  task automatic flush_pass(int count);
    wait_idle();
    model_flush(count);
    flush_start = 1'b1;
    flush_cells = 12'(count);
    next_cycle();
    flush_start = 1'b0;
    wait_idle();
    next_cycle();
    check_state($sformatf("flush of %0d cells", count));
  endtask

  // Drive one dwell, one cell every spacing cycles plus up to jitter more
  task automatic dwell(int count, int m, int n, bit hit [], int mag [], int filter [], bit [15:0] az,
                       int spacing, int jitter);
    wait_idle();
    cfg_m = 4'(m);
    cfg_n = 4'(n);
    model_dwell(count, m, n, hit, mag, filter);
    for (int k = 31; k > 0; k--) model_azimuth[k] = model_azimuth[k - 1];
    model_azimuth[0] = az;
    dwell_start = 1'b1;
    dwell_az = az;
    next_cycle();
    dwell_start = 1'b0;
    for (int r = 0; r < count; r++) begin
      det_valid = 1'b1;
      det_range = 11'(r);
      det_last = r == count - 1;
      det_hit = hit[r];
      det_mag = hit[r] ? 16'(mag[r]) : 16'($urandom);
      det_filter = hit[r] ? 3'(filter[r]) : 3'($urandom);
      next_cycle();
      det_valid = 1'b0;
      repeat (spacing - 1 + (jitter > 0 ? int'($urandom % (jitter + 1)) : 0)) next_cycle();
    end
    wait_idle();
  endtask

  // Scene of targets

  typedef struct {
    int first;
    int width;
    int start;
    int stop;
    int step;
    int miss;
    int strength;
  } target_t;

  target_t targets [$];

  function automatic void scene_hits(int count, int index, int noise, output bit hit [], output int mag [],
                                     output int filter []);
    hit = new[count];
    mag = new[count];
    filter = new[count];
    for (int r = 0; r < count; r++) begin
      hit[r] = int'($urandom % 1000) < noise;
      mag[r] = int'($urandom % 400);
      filter[r] = int'($urandom % 8);
    end
    foreach (targets[t]) begin
      if (index >= targets[t].start && index <= targets[t].stop) begin
        int offset;
        offset = targets[t].step > 0 ? (index - targets[t].start) / targets[t].step : 0;
        for (int w = 0; w < targets[t].width; w++) begin
          int r;
          r = targets[t].first + offset + w;
          if (r < count && int'($urandom % 100) >= targets[t].miss) begin
            hit[r] = 1'b1;
            mag[r] = targets[t].strength + int'($urandom % 4000);
            if (mag[r] > 65535) mag[r] = 65535;
            filter[r] = (t + w) % 8;
          end
        end
      end
    end
  endfunction

  task automatic scene(string label, int count, int m, int n, int dwells, int noise, int spacing, int jitter);
    bit hit [];
    int mag [];
    int filter [];
    $display("[%0t] %s: %0d dwells of %0d cells, M %0d of N %0d, a cell every %0d cycles",
             $time, label, dwells, count, m, n, spacing);
    for (int d = 0; d < dwells; d++) begin
      scene_hits(count, d, noise, hit, mag, filter);
      dwell(count, m, n, hit, mag, filter, 16'($urandom), spacing, jitter);
      next_cycle();
      check_state($sformatf("%s dwell %0d", label, d));
    end
    $display("[%0t] %s: done, %0d stretches so far, %0d errors", $time, label, stretches_seen, errors);
  endtask

  function automatic void random_targets(int count, int dwells, int number);
    targets.delete();
    for (int t = 0; t < number; t++) begin
      target_t g;
      g.width = 1 + int'($urandom % 10);
      g.first = int'($urandom % count);
      g.start = int'($urandom % dwells);
      g.stop = g.start + int'($urandom % 40);
      g.step = int'($urandom % 6);
      g.miss = int'($urandom % 40);
      g.strength = int'($urandom % 20000);
      targets.push_back(g);
    end
  endfunction

  // Abandon a dwell half way with a soft clear
  task automatic clear_mid_dwell();
    wait_idle();
    $display("[%0t] clear in the middle of a dwell", $time);
    expect_none = 1'b1;
    dwell_start = 1'b1;
    dwell_az = 16'h1234;
    next_cycle();
    dwell_start = 1'b0;
    for (int r = 0; r < 40; r++) begin
      det_valid = 1'b1;
      det_range = 11'(r);
      det_last = 1'b0;
      det_hit = 1'b1;
      det_mag = 16'h0800;
      det_filter = 3'(r);
      next_cycle();
      det_valid = 1'b0;
      next_cycle();
    end
    clear_start = 1'b1;
    next_cycle();
    clear_start = 1'b0;
    expect_none = 1'b0;
    expected.delete();
    for (int r = 0; r < 2048; r++) model_record[r] = 64'd0;
    for (int k = 0; k < 32; k++) model_azimuth[k] = 16'd0;
    wait_idle();
    next_cycle();
    check_state("clear in a dwell");
  endtask

  initial begin
    int count;
    int m;
    int n;
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("seed %0d", seed);

    repeat (3) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();
    for (int k = 0; k < 32; k++) model_azimuth[k] = 16'd0;

    $display("[%0t] clear after reset", $time);
    clear_pass("clear after reset");

    // Close two stretches at adjacent cells ending the dwell, once after a
    // full stretch and once after a stretch that ends at a non-member
    targets.delete();
    targets.push_back('{15, 9, 0, 1, 0, 0, 5000});
    targets.push_back('{20, 2, 3, 4, 0, 0, 5000});
    targets.push_back('{23, 1, 3, 4, 0, 0, 5000});
    scene("last cells", 24, 1, 1, 7, 0, 2, 0);
    flush_pass(24);

    // Fixed targets: a split stretch, a stretch ending at the last cell,
    // a target that moves across cells and one that runs past 32 dwells
    targets.delete();
    targets.push_back('{5, 3, 0, 9, 0, 20, 2000});
    targets.push_back('{12, 2, 0, 20, 4, 10, 6000});
    targets.push_back('{20, 11, 3, 12, 0, 5, 9000});
    targets.push_back('{35, 2, 0, 44, 0, 0, 30000});
    targets.push_back('{39, 9, 5, 14, 0, 0, 1000});
    scene("fixed targets", 48, 3, 5, 45, 40, 2, 0);
    flush_pass(48);

    random_targets(32, 20, 5);
    scene("two lanes", 32, 2, 3, 20, 80, 4, 0);
    flush_pass(32);

    random_targets(16, 20, 4);
    scene("one of one", 16, 1, 1, 20, 300, 2, 3);
    clear_pass("soft clear");

    targets.delete();
    targets.push_back('{10, 4, 0, 39, 0, 0, 12000});
    targets.push_back('{30, 8, 2, 20, 0, 0, 500});
    targets.push_back('{38, 16, 4, 30, 0, 10, 4000});
    targets.push_back('{60, 4, 0, 39, 0, 0, 100});
    scene("eight of eight", 64, 8, 8, 40, 50, 2, 0);

    clear_mid_dwell();

    targets.delete();
    targets.push_back('{2040, 8, 0, 6, 0, 0, 8000});
    targets.push_back('{1020, 6, 1, 6, 0, 30, 3000});
    scene("full length", 2048, 2, 4, 7, 2, 2, 0);
    flush_pass(2048);

    for (int e = 0; e < 12; e++) begin
      count = 16 + int'($urandom % 49);
      n = 1 + int'($urandom % 8);
      m = 1 + int'($urandom % n);
      random_targets(count, 30, 6);
      scene($sformatf("random %0d", e), count, m, n, 10 + int'($urandom % 30), int'($urandom % 200),
            (e % 2 == 0) ? 2 : 4, int'($urandom % 3));
      if ($urandom % 3 == 0) begin
        clear_pass($sformatf("random %0d clear", e));
      end else begin
        flush_pass(count);
      end
    end

    $display("stretches %0d: cut %0d, split %0d, flush %0d, held back %0d, ending at the last cell %0d",
             stretches_seen, cut_seen, split_seen, flush_seen, deferred_seen, ended_at_last);
    $display("pending records kept %0d, tentative runs expired %0d", pending_kept, runs_expired);
    if (cut_seen == 0 || split_seen == 0 || flush_seen == 0 || deferred_seen < 2 || ended_at_last == 0
        || pending_kept == 0 || runs_expired == 0) begin
      $display("a required case was never reached");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS plx_detect unit test");
    end else begin
      $display("FAIL plx_detect unit test: %0d errors", errors);
      $fatal(1, "plx_detect unit test failed");
    end
    $finish;
  end

endmodule
