// Reset register of a partition that has lost its asynchronous clear, for the four-state check.
module reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  always_ff @(posedge clk)
    released <= 1'b1;

  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
