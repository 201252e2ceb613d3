module trf_port (clk_src, clk_div2, d, q);
  input clk_src;
  input clk_div2;
  input d;
  output q;
  wire clk_tree, one, q0, q1;
  sg13g2_tiehi tie_hi (.L_HI(one));
  sg13g2_buf_8 clkbuf_0 (.A(clk_src), .X(clk_tree));
  sg13g2_antennanp diode_0 (.A(clk_tree));
  sg13g2_dfrbpq_1 r0 (.D(d), .RESET_B(one), .CLK(clk_tree), .Q(q0));
  sg13g2_dfrbpq_1 r1 (.D(q0), .RESET_B(one), .CLK(clk_tree), .Q(q1));
  sg13g2_dfrbpq_1 r2 (.D(q1), .RESET_B(one), .CLK(clk_div2), .Q(q));
  RM_IHPSG13_1P_512x64_c2_bm_bist table (.A_CLK(clk_tree));
endmodule
