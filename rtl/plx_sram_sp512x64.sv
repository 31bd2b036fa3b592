// Detection state RAM
module plx_sram_sp512x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en & we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Capture the read data at the macro
  // The flop loads every cycle with no enable in front of it, because the
  // macro clock-to-output leaves no room for a mux. The macro itself holds
  // A_DOUT through writes and idle cycles, so rdata still holds the last read.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
