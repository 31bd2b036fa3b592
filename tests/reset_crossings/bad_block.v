// Clear pins that the block reset does not reach
module sample (clk, ssr_clk, rst_n, ssr_rst_n, test_mode, scan_en, start, q);
  input clk;
  input ssr_clk;
  input rst_n;
  input ssr_rst_n;
  input test_mode;
  input scan_en;
  input start;
  output [1:0] q;
  wire soft_reset;
  wire soft_reset_n;

  sg13g2_dfrbpq_1 \ssr.seen$_DFF_PP0_  (.CLK(ssr_clk), .D(1'b1), .RESET_B(ssr_rst_n), .Q(q[0]));

  sg13g2_dfrbpq_1 \core.soft_reset$_DFF_P_  (.CLK(clk), .D(start), .RESET_B(1'b1), .Q(soft_reset));
  sg13g2_inv_1 \core.soft_reset_inverter  (.A(soft_reset), .Y(soft_reset_n));
  sg13g2_dfrbpq_1 \core.busy$_DFF_PP0_  (.CLK(clk), .D(start), .RESET_B(soft_reset_n), .Q(q[1]));
endmodule
