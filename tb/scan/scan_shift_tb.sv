// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 50.0;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic ssr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ssr_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic        s_video_tready;
  logic        m_plot_tvalid;
  logic [63:0] m_plot_tdata;
  logic        m_plot_tlast;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic        s_axil_bvalid;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arready;
  logic        s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        ssr_ready;

  ondes_plx dut (
    .clk            (clk),
    .clk_reg        (clk_reg),
    .ssr_clk        (ssr_clk),
    .rst_n          (rst_n),
    .ssr_rst_n      (ssr_rst_n),
    .s_video_tvalid (1'b0),
    .s_video_tready (s_video_tready),
    .s_video_tdata  (64'd0),
    .s_video_tuser  (28'd0),
    .s_video_tlast  (1'b0),
    .m_plot_tvalid  (m_plot_tvalid),
    .m_plot_tready  (1'b0),
    .m_plot_tdata   (m_plot_tdata),
    .m_plot_tlast   (m_plot_tlast),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .ssr_valid      (1'b0),
    .ssr_ready      (ssr_ready),
    .ssr_data       (64'd0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run the three clocks in phase at the shift rate
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) clk_reg = ~clk_reg;
  always #(PERIOD_NS / 2) ssr_clk = ~ssr_clk;

  int lengths [CHAINS];
  bit sent [CHAINS][MAX_LENGTH + PATTERN_BITS];
  bit seen [CHAINS][MAX_LENGTH + PATTERN_BITS];
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // Find the shift that lines the output up with the input, or -1
  function automatic int measured_length(int chain, int cycles);
    for (int length = 1; length <= MAX_LENGTH; length++) begin
      bit match;
      if (length + 64 > cycles) begin
        return -1;
      end
      match = 1'b1;
      for (int cycle = length - 1; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] != sent[chain][cycle - length + 1]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return length;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failures;

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("SCAN ERROR chain %0d has no +length%0d", chain, chain);
        $finish;
      end
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $display("SCAN ERROR chain %0d length %0d out of range", chain, lengths[chain]);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      state[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h85ebca6b);
    end
    cycles = longest + PATTERN_BITS;
    $display("SCAN shifting %0d cycles at %0.1f ns, scan_en=1 test_mode=1", cycles, PERIOD_NS);

    // Reset directly, since test mode bypasses the synchronizers
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    ssr_rst_n = 1'b1;

    // Drive each bit at the falling edge and sample at the next falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0) begin
          seen[chain][cycle - 1] = scan_out[chain];
        end
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][cycles - 1] = scan_out[chain];
    end

    // Check that each pattern arrives after exactly the chain's length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int found;
      errors = 0;
      for (int cycle = lengths[chain] - 1; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] != sent[chain][cycle - lengths[chain] + 1]) begin
          errors++;
        end
      end
      found = measured_length(chain, cycles);
      if (errors == 0) begin
        $display("SCAN chain %0d PASS length %0d measured %0d", chain, lengths[chain], found);
      end else begin
        $display("SCAN chain %0d FAIL length %0d measured %0d, %0d of %0d bits wrong", chain, lengths[chain],
                 found, errors, cycles - lengths[chain] + 1);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
