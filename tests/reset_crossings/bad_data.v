// Partial reset ANDed into a clear pin, and the cleared flop read by registers that it does not clear
module sample (clk, ssr_clk, rst_n, ssr_rst_n, test_mode, scan_en, scan_in, ssr_valid, q);
  input clk;
  input ssr_clk;
  input rst_n;
  input ssr_rst_n;
  input test_mode;
  input scan_en;
  input scan_in;
  input ssr_valid;
  output [2:0] q;
  wire ssr_reset;
  wire count;
  wire count_next;
  wire data_next;
  wire tie_high;

  sg13g2_and2_1 \cdc.reset_and  (.A(rst_n), .B(ssr_rst_n), .X(ssr_reset));
  sg13g2_dfrbpq_1 \cdc.count$_DFF_PP0_  (.CLK(ssr_clk), .D(count_next), .RESET_B(ssr_reset), .Q(count));
  sg13g2_inv_1 \cdc.toggle  (.A(count), .Y(count_next));

  sg13g2_tiehi \core.tie_high  (.L_HI(tie_high));
  sg13g2_xor2_1 \core.mix  (.A(count), .B(ssr_valid), .X(data_next));
  sg13g2_dfrbpq_1 \core.data$_DFF_P_  (.CLK(clk), .D(data_next), .RESET_B(tie_high), .Q(q[0]));
  sg13g2_dfrbpq_1 \core.flag$_DFF_PP0_  (.CLK(clk), .D(count), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_sdfrbpq_1 \core.chain$_DFF_PP0_  (.CLK(clk), .D(ssr_valid), .SCD(count), .SCE(scan_en), .RESET_B(rst_n),
    .Q(q[2]));
endmodule
