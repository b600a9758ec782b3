module cell_roles_bad (clk, enable, data, rst_n, result);
  input clk;
  input enable;
  input data;
  input rst_n;
  output result;
  wire gated_clk;
  wire held;
  wire spare_0_tie0_net;
  sg13g2_and2_1 gate_by_logic (
    .A(clk),
    .B(enable),
    .X(gated_clk)
  );
  sg13g2_dfrbpq_1 sample_reg (
    .CLK(gated_clk),
    .D(data),
    .RESET_B(rst_n),
    .Q(held)
  );
  sg13g2_ebufn_2 bus_driver (
    .A(held),
    .TE_B(enable),
    .Z(result)
  );
  sg13g2_decap_4 decap_in_fill ();
  sg13g2_tielo spare_0_tie0 (
    .L_LO(spare_0_tie0_net)
  );
  sg13g2_nand2_2 spare_0_2 (
    .A(spare_0_tie0_net),
    .B(spare_0_tie0_net)
  );
  sg13g2_nand2_1 spare_0_3 (
    .A(spare_0_tie0_net),
    .B(spare_0_tie0_net)
  );
endmodule
