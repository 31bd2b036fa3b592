// Detection state unit
module plx_detect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic [3:0]   cfg_m,
  input  logic [3:0]   cfg_n,

  input  logic         det_valid,
  input  logic [10:0]  det_range,
  input  logic         det_last,
  input  logic         det_hit,
  input  logic [15:0]  det_mag,
  input  logic [2:0]   det_filter,

  input  logic         dwell_start,
  input  logic [15:0]  dwell_az,
  input  logic         flush_start,
  input  logic [11:0]  flush_cells,
  input  logic         clear_start,
  output logic         detect_busy,

  output logic         st_valid,
  output logic [10:0]  st_first,
  output logic [2:0]   st_extent,
  output logic [19:0]  st_amp,
  output logic [22:0]  st_rmom,
  output logic [23:0]  st_wsum,
  output logic [4:0]   st_dwells,
  output logic [7:0]   st_peak,
  output logic [2:0]   st_filter,
  output logic         st_cut,
  output logic         st_split,
  output logic         st_flush,

  output logic [511:0] azt
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] TENTATIVE = 2'd1;
  localparam logic [1:0] OPEN      = 2'd2;
  localparam logic [1:0] PENDING   = 2'd3;

  typedef struct packed {
    logic [2:0]  filter;
    logic [7:0]  peak;
    logic [20:0] wsum;
    logic [16:0] amp;
    logic [4:0]  len;
    logic [1:0]  state;
    logic [7:0]  hist;
  } record_t;

  typedef struct packed {
    logic        flush;
    logic        last;
    logic        hit;
    logic [10:0] range;
    logic [11:0] amplitude;
    logic [2:0]  filter;
  } cell_t;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Write zero records after a clear

  logic       clear_active;
  logic [8:0] clear_address;
  logic       clear_clk;

  plx_clock_gate clear_gate (
    .clk         (clk),
    .enable      (clear_start || clear_active),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active  <= 1'b0;
      clear_address <= 9'd0;
    end else if (clear_start) begin
      clear_active  <= 1'b1;
      clear_address <= 9'd0;
    end else begin
      clear_active  <= clear_address != 9'd511;
      clear_address <= clear_address + 9'd1;
    end
  end

  // Walk the old length in a flush

  logic        flush_active;
  logic        flush_phase;
  logic [10:0] flush_range;
  logic [10:0] flush_final;
  logic        final_clk;
  logic        step_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_phase  <= 1'b0;
    end else if (clear_start) begin
      flush_active <= 1'b0;
    end else if (flush_start) begin
      flush_active <= 1'b1;
      flush_phase  <= 1'b0;
    end else if (flush_active) begin
      flush_phase <= !flush_phase;
      if (!flush_phase && flush_range == flush_final) begin
        flush_active <= 1'b0;
      end
    end
  end

  // Take the last range at the start
  plx_clock_gate final_gate (
    .clk         (clk),
    .enable      (flush_start && !clear_start),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_final <= 11'd0;
    end else begin
      flush_final <= 11'(flush_cells - 12'd1);
    end
  end

  // Step the range every other cycle
  plx_clock_gate step_gate (
    .clk         (clk),
    .enable      (!clear_start && (flush_start || (flush_active && !flush_phase))),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_range <= 11'd0;
    end else begin
      flush_range <= flush_start ? 11'd0 : flush_range + 11'd1;
    end
  end

  // Take a cell from the combiner or the flush

  logic  inject_valid;
  cell_t inject;

  always_comb begin
    inject_valid = !clear_start && !clear_active && (det_valid || (flush_active && !flush_phase));
    if (flush_active) begin
      inject.flush     = 1'b1;
      inject.last      = flush_range == flush_final;
      inject.hit       = 1'b0;
      inject.range     = flush_range;
      inject.amplitude = 12'd0;
      inject.filter    = 3'd0;
    end else begin
      inject.flush     = 1'b0;
      inject.last      = det_last;
      inject.hit       = det_hit;
      inject.range     = det_range;
      inject.amplitude = (det_mag[15:4] == 12'd0) ? 12'd1 : det_mag[15:4];
      inject.filter    = det_filter;
    end
  end

  // Read the record
  // Stage 1 holds the read command at the macro, stage 3 the wrapper output
  // and stage 4 the record registered again beside this logic.

  logic [4:1] stage_valid;
  cell_t      stage [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
    end else if (clear_start) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[3:1], inject_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage[1] <= inject;
    stage[2] <= stage[1];
    stage[3] <= stage[2];
    stage[4] <= stage[3];
  end

  logic [63:0] bank_rdata [4];
  record_t     stored;

  always_ff @(posedge clk) begin
    stored <= bank_rdata[stage[3].range[1:0]];
  end

  // Update the cell

  logic [7:0]  history;
  logic [7:0]  window;
  logic [3:0]  window_hits;
  logic        confirmed;
  logic [7:0]  hit_peak;
  logic        hit_is_peak;
  record_t     aged;
  record_t     grown;
  record_t     started;
  record_t     cleared;
  record_t     updated;

  always_comb begin
    // Count the hits inside the window
    history = {stored.hist[6:0], stage[4].hit};
    for (int i = 0; i < 8; i++) begin
      window[i] = history[i] && (i < int'(cfg_n));
    end
    window_hits = 4'd0;
    for (int i = 0; i < 8; i++) begin
      window_hits = window_hits + {3'd0, window[i]};
    end
    confirmed = window_hits >= cfg_m;

    // Age the run, with and without the hit
    hit_peak    = stage[4].amplitude[11:4];
    hit_is_peak = hit_peak > stored.peak;
    aged        = stored;
    aged.hist   = history;
    aged.len    = stored.len + 5'd1;
    aged.wsum   = stored.wsum + {4'd0, stored.amp};
    grown       = aged;
    if (stage[4].hit) begin
      grown.amp = stored.amp + {5'd0, stage[4].amplitude};
      if (hit_is_peak) begin
        grown.peak   = hit_peak;
        grown.filter = stage[4].filter;
      end
    end

    // Start a run from the hit
    started        = '0;
    started.hist   = history;
    started.amp    = {5'd0, stage[4].amplitude};
    started.peak   = hit_peak;
    started.filter = stage[4].filter;

    cleared      = '0;
    cleared.hist = history;

    // Classify the cell
    updated = cleared;
    case (stored.state)
      IDLE: begin
        if (stage[4].hit) begin
          updated       = started;
          updated.state = confirmed ? OPEN : TENTATIVE;
        end
      end
      TENTATIVE: begin
        if (confirmed) begin
          updated       = grown;
          updated.state = OPEN;
        end else if (aged.len >= {1'b0, cfg_n}) begin
          if (stage[4].hit) begin
            updated       = started;
            updated.state = TENTATIVE;
          end
        end else begin
          updated       = grown;
          updated.state = TENTATIVE;
        end
      end
      OPEN: begin
        updated       = grown;
        updated.state = confirmed ? OPEN : PENDING;
      end
      default: begin
        updated       = aged;
        updated.state = PENDING;
      end
    endcase

    // Take the stored record as it is in a flush
    if (stage[4].flush) begin
      updated = stored;
    end
  end

  logic        merge_valid;
  logic        merge_flush;
  logic        merge_last;
  logic [10:0] merge_range;
  record_t     merge_record;
  logic        merge_member;
  logic        merge_open;
  logic        merge_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= stage_valid[4] && !clear_start;
    end
  end

  always_ff @(posedge clk) begin
    merge_flush  <= stage[4].flush;
    merge_last   <= stage[4].last;
    merge_range  <= stage[4].range;
    merge_record <= updated;
    merge_member <= updated.state[1];
    merge_open   <= !stage[4].flush && updated.state == OPEN;
    merge_cut    <= updated.state[1] && updated.len == 5'd31;
  end

  // Merge the stretch
  // The totals below form the only loop. Each member cell adds into them in
  // one cycle and other cells leave them alone, so a stretch that ends at a
  // non-member is still held in them when it is emitted.

  logic        run_live;
  logic        run_full;
  logic [19:0] run_amp;
  logic [22:0] run_reverse;
  logic [23:0] run_wsum;
  logic [4:0]  run_dwells;
  logic [7:0]  run_peak;
  logic [2:0]  run_filter;
  logic [2:0]  run_count;
  logic [10:0] run_first;
  logic        run_open;
  logic        run_cut;
  logic        run_split;
  logic        run_flush;

  logic        extend;
  logic [2:0]  next_count;
  logic        next_open;
  logic        next_cut;
  logic        end_here;
  logic        end_before;
  logic        stretch_end;
  logic        stretch_close;

  always_comb begin
    extend        = run_live && merge_member;
    next_count    = extend ? run_count + 3'd1 : 3'd0;
    next_open     = (extend && run_open) || merge_open;
    next_cut      = (extend && run_cut) || merge_cut;
    end_here      = merge_member && (next_count == 3'd7 || merge_last);
    end_before    = run_live && !merge_member;
    stretch_end   = merge_valid && (end_here || end_before);
    stretch_close = end_here ? (!next_open || next_cut) : (!run_open || run_cut);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_live <= 1'b0;
      run_full <= 1'b0;
    end else if (clear_start) begin
      run_live <= 1'b0;
      run_full <= 1'b0;
    end else if (merge_valid) begin
      run_live <= merge_member && !end_here;
      run_full <= merge_member && next_count == 3'd7 && !merge_last;
    end
  end

  logic total_clk;

  plx_clock_gate total_gate (
    .clk         (clk),
    .enable      (merge_valid && merge_member),
    .test_enable (test_enable),
    .gated_clk   (total_clk)
  );

  // Add the cell into the totals
  // run_reverse sums, over the cells after the first, the amplitude of the
  // cells before each one. The range moment is then count * amp - reverse,
  // which keeps the multiply out of the loop.
  always_ff @(posedge total_clk) begin
    run_amp     <= extend ? run_amp + {3'd0, merge_record.amp} : {3'd0, merge_record.amp};
    run_reverse <= extend ? run_reverse + {3'd0, run_amp} : 23'd0;
    run_wsum    <= extend ? run_wsum + {3'd0, merge_record.wsum} : {3'd0, merge_record.wsum};
    run_dwells  <= (extend && run_dwells >= merge_record.len) ? run_dwells : merge_record.len;
    if (!extend || merge_record.peak > run_peak) begin
      run_peak   <= merge_record.peak;
      run_filter <= merge_record.filter;
    end
    run_count <= next_count;
    if (!extend) begin
      run_first <= merge_range;
      run_split <= run_full;
    end
    run_open  <= next_open;
    run_cut   <= next_cut;
    run_flush <= merge_flush;
  end

  // Hold the write-backs
  // Slot s holds the cell with range[2:0] = s, so bank b drains slots b and
  // b + 4. A slot is written from the cycle after its stretch ends and is
  // reused by the cell eight ranges on, which leaves its bank at least two
  // cycles free of reads.

  logic [7:0] slot_busy;
  logic [7:0] slot_held;
  logic [7:0] slot_zero;
  logic [7:0] slot_alloc;
  logic [7:0] slot_taken;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_alloc[s] = merge_valid && merge_range[2:0] == 3'(s);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 8'd0;
      slot_held <= 8'd0;
      slot_zero <= 8'd0;
    end else if (clear_start) begin
      slot_busy <= 8'd0;
      slot_held <= 8'd0;
      slot_zero <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (slot_alloc[s]) begin
          slot_busy[s] <= 1'b1;
          slot_held[s] <= merge_member && !end_here;
          slot_zero[s] <= end_here && stretch_close;
        end else begin
          if (slot_taken[s]) begin
            slot_busy[s] <= 1'b0;
          end
          if (stretch_end && slot_held[s]) begin
            slot_held[s] <= 1'b0;
            slot_zero[s] <= stretch_close;
          end
        end
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : slot
    logic       slot_clk;
    record_t    record;
    logic [7:0] row;

    plx_clock_gate gate (
      .clk         (clk),
      .enable      (slot_alloc[s]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    // Store a flushed cell as zero
    always_ff @(posedge slot_clk) begin
      record <= merge_flush ? '0 : merge_record;
      row    <= merge_range[10:3];
    end
  end

  // Drive the bank commands
  // Reads take the bank first, and each bank writes its lower slot first.

  logic [3:0]  read_request;
  logic [3:0]  write_request;
  logic [3:0]  write_upper;
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [8:0]  bank_address [4];
  logic [63:0] bank_wdata   [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_request[b]  = inject_valid && inject.range[1:0] == 2'(b);
      write_upper[b]   = !(slot_busy[b] && !slot_held[b]);
      write_request[b] = !clear_active && !read_request[b]
                         && ((slot_busy[b] && !slot_held[b]) || (slot_busy[b + 4] && !slot_held[b + 4]));
      slot_taken[b]     = write_request[b] && !write_upper[b];
      slot_taken[b + 4] = write_request[b] && write_upper[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 4'd0;
      bank_write  <= 4'd0;
    end else begin
      bank_enable <= {4{clear_active}} | read_request | write_request;
      bank_write  <= {4{clear_active}} | write_request;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : bank
    record_t    chosen;
    logic [7:0] chosen_row;
    record_t    written;

    // Clear a closed record down to its history
    always_comb begin
      chosen     = write_upper[b] ? slot[b + 4].record : slot[b].record;
      chosen_row = write_upper[b] ? slot[b + 4].row : slot[b].row;
      written    = chosen;
      if (slot_zero[write_upper[b] ? b + 4 : b]) begin
        written      = '0;
        written.hist = chosen.hist;
      end
    end

    always_ff @(posedge clk) begin
      if (clear_active) begin
        bank_address[b] <= clear_address;
        bank_wdata[b]   <= 64'd0;
      end else if (read_request[b]) begin
        bank_address[b] <= inject.range[10:2];
        bank_wdata[b]   <= written;
      end else begin
        bank_address[b] <= {chosen_row, write_upper[b]};
        bank_wdata[b]   <= written;
      end
    end

    plx_sram_sp512x64 ram (
      .clk   (clk),
      .en    (bank_enable[b]),
      .we    (bank_write[b]),
      .addr  (bank_address[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // Emit the closed stretch
  // A stretch that ends at the last cell can follow the previous one by two
  // cycles, so its emission waits until four cycles have passed.

  logic       emit_pending;
  logic       emit_load;
  logic [1:0] emit_gap;
  logic       emit_clk;

  assign emit_load = emit_pending && emit_gap == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_pending <= 1'b0;
      emit_gap     <= 2'd3;
      st_valid     <= 1'b0;
    end else begin
      st_valid <= emit_load && !clear_start;
      if (clear_start) begin
        emit_pending <= 1'b0;
      end else if (stretch_end && stretch_close) begin
        emit_pending <= 1'b1;
      end else if (emit_load) begin
        emit_pending <= 1'b0;
      end
      if (emit_load) begin
        emit_gap <= 2'd0;
      end else if (emit_gap != 2'd3) begin
        emit_gap <= emit_gap + 2'd1;
      end
    end
  end

  plx_clock_gate emit_gate (
    .clk         (clk),
    .enable      (emit_load),
    .test_enable (test_enable),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    st_first  <= run_first;
    st_extent <= run_count;
    st_amp    <= run_amp;
    st_rmom   <= ({3'd0, run_amp} * {20'd0, run_count}) - run_reverse;
    st_wsum   <= run_wsum;
    st_dwells <= run_dwells;
    st_peak   <= run_peak;
    st_filter <= run_filter;
    st_cut    <= run_cut;
    st_split  <= run_split;
    st_flush  <= run_flush;
  end

  assign detect_busy = det_valid || flush_start || clear_start || clear_active || flush_active
                       || (stage_valid != 4'd0) || merge_valid || (slot_busy != 8'd0)
                       || emit_pending || st_valid;

  // Shift the dwell azimuth table

  logic        table_clk;
  logic [15:0] azimuth [32];

  plx_clock_gate table_gate (
    .clk         (clk),
    .enable      (dwell_start || clear_start),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 32; k++) begin
        azimuth[k] <= 16'd0;
      end
    end else if (clear_start) begin
      for (int k = 0; k < 32; k++) begin
        azimuth[k] <= 16'd0;
      end
    end else begin
      azimuth[0] <= dwell_az;
      for (int k = 1; k < 32; k++) begin
        azimuth[k] <= azimuth[k - 1];
      end
    end
  end

  for (genvar k = 0; k < 32; k++) begin : table_out
    assign azt[16 * k +: 16] = azimuth[k];
  end

endmodule
