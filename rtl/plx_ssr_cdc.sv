// SSR reply FIFO

module plx_ssr_cdc (
  input  logic        ssr_clk,
  input  logic        ssr_rst_n,
  input  logic        ssr_valid,
  output logic        ssr_ready,
  input  logic [51:0] ssr_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_rst_n,
  output logic        reply_valid,
  output logic [51:0] reply_data,
  input  logic        reply_ready,

  input  logic        test_enable
);

  logic [3:0]  write_bin;
  logic [3:0]  write_gray;
  logic [3:0]  read_bin;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_sync;
  logic [3:0]  write_gray_sync;
  logic        read_alive;
  logic        read_alive_sync;
  logic [51:0] words [8];

  // Write side
  logic       push;
  logic [3:0] write_bin_next;
  logic [3:0] write_gray_next;
  logic       full_next;

  assign push            = ssr_valid & ssr_ready;
  assign write_bin_next  = write_bin + {3'd0, push};
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);
  assign full_next       = write_gray_next == {~read_gray_sync[3:2], read_gray_sync[1:0]};

  always_ff @(posedge ssr_clk or negedge ssr_rst_n) begin
    if (!ssr_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
      ssr_ready  <= 1'b0;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= write_gray_next;
      ssr_ready  <= read_alive_sync & ~full_next;
    end
  end

  // Reply words, one clock gate an entry
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_clk;
    logic [51:0] word;

    plx_clock_gate gate (
      .clk         (ssr_clk),
      .enable      (push && (write_bin[2:0] == entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= ssr_data;
    end

    assign words[entry] = word;
  end

  // Read side
  logic       pop;
  logic [3:0] read_bin_next;

  assign reply_valid   = read_alive & (read_gray != write_gray_sync);
  assign reply_data    = words[read_bin[2:0]];
  assign pop           = reply_valid & reply_ready;
  assign read_bin_next = read_bin + {3'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin   <= '0;
      read_gray  <= '0;
      read_alive <= 1'b0;
    end else begin
      read_bin   <= read_bin_next;
      read_gray  <= read_bin_next ^ (read_bin_next >> 1);
      read_alive <= 1'b1;
    end
  end

  // Pointer and state crossings
  plx_sync #(.WIDTH(4)) sync_write_gray (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  plx_sync #(.WIDTH(4)) sync_read_gray (
    .clk   (ssr_clk),
    .rst_n (ssr_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // Hold ssr_ready low until the read side has left reset too
  // This synchronizer is cleared by the block reset alone, so it runs while the write side is
  // still held and ssr_ready can rise within four ssr_clk cycles of the release. Its input is 0
  // whenever that reset releases, so the release cannot make the first stage metastable. An SSR
  // reset reaches it only through read_alive, on ssr_clk edges.
  plx_sync #(.WIDTH(1)) sync_read_alive (
    .clk   (ssr_clk),
    .rst_n (block_rst_n),
    .d     (read_alive),
    .q     (read_alive_sync)
  );

endmodule
