// Complex MAC lane serving eight taps in turn from Booth-recoded coefficients.
module mac_lane
  import equalizer_pkg::*;
#(
  parameter int SUM_BITS = 24
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [31:0]            read_data,    // lane memory word, captured with no logic in front
  input  logic                   fetch_valid,
  input  logic                   fetch_start,
  input  logic                   fetch_last,
  input  logic                   fetch_emit,
  input  logic [SAMPLE_BITS-1:0] operand_i,
  input  logic [SAMPLE_BITS-1:0] operand_q,
  output logic [SUM_BITS-1:0]    sum_i,
  output logic [SUM_BITS-1:0]    carry_i,
  output logic [SUM_BITS-1:0]    sum_q,
  output logic [SUM_BITS-1:0]    carry_q,
  output logic                   sum_valid
);

  localparam int DIGITS = COEF_BITS / 2;
  localparam int ROWS = 2 * DIGITS + 1;     // two products per axis and one correction row

  // Each Booth row holds its term with the sign bit inverted, which adds 2^(2k + SAMPLE_BITS) for digit k.
  // The accumulator starts every sum from minus these constants of its eight products.
  function automatic logic [SUM_BITS-1:0] row_offsets();
    logic [SUM_BITS-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      total += SUM_BITS'(2) << (2 * digit + SAMPLE_BITS);
    return total;
  endfunction

  localparam logic [SUM_BITS-1:0] SUM_START = -(SUM_BITS'(TAPS_PER_LANE) * row_offsets());

  // Digit {neg, one, two} times the sample, sign inverted, at weight 4^digit
  function automatic logic [SUM_BITS-1:0] booth_row(input logic [2:0] code, input logic [SAMPLE_BITS-1:0] sample,
                                                   input int digit);
    logic [SAMPLE_BITS:0] magnitude;
    logic [SAMPLE_BITS:0] term;
    if (code[1])
      magnitude = {sample[SAMPLE_BITS-1], sample};
    else if (code[0])
      magnitude = {sample, 1'b0};
    else
      magnitude = '0;
    term = magnitude ^ {(SAMPLE_BITS + 1){code[2]}};
    return SUM_BITS'({!term[SAMPLE_BITS], term[SAMPLE_BITS-1:0]}) << (2 * digit);
  endfunction

  // Rows of one real product; the +1 of each negated digit goes into the free low bits of the next row
  function automatic logic [DIGITS-1:0][SUM_BITS-1:0] product_rows(input logic [DIGIT_BITS-1:0] digits,
                                                                   input logic negate,
                                                                   input logic [SAMPLE_BITS-1:0] sample);
    logic [DIGITS-1:0][SUM_BITS-1:0] rows;
    logic [SUM_BITS-1:0]             row;
    logic [2:0]                      code;
    for (int digit = 0; digit < DIGITS; digit++) begin
      code = digits[3*digit +: 3] ^ {negate, 2'b00};
      row = booth_row(code, sample, digit);
      if (digit > 0)
        row = row | (SUM_BITS'(digits[3*digit-1] ^ negate) << (2 * digit - 2));
      rows[digit] = row;
    end
    return rows;
  endfunction

  // The +1 of both last digits, which have no next row
  function automatic logic [SUM_BITS-1:0] correction_row(input logic first, input logic second);
    return SUM_BITS'({first && second, first ^ second}) << (2 * DIGITS - 2);
  endfunction

  logic [DIGIT_BITS-1:0]         coef_i;
  logic [DIGIT_BITS-1:0]         coef_q;
  logic                          operand_clk;
  logic [SAMPLE_BITS-1:0]        x_i;
  logic [SAMPLE_BITS-1:0]        x_q;
  logic                          operand_valid;
  logic                          operand_start;
  logic                          operand_last;
  logic                          operand_emit;
  logic [ROWS-1:0][SUM_BITS-1:0] rows_i;
  logic [ROWS-1:0][SUM_BITS-1:0] rows_q;
  logic [SUM_BITS-1:0]           product_sum_i;
  logic [SUM_BITS-1:0]           product_carry_i;
  logic [SUM_BITS-1:0]           product_sum_q;
  logic [SUM_BITS-1:0]           product_carry_q;
  logic                          product_clk;
  logic [SUM_BITS-1:0]           partial_sum_i;
  logic [SUM_BITS-1:0]           partial_carry_i;
  logic [SUM_BITS-1:0]           partial_sum_q;
  logic [SUM_BITS-1:0]           partial_carry_q;
  logic                          partial_valid;
  logic                          partial_start;
  logic                          partial_last;
  logic                          partial_emit;
  logic                          accumulator_clk;
  logic [SUM_BITS-1:0]           next_sum_i;
  logic [SUM_BITS-1:0]           next_carry_i;
  logic [SUM_BITS-1:0]           next_sum_q;
  logic [SUM_BITS-1:0]           next_carry_q;

  // COEFFICIENT CAPTURE
  always_ff @(posedge clk) begin
    coef_i <= read_data[DIGIT_BITS-1:0];
    coef_q <= read_data[16 +: DIGIT_BITS];
  end

  // OPERAND REGISTER
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    x_i <= operand_i;
    x_q <= operand_q;
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      operand_valid <= 1'b0;
      operand_start <= 1'b0;
      operand_last <= 1'b0;
      operand_emit <= 1'b0;
    end else begin
      operand_valid <= fetch_valid;
      operand_start <= fetch_start;
      operand_last <= fetch_last;
      operand_emit <= fetch_emit;
    end

  // PARTIAL PRODUCTS
  // Real axis c_i x_i - c_q x_q, imaginary axis c_i x_q + c_q x_i
  always_comb begin
    rows_i[DIGITS-1:0] = product_rows(coef_i, 1'b0, x_i);
    rows_i[2*DIGITS-1:DIGITS] = product_rows(coef_q, 1'b1, x_q);
    rows_i[2*DIGITS] = correction_row(coef_i[DIGIT_BITS-1], !coef_q[DIGIT_BITS-1]);
    rows_q[DIGITS-1:0] = product_rows(coef_i, 1'b0, x_q);
    rows_q[2*DIGITS-1:DIGITS] = product_rows(coef_q, 1'b0, x_i);
    rows_q[2*DIGITS] = correction_row(coef_i[DIGIT_BITS-1], coef_q[DIGIT_BITS-1]);
  end

  carry_save_tree #(.ROWS(ROWS), .WIDTH(SUM_BITS)) u_product_i (
    .rows  (rows_i),
    .sum   (product_sum_i),
    .carry (product_carry_i)
  );

  carry_save_tree #(.ROWS(ROWS), .WIDTH(SUM_BITS)) u_product_q (
    .rows  (rows_q),
    .sum   (product_sum_q),
    .carry (product_carry_q)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    partial_sum_i <= product_sum_i;
    partial_carry_i <= product_carry_i;
    partial_sum_q <= product_sum_q;
    partial_carry_q <= product_carry_q;
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      partial_valid <= 1'b0;
      partial_start <= 1'b0;
      partial_last <= 1'b0;
      partial_emit <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      partial_start <= operand_start;
      partial_last <= operand_last;
      partial_emit <= operand_emit;
    end

  // ACCUMULATOR
  // The one-cycle loop is two compressor levels, with the carry-propagate add left to lane_combine
  carry_save_tree #(.ROWS(4), .WIDTH(SUM_BITS)) u_accumulate_i (
    .rows  ({partial_start ? '0 : carry_i, partial_start ? SUM_START : sum_i, partial_carry_i, partial_sum_i}),
    .sum   (next_sum_i),
    .carry (next_carry_i)
  );

  carry_save_tree #(.ROWS(4), .WIDTH(SUM_BITS)) u_accumulate_q (
    .rows  ({partial_start ? '0 : carry_q, partial_start ? SUM_START : sum_q, partial_carry_q, partial_sum_q}),
    .sum   (next_sum_q),
    .carry (next_carry_q)
  );

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    sum_i <= next_sum_i;
    carry_i <= next_carry_i;
    sum_q <= next_sum_q;
    carry_q <= next_carry_q;
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= partial_valid && partial_last && partial_emit;

endmodule
