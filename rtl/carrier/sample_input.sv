// Sample input register and acceptance rule.
module sample_input
  import equalizer_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [SAMPLE_BITS-1:0] in_i,
  input  logic [SAMPLE_BITS-1:0] in_q,
  input  logic                   in_valid,
  input  logic                   cfg_run,
  input  logic                   ready,      // eight cycles since the last accepted sample
  output logic [SAMPLE_BITS-1:0] sample_i,
  output logic [SAMPLE_BITS-1:0] sample_q,
  output logic                   run,
  output logic                   accept
);

  logic offered;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      offered <= 1'b0;
      run <= 1'b0;
    end else begin
      offered <= in_valid;
      run <= cfg_run;
    end

  // ACCEPTANCE
  assign accept = offered && run && ready;

endmodule
