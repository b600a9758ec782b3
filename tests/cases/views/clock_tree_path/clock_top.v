module clock_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_root;
  wire clk_leaf;
  wire stage;
  wire tie;

  sg13g2_buf_4 root (.A(clk), .X(clk_root));
  sg13g2_buf_1 leaf (.A(clk_root), .X(clk_leaf));
  sg13g2_tiehi keep (.L_HI(tie));
  sg13g2_dfrbpq_1 flop (.CLK(clk_leaf), .D(d), .RESET_B(tie), .Q(stage));
  hard_block block (.clk(clk_root), .d(stage), .q(q));
endmodule
