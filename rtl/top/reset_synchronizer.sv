// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test mode the pin drives the reset through a kit cell, so no shifted pattern can reset a flop.
  sg13g2_mux2_1 u_test_bypass (
    .A0(second_stage),
    .A1(rst_n_in),
    .S (test_mode),
    .X (rst_n_out)
  );

endmodule
