// Lane sums combined, resolved, rounded and saturated to the output format.
module lane_combine
  import equalizer_pkg::*;
#(
  parameter int LANES    = equalizer_pkg::LANES,
  parameter int SUM_BITS = 24
) (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,
  input  logic [LANES-1:0][SUM_BITS-1:0]   sum_i,
  input  logic [LANES-1:0][SUM_BITS-1:0]   carry_i,
  input  logic [LANES-1:0][SUM_BITS-1:0]   sum_q,
  input  logic [LANES-1:0][SUM_BITS-1:0]   carry_q,
  input  logic                             sum_valid,
  output logic [OUT_BITS-1:0]              y_i,
  output logic [OUT_BITS-1:0]              y_q,
  output logic                             y_valid
);

  localparam int ROWS = 2 * LANES + 1;
  localparam int SHIFT = 7;
  localparam logic [SUM_BITS-1:0] ROUNDING = SUM_BITS'(1) << (SHIFT - 1);

  // Arithmetic shift right by SHIFT, then saturation to OUT_BITS
  function automatic logic [OUT_BITS-1:0] round_saturate(input logic [SUM_BITS-1:0] total);
    logic [SUM_BITS-SHIFT-1:0] shifted;
    shifted = total[SUM_BITS-1:SHIFT];
    if (shifted[SUM_BITS-SHIFT-1:OUT_BITS-1] == '0 || shifted[SUM_BITS-SHIFT-1:OUT_BITS-1] == '1)
      return shifted[OUT_BITS-1:0];
    else
      return {shifted[SUM_BITS-SHIFT-1], {(OUT_BITS - 1){!shifted[SUM_BITS-SHIFT-1]}}};
  endfunction

  logic [ROWS-1:0][SUM_BITS-1:0] rows_i;
  logic [ROWS-1:0][SUM_BITS-1:0] rows_q;
  logic [SUM_BITS-1:0]           combined_sum_i;
  logic [SUM_BITS-1:0]           combined_carry_i;
  logic [SUM_BITS-1:0]           combined_sum_q;
  logic [SUM_BITS-1:0]           combined_carry_q;
  logic                          combine_clk;
  logic [SUM_BITS-1:0]           pair_sum_i;
  logic [SUM_BITS-1:0]           pair_carry_i;
  logic [SUM_BITS-1:0]           pair_sum_q;
  logic [SUM_BITS-1:0]           pair_carry_q;
  logic                          pair_valid;
  logic                          total_clk;
  logic [SUM_BITS-1:0]           total_i;
  logic [SUM_BITS-1:0]           total_q;
  logic                          total_valid;
  logic                          output_clk;

  // LANE COMBINE, WITH THE ROUNDING CONSTANT
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rows_i[2*lane] = sum_i[lane];
      rows_i[2*lane+1] = carry_i[lane];
      rows_q[2*lane] = sum_q[lane];
      rows_q[2*lane+1] = carry_q[lane];
    end
    rows_i[ROWS-1] = ROUNDING;
    rows_q[ROWS-1] = ROUNDING;
  end

  carry_save_tree #(.ROWS(ROWS), .WIDTH(SUM_BITS)) u_combine_i (
    .rows  (rows_i),
    .sum   (combined_sum_i),
    .carry (combined_carry_i)
  );

  carry_save_tree #(.ROWS(ROWS), .WIDTH(SUM_BITS)) u_combine_q (
    .rows  (rows_q),
    .sum   (combined_sum_q),
    .carry (combined_carry_q)
  );

  clock_gate u_combine_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    pair_sum_i <= combined_sum_i;
    pair_carry_i <= combined_carry_i;
    pair_sum_q <= combined_sum_q;
    pair_carry_q <= combined_carry_q;
  end

  // CARRY-PROPAGATE ADD
  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_i <= pair_sum_i + pair_carry_i;
    total_q <= pair_sum_q + pair_carry_q;
  end

  // ROUND AND SATURATE
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    y_i <= round_saturate(total_i);
    y_q <= round_saturate(total_q);
  end

  // VALID
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      pair_valid <= 1'b0;
      total_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      pair_valid <= sum_valid;
      total_valid <= pair_valid;
      y_valid <= total_valid;
    end

endmodule
