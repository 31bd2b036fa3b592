// Plot FIFO and output

module plx_plot_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         scan_en,
  input  logic         clear_start,

  input  logic         plot_valid,
  input  logic [127:0] plot_data,

  output logic         m_plot_tvalid,
  input  logic         m_plot_tready,
  output logic [63:0]  m_plot_tdata,
  output logic         m_plot_tlast,

  output logic         output_clear_busy,
  output logic         count_plot_sent,
  output logic         count_plot_dropped
);

  // Word pointers
  // Plot p sits in words 2p and 2p+1, so bit 0 of a word address is the
  // beat. The extra top bit tells a full RAM from an empty one.
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic       write_second;
  logic [7:0] plots_held;
  logic       full;

  // Read pipeline and output buffer
  // A read issued in cycle t lands in the wrapper's rdata flops in cycle
  // t+2 and stays there until the next read lands, so rdata is one slot of
  // the buffer. The two skid entries take the beats that are still arriving
  // when m_plot_tready falls.
  logic        read_issue;
  logic        read_wait;
  logic        read_wait_last;
  logic        rdata_valid;
  logic        rdata_last;
  logic [63:0] rdata;
  logic [1:0]  skid_count;
  logic [64:0] skid_head;
  logic [64:0] skid_tail;

  assign full = plots_held[7];

  // Write side
  logic accept;
  logic write_now;

  assign accept    = plot_valid & ~full & ~clear_start;
  assign write_now = accept | (write_second & ~clear_start);

  // Read side
  logic [2:0] occupancy;

  assign occupancy  = {2'b00, m_plot_tvalid} + {1'b0, skid_count} + {2'b00, rdata_valid}
                      + {2'b00, read_wait};
  assign read_issue = ~write_now & ~clear_start & (write_pointer != read_pointer)
                      & (occupancy < 3'd4);

  // Plot RAM
  plx_sram_sp256x64 memory (
    .clk   (clk),
    .en    (write_now | read_issue),
    .we    (write_now),
    .addr  (write_now ? write_pointer[7:0] : read_pointer[7:0]),
    .wdata (write_second ? plot_data[127:64] : plot_data[63:0]),
    .rdata (rdata)
  );

  // Output register moves
  // m_plot_tready arrives late in the cycle. Every move that depends on it is worked out from
  // registered state for both of its values (index 0 and 1 below), and the port only picks one
  // of the two results in the last gate in front of each register or clock gate.
  logic       from_skid;
  logic [1:0] out_load_by_ready;
  logic [1:0] sent_by_ready;
  logic [1:0] keep_last_by_ready;
  logic [1:0] rdata_valid_by_ready;
  logic [1:0] skid_count_by_ready [2];
  logic [1:0] head_load_by_ready;
  logic [1:0] tail_load_by_ready;

  assign from_skid = skid_count != 2'd0;

  for (genvar ready = 0; ready < 2; ready++) begin : g_ready
    logic taken;
    logic rdata_used;
    logic skid_push;
    logic skid_pop;

    assign taken      = m_plot_tvalid & 1'(ready);
    assign rdata_used = out_load_by_ready[ready] & ~from_skid;
    assign skid_pop   = out_load_by_ready[ready] & from_skid;
    assign skid_push  = rdata_valid & ~rdata_used & read_wait;

    assign out_load_by_ready[ready]    = (~m_plot_tvalid | 1'(ready)) & (from_skid | rdata_valid);
    assign sent_by_ready[ready]        = taken & m_plot_tlast;
    assign keep_last_by_ready[ready]   = m_plot_tvalid & m_plot_tlast & ~1'(ready);
    assign rdata_valid_by_ready[ready] = read_wait | (rdata_valid & ~rdata_used & ~skid_push);
    assign skid_count_by_ready[ready]  = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    assign head_load_by_ready[ready]   = skid_push & ((skid_count == 2'd0) | ((skid_count == 2'd1) & skid_pop))
                                         | (skid_pop & (skid_count == 2'd2));
    assign tail_load_by_ready[ready]   = skid_push & (((skid_count == 2'd1) & ~skid_pop) | (skid_count == 2'd2));
  end

  logic out_free;
  logic out_load;
  logic sent;

  assign out_free = ~m_plot_tvalid | m_plot_tready;
  assign out_load = out_load_by_ready[m_plot_tready];
  assign sent     = sent_by_ready[m_plot_tready];

  // Address of the second beat of the plot in the output register
  logic [8:0] second_beat;

  assign second_beat = read_pointer - {7'd0, skid_count} - {8'd0, rdata_valid}
                       - {8'd0, read_wait};

  // Soft clear keeps a plot whose first beat has been offered
  // keep_first holds the first beat at the output while it is not taken. keep_second keeps the
  // plot in the RAM from the cycle its first beat is offered until its second beat is loaded,
  // also while the output is empty between the two beats because a write took the RAM.
  logic keep_first;
  logic keep_second;
  logic keep_last;

  assign keep_first  = m_plot_tvalid & ~m_plot_tlast;
  assign keep_second = second_beat[0];
  assign keep_last   = keep_last_by_ready[m_plot_tready];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_second       <= 1'b0;
      read_wait          <= 1'b0;
      read_wait_last     <= 1'b0;
      rdata_valid        <= 1'b0;
      rdata_last         <= 1'b0;
      skid_count         <= '0;
      output_clear_busy  <= 1'b0;
      count_plot_sent    <= 1'b0;
      count_plot_dropped <= 1'b0;
    end else begin
      count_plot_sent    <= sent;
      count_plot_dropped <= plot_valid & full & ~clear_start;
      read_wait          <= read_issue;
      read_wait_last     <= read_pointer[0];

      if (clear_start) begin
        write_second      <= 1'b0;
        rdata_valid       <= 1'b0;
        skid_count        <= '0;
        output_clear_busy <= keep_second | keep_last;
      end else begin
        write_second <= accept;
        if (sent) begin
          output_clear_busy <= 1'b0;
        end
        rdata_valid <= rdata_valid_by_ready[m_plot_tready];
        if (read_wait) begin
          rdata_last <= read_wait_last;
        end
        skid_count <= skid_count_by_ready[m_plot_tready];
      end
    end
  end

  // Write pointer
  logic write_clk;

  plx_clock_gate gate_write (
    .clk         (clk),
    .enable      (clear_start | write_now),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (clear_start) begin
      write_pointer <= keep_second ? second_beat + 9'd1 : '0;
    end else begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // Read pointer
  logic read_clk;

  plx_clock_gate gate_read (
    .clk         (clk),
    .enable      (clear_start | read_issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (clear_start) begin
      read_pointer <= keep_second ? second_beat : '0;
    end else begin
      read_pointer <= read_pointer + 9'd1;
    end
  end

  // Plot count
  // The count one up and one down are formed from registered state, and m_plot_tready only
  // chooses among finished counts, so that it stays out of the carry chain.
  logic [7:0] held_up;
  logic [7:0] held_down;
  logic [7:0] held_by_ready [2];
  logic       held_clk;

  assign held_up          = plots_held + 8'd1;
  assign held_down        = plots_held - 8'd1;
  assign held_by_ready[0] = accept ? held_up : plots_held;
  assign held_by_ready[1] = accept ? (sent_by_ready[1] ? plots_held : held_up)
                                   : (sent_by_ready[1] ? held_down : plots_held);

  plx_clock_gate gate_held (
    .clk         (clk),
    .enable      (clear_start | accept | sent),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      plots_held <= '0;
    end else if (clear_start) begin
      plots_held <= {7'd0, keep_second | keep_last};
    end else begin
      plots_held <= held_by_ready[m_plot_tready];
    end
  end

  // Skid entries
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;

  assign head_load = head_load_by_ready[m_plot_tready];
  assign tail_load = tail_load_by_ready[m_plot_tready];

  plx_clock_gate gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  plx_clock_gate gate_tail (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_count == 2'd2) begin
      skid_head <= skid_tail;
    end else begin
      skid_head <= {rdata_last, rdata};
    end
  end

  always_ff @(posedge tail_clk) begin
    skid_tail <= {rdata_last, rdata};
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_plot_tvalid <= 1'b0;
    end else if (clear_start) begin
      m_plot_tvalid <= keep_first & ~m_plot_tready | keep_last;
    end else if (out_free) begin
      m_plot_tvalid <= out_load;
    end
  end

  logic out_clk;

  plx_clock_gate gate_out (
    .clk         (clk),
    .enable      (out_load & ~clear_start),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_plot_tlast <= 1'b0;
      m_plot_tdata <= '0;
    end else begin
      {m_plot_tlast, m_plot_tdata} <= from_skid ? skid_head : {rdata_last, rdata};
    end
  end

endmodule
