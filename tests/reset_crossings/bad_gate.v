// Clock gate enabled from a flop that the partial reset clears
module sample (clk, ssr_clk, rst_n, ssr_rst_n, test_mode, scan_en, ssr_data, q);
  input clk;
  input ssr_clk;
  input rst_n;
  input ssr_rst_n;
  input test_mode;
  input scan_en;
  input ssr_data;
  output q;
  wire ssr_reset;
  wire alive;
  wire gated_clk;

  sg13g2_and2_1 \cdc.reset_and  (.A(rst_n), .B(ssr_rst_n), .X(ssr_reset));
  sg13g2_dfrbpq_1 \cdc.alive$_DFF_PP0_  (.CLK(ssr_clk), .D(1'b1), .RESET_B(ssr_reset), .Q(alive));

  sg13g2_slgcp_1 \core.gate.gate_cell  (.CLK(clk), .GATE(alive), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_dfrbpq_1 \core.word$_DFF_P_  (.CLK(gated_clk), .D(ssr_data), .RESET_B(1'b1), .Q(q));
endmodule
