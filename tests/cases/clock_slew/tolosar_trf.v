module tolosar_trf (clk_src, test_mode, d, q);
  input clk_src;
  input test_mode;
  input d;
  output q;
  wire clk_root, clk_port, clk_half, clk_half_test, one, half, half_n, q_top;
  sg13g2_tiehi tie_hi (.L_HI(one));
  sg13g2_buf_8 clock_entry (.A(clk_src), .X(clk_root));
  sg13g2_slgcp_1 u_gate_src (.GATE(one), .SCE(test_mode), .CLK(clk_root), .GCLK(clk_port));
  sg13g2_slgcp_1 u_gate_div2 (.GATE(half), .SCE(test_mode), .CLK(clk_root), .GCLK(clk_half));
  sg13g2_dfrbpq_1 r_half (.D(half_n), .RESET_B(one), .CLK(clk_root), .Q(half));
  sg13g2_inv_1 half_inv (.A(half), .Y(half_n));
  sg13g2_dfrbpq_1 r_top (.D(d), .RESET_B(one), .CLK(clk_root), .Q(q_top));
  sg13g2_mux2_1 clock_mux (.A0(clk_half), .A1(clk_root), .S(test_mode), .X(clk_half_test));
  sg13g2_antennanp diode_0 (.A(clk_port));
  trf_port u_port0 (.clk_src(clk_port), .clk_div2(clk_half_test), .d(q_top), .q(q));
endmodule
