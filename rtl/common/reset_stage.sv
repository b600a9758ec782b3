// Reset register of a partition, bypassed in test mode.
module reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  always_ff @(posedge clk or negedge rst_n_in)
    if (!rst_n_in)
      released <= 1'b0;
    else
      released <= 1'b1;

  // A kit cell, so that synthesis keeps the bypass. In test mode the flip-flops take the reset from the
  // pin, so a pattern shifted through this register never resets the partition.
  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
