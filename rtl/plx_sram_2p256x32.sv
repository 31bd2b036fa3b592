// Two-port 256x32 history RAM

module plx_sram_2p256x32 (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        a_en,
    input  logic        a_we,
    input  logic [7:0]  a_addr,
    input  logic [31:0] a_wdata,
    output logic [31:0] a_rdata,

    input  logic        b_en,
    input  logic        b_we,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_wdata,
    output logic [31:0] b_rdata
);

    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic        a_read_q;
    logic        b_read_q;
    logic        a_read_clk;
    logic        b_read_clk;

    // Instance the macro
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_en),
        .A_WEN       (a_en & a_we),
        .A_REN       (a_en & ~a_we),
        .A_ADDR      (a_addr),
        .A_DIN       (a_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_en),
        .B_WEN       (b_en & b_we),
        .B_REN       (b_en & ~b_we),
        .B_ADDR      (b_addr),
        .B_DIN       (b_wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Mark the read cycles
    always_ff @(posedge clk) begin
        a_read_q <= a_en & ~a_we;
        b_read_q <= b_en & ~b_we;
    end

    // Register the read data
    // DOUT goes straight into these flops with no logic in front, because
    // the macro's clock-to-output takes most of a cycle at the slow corner.
    plx_clock_gate a_read_gate (
        .clk         (clk),
        .enable      (a_read_q),
        .test_enable (scan_en),
        .gated_clk   (a_read_clk)
    );

    plx_clock_gate b_read_gate (
        .clk         (clk),
        .enable      (b_read_q),
        .test_enable (scan_en),
        .gated_clk   (b_read_clk)
    );

    always_ff @(posedge a_read_clk) begin
        a_rdata <= a_dout;
    end

    always_ff @(posedge b_read_clk) begin
        b_rdata <= b_dout;
    end

endmodule
