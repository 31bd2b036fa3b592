// Partial reset through a two-flop synchronizer, bypassed in test mode
module sample (clk, ssr_clk, rst_n, ssr_rst_n, test_mode, scan_en, scan_in, ssr_data, scan_out, q);
  input clk;
  input ssr_clk;
  input rst_n;
  input ssr_rst_n;
  input test_mode;
  input scan_en;
  input scan_in;
  input [1:0] ssr_data;
  output scan_out;
  output [1:0] q;
  wire \sync.stages[0] ;
  wire \sync.stages[1] ;
  wire bypass_select;
  wire ssr_reset;
  wire count;
  wire count_next;
  wire tie_high;
  wire gated_clk;
  wire [1:0] word;
  wire held;
  wire lockup;

  sg13g2_dfrbpq_1 \sync.stages[0]$_DFF_PN0_  (.CLK(ssr_clk), .D(ssr_rst_n), .RESET_B(rst_n), .Q(\sync.stages[0] ));
  sg13g2_dfrbpq_1 \sync.stages[1]$_DFF_PN0_  (.CLK(ssr_clk), .D(\sync.stages[0] ), .RESET_B(rst_n),
    .Q(\sync.stages[1] ));
  sg13g2_buf_1 \sync.select_buffer  (.A(test_mode), .X(bypass_select));
  sg13g2_mux2_1 \sync.bypass  (.A0(\sync.stages[1] ), .A1(ssr_rst_n), .S(bypass_select), .X(ssr_reset));

  sg13g2_dfrbpq_1 \cdc.count$_DFF_PP0_  (.CLK(ssr_clk), .D(count_next), .RESET_B(ssr_reset), .Q(count));
  sg13g2_inv_1 \cdc.toggle  (.A(count), .Y(count_next));

  sg13g2_tiehi \core.tie_high  (.L_HI(tie_high));
  sg13g2_slgcp_1 \core.gate.gate_cell  (.CLK(clk), .GATE(count), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_dfrbpq_1 \core.word[0]$_DFF_P_  (.CLK(gated_clk), .D(ssr_data[0]), .RESET_B(tie_high), .Q(word[0]));
  sg13g2_dfrbpq_1 \core.word[1]$_DFF_P_  (.CLK(gated_clk), .D(ssr_data[1]), .RESET_B(1'b1), .Q(word[1]));
  sg13g2_sdfrbpq_1 \core.held$_DFF_PP0_  (.CLK(clk), .D(count), .SCD(scan_in), .SCE(scan_en), .RESET_B(rst_n),
    .Q(held));
  sg13g2_dllrq_1 \core.lockup  (.D(held), .GATE_N(clk), .RESET_B(rst_n), .Q(lockup));
  sg13g2_buf_1 \core.scan_out_buffer  (.A(lockup), .X(scan_out));
  sg13g2_buf_1 \core.q_buffer[0]  (.A(word[0]), .X(q[0]));
  sg13g2_buf_1 \core.q_buffer[1]  (.A(word[1]), .X(q[1]));
endmodule
