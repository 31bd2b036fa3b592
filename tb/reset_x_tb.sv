// Four-state reset testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_NS = 8.51;
  localparam real SSR_CLK_NS = 50.0;
  localparam real RESET_NS = 400.0;
  localparam int SYNC_DEPTH = 2;
  localparam int CLK_CYCLES = 700;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic ssr_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ssr_rst_n = 1'b0;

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
  logic [7:0]  scan_out;

  // Hold every input idle, with no ready from the sinks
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Run clk, clk_reg at half its rate with rising edges aligned, and ssr_clk apart
  always #(CLK_NS / 2) clk = ~clk;
  always @(posedge clk) clk_reg <= ~clk_reg;
  initial begin
    #3.7;
    forever #(SSR_CLK_NS / 2) ssr_clk = ~ssr_clk;
  end

  // Count the edges of each clock since the release
  bit released = 1'b0;
  int clk_edges = 0;
  int reg_edges = 0;
  int ssr_edges = 0;
  int faults = 0;
  int checks = 0;

  always @(posedge clk) if (released) clk_edges <= clk_edges + 1;
  always @(posedge clk_reg) if (released) reg_edges <= reg_edges + 1;
  always @(posedge ssr_clk) if (released) ssr_edges <= ssr_edges + 1;

  task automatic judge(string name, logic value, int edges);
    if (edges > SYNC_DEPTH) begin
      checks++;
      if ($isunknown(value)) begin
        faults++;
        if (faults <= 20) begin
          $display("RESET-X FAIL %s is %b at %t, edge %0d after the release", name, value, $time, edges);
        end
      end
    end
  endtask

  // Check each control output at mid-cycle of its own clock, from the first edge past the synchronizer
  always @(negedge clk) begin
    judge("s_video_tready", s_video_tready, clk_edges);
    judge("m_plot_tvalid", m_plot_tvalid, clk_edges);
    judge("m_plot_tlast", m_plot_tlast, clk_edges);
  end

  always @(negedge clk_reg) begin
    judge("s_axil_awready", s_axil_awready, reg_edges);
    judge("s_axil_wready", s_axil_wready, reg_edges);
    judge("s_axil_bvalid", s_axil_bvalid, reg_edges);
    judge("s_axil_arready", s_axil_arready, reg_edges);
    judge("s_axil_rvalid", s_axil_rvalid, reg_edges);
  end

  always @(negedge ssr_clk) begin
    judge("ssr_ready", ssr_ready, ssr_edges);
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);
    $display("RESET-X reset held %0.1f ns from an unknown start", RESET_NS);
    #(RESET_NS);
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    ssr_rst_n = 1'b1;
    released = 1'b1;
    $display("RESET-X released at %t", $time);
    repeat (CLK_CYCLES) @(posedge clk);
    $display("RESET-X %0d samples checked over %0d clk cycles", checks, CLK_CYCLES);
    if (checks == 0) begin
      $error("RESET-X FAIL nothing checked");
    end else if (faults) begin
      $error("RESET-X FAIL %0d unknown samples", faults);
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule
