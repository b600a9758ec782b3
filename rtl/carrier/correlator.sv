// Gradient correlators of one lane, with the block transfer into the holding array.
module correlator
  import equalizer_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          run,
  input  logic [ERROR_BITS-1:0]         error_i,          // slicer error outputs
  input  logic [ERROR_BITS-1:0]         error_q,
  input  logic                          error_load,       // the slicer outputs take a new error
  input  logic [UPDATE_SAMPLE_BITS-1:0] update_i,         // x3 of this cycle's tap
  input  logic [UPDATE_SAMPLE_BITS-1:0] update_q,
  input  logic                          update_valid,
  input  logic [2:0]                    update_tap,
  input  logic                          update_transfer,
  input  logic                          update_start,
  input  logic [3:0]                    step,             // registered STEP field
  input  logic                          step_load,
  input  logic [4:0]                    symbol,           // newest sample index, modulo 32
  input  logic [2:0]                    holding_tap,
  input  logic                          holding_half,     // 0 u_i, 1 u_q
  output logic [TRANSFER_BITS-1:0]      holding_data,
  output logic                          ready
);

  localparam int ROWS = 2 * UPDATE_SAMPLE_BITS + 1;

  // One bit of x3 times e at weight 2^bit, complemented when the term is subtracted; the +2^bit that completes
  // the negation goes to the constant row
  function automatic logic [CORRELATOR_BITS-1:0] update_row(input logic [ERROR_BITS-1:0] error,
                                                            input logic take, input int bit_weight,
                                                            input logic negate);
    logic [CORRELATOR_BITS-1:0] term;
    term = CORRELATOR_BITS'(signed'(error & {ERROR_BITS{take}}));
    if (negate)
      term = ~term;
    return term << bit_weight;
  endfunction

  // Rows of first x3_first + second x3_second, with the second product subtracted when asked
  function automatic logic [ROWS-1:0][CORRELATOR_BITS-1:0] update_rows(
      input logic [ERROR_BITS-1:0] first, input logic [UPDATE_SAMPLE_BITS-1:0] first_sample,
      input logic [ERROR_BITS-1:0] second, input logic [UPDATE_SAMPLE_BITS-1:0] second_sample,
      input logic subtract);
    logic [ROWS-1:0][CORRELATOR_BITS-1:0] rows;
    logic [CORRELATOR_BITS-1:0]           constant;
    logic                                 sign;
    constant = '0;
    for (int bit_weight = 0; bit_weight < UPDATE_SAMPLE_BITS; bit_weight++) begin
      sign = bit_weight == UPDATE_SAMPLE_BITS - 1;
      rows[bit_weight] = update_row(first, first_sample[bit_weight], bit_weight, sign);
      rows[UPDATE_SAMPLE_BITS + bit_weight] = update_row(second, second_sample[bit_weight], bit_weight,
                                                         sign ^ subtract);
      if (sign)
        constant += CORRELATOR_BITS'(1) << bit_weight;
      if (sign ^ subtract)
        constant += CORRELATOR_BITS'(1) << bit_weight;
    end
    rows[ROWS-1] = constant;
    return rows;
  endfunction

  // Only a step size falling from 15 to 0 can carry u beyond 16 bits
  function automatic logic [TRANSFER_BITS-1:0] saturate_transfer(input logic [CORRELATOR_BITS-1:0] value);
    if (value[CORRELATOR_BITS-1] == value[TRANSFER_BITS-1])
      return value[TRANSFER_BITS-1:0];
    else
      return {value[CORRELATOR_BITS-1], {(TRANSFER_BITS - 1){!value[CORRELATOR_BITS-1]}}};
  endfunction

  logic [ERROR_BITS-1:0]                  previous_i;
  logic [ERROR_BITS-1:0]                  previous_q;
  logic [ROWS-1:0][CORRELATOR_BITS-1:0]   rows_i;
  logic [ROWS-1:0][CORRELATOR_BITS-1:0]   rows_q;
  logic [CORRELATOR_BITS-1:0]             product_sum_i;
  logic [CORRELATOR_BITS-1:0]             product_carry_i;
  logic [CORRELATOR_BITS-1:0]             product_sum_q;
  logic [CORRELATOR_BITS-1:0]             product_carry_q;
  logic                                   product_clk;
  logic [CORRELATOR_BITS-1:0]             term_sum_i;
  logic [CORRELATOR_BITS-1:0]             term_carry_i;
  logic [CORRELATOR_BITS-1:0]             term_sum_q;
  logic [CORRELATOR_BITS-1:0]             term_carry_q;
  logic                                   term_valid;
  logic [2:0]                             term_tap;
  logic                                   term_transfer;
  logic                                   term_start;
  logic [CORRELATOR_BITS-1:0]             state_sum_i [TAPS_PER_LANE];
  logic [CORRELATOR_BITS-1:0]             state_carry_i [TAPS_PER_LANE];
  logic [CORRELATOR_BITS-1:0]             state_sum_q [TAPS_PER_LANE];
  logic [CORRELATOR_BITS-1:0]             state_carry_q [TAPS_PER_LANE];
  logic [CORRELATOR_BITS-1:0]             added_sum_i;
  logic [CORRELATOR_BITS-1:0]             added_carry_i;
  logic [CORRELATOR_BITS-1:0]             added_sum_q;
  logic [CORRELATOR_BITS-1:0]             added_carry_q;
  logic                                   added_clk;
  logic [CORRELATOR_BITS-1:0]             new_sum_i;
  logic [CORRELATOR_BITS-1:0]             new_carry_i;
  logic [CORRELATOR_BITS-1:0]             new_sum_q;
  logic [CORRELATOR_BITS-1:0]             new_carry_q;
  logic                                   new_valid;
  logic [2:0]                             new_tap;
  logic                                   new_transfer;
  logic                                   new_start;
  logic [3:0]                             next_step;
  logic [3:0]                             block_step;
  logic [CORRELATOR_BITS-1:0]             resolved_i;
  logic [CORRELATOR_BITS-1:0]             resolved_q;
  logic [CORRELATOR_BITS-1:0]             remainder_mask;
  logic [CORRELATOR_BITS-1:0]             write_sum_i;
  logic [CORRELATOR_BITS-1:0]             write_carry_i;
  logic [CORRELATOR_BITS-1:0]             write_sum_q;
  logic [CORRELATOR_BITS-1:0]             write_carry_q;
  logic [TRANSFER_BITS-1:0]               transfer_i;
  logic [TRANSFER_BITS-1:0]               transfer_q;
  logic [TRANSFER_BITS-1:0]               holding_i [TAPS_PER_LANE];
  logic [TRANSFER_BITS-1:0]               holding_q [TAPS_PER_LANE];

  // ERROR REGISTER
  // When x(m) is accepted the slicer outputs already hold e(m - 1), so the schedule of x(m) takes e(m - 2)
  // from this register, which keeps the error before the newest one.
  always_ff @(posedge clk)
    if (error_load) begin
      previous_i <= error_i;
      previous_q <= error_q;
    end

  // PRODUCTS
  // r_i = e_i x3_i + e_q x3_q, r_q = e_q x3_i - e_i x3_q
  always_comb begin
    rows_i = update_rows(previous_i, update_i, previous_q, update_q, 1'b0);
    rows_q = update_rows(previous_q, update_i, previous_i, update_q, 1'b1);
  end

  carry_save_tree #(.ROWS(ROWS), .WIDTH(CORRELATOR_BITS)) u_product_i (
    .rows  (rows_i),
    .sum   (product_sum_i),
    .carry (product_carry_i)
  );

  carry_save_tree #(.ROWS(ROWS), .WIDTH(CORRELATOR_BITS)) u_product_q (
    .rows  (rows_q),
    .sum   (product_sum_q),
    .carry (product_carry_q)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    term_sum_i <= product_sum_i;
    term_carry_i <= product_carry_i;
    term_sum_q <= product_sum_q;
    term_carry_q <= product_carry_q;
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      term_valid <= 1'b0;
      term_tap <= 3'd0;
      term_transfer <= 1'b0;
      term_start <= 1'b0;
    end else begin
      term_valid <= run && update_valid;
      term_tap <= update_tap;
      term_transfer <= update_transfer;
      term_start <= update_start;
    end

  // STATE READ AND ADD
  // A tap's state is read here and written two cycles later, well before its next read eight cycles on
  carry_save_tree #(.ROWS(4), .WIDTH(CORRELATOR_BITS)) u_add_i (
    .rows  ({state_carry_i[term_tap], state_sum_i[term_tap], term_carry_i, term_sum_i}),
    .sum   (added_sum_i),
    .carry (added_carry_i)
  );

  carry_save_tree #(.ROWS(4), .WIDTH(CORRELATOR_BITS)) u_add_q (
    .rows  ({state_carry_q[term_tap], state_sum_q[term_tap], term_carry_q, term_sum_q}),
    .sum   (added_sum_q),
    .carry (added_carry_q)
  );

  clock_gate u_added_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (added_clk)
  );

  always_ff @(posedge added_clk) begin
    new_sum_i <= added_sum_i;
    new_carry_i <= added_carry_i;
    new_sum_q <= added_sum_q;
    new_carry_q <= added_carry_q;
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      new_valid <= 1'b0;
      new_tap <= 3'd0;
      new_transfer <= 1'b0;
      new_start <= 1'b0;
    end else begin
      new_valid <= run && term_valid;
      new_tap <= term_tap;
      new_transfer <= term_transfer;
      new_start <= term_start;
    end

  // STEP SIZE OF THE BLOCK
  // Taken as x(32b + 1) is accepted, while block b - 1 still splits, and applied from the first write of e(32b)
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      next_step <= 4'd0;
      block_step <= 4'd0;
    end else begin
      if (step_load)
        next_step <= step;
      if (new_valid && new_start)
        block_step <= next_step;
    end

  // SPLIT AT THE BLOCK'S LAST ERROR
  // u = A >>> s goes to the holding array and A - u 2^s, the low s bits, stays in the state
  assign resolved_i = new_sum_i + new_carry_i;
  assign resolved_q = new_sum_q + new_carry_q;
  assign remainder_mask = ~({CORRELATOR_BITS{1'b1}} << block_step);
  assign transfer_i = saturate_transfer(signed'(resolved_i) >>> block_step);
  assign transfer_q = saturate_transfer(signed'(resolved_q) >>> block_step);

  always_comb begin
    write_sum_i = new_sum_i;
    write_carry_i = new_carry_i;
    write_sum_q = new_sum_q;
    write_carry_q = new_carry_q;
    if (!run) begin
      write_sum_i = '0;
      write_carry_i = '0;
      write_sum_q = '0;
      write_carry_q = '0;
    end else if (new_transfer) begin
      write_sum_i = resolved_i & remainder_mask;
      write_carry_i = '0;
      write_sum_q = resolved_q & remainder_mask;
      write_carry_q = '0;
    end
  end

  // STATE AND HOLDING ARRAYS, CLEARED WHILE STOPPED
  for (genvar tap = 0; tap < TAPS_PER_LANE; tap++) begin : g_tap
    logic                       state_write;
    logic                       holding_write;
    logic                       state_clk;
    logic                       holding_clk;
    logic [CORRELATOR_BITS-1:0] sum_i;
    logic [CORRELATOR_BITS-1:0] carry_i;
    logic [CORRELATOR_BITS-1:0] sum_q;
    logic [CORRELATOR_BITS-1:0] carry_q;
    logic [TRANSFER_BITS-1:0]   held_i;
    logic [TRANSFER_BITS-1:0]   held_q;

    assign state_write = !run || (new_valid && new_tap == tap);
    assign holding_write = !run || (new_valid && new_transfer && new_tap == tap);

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_write),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      sum_i <= write_sum_i;
      carry_i <= write_carry_i;
      sum_q <= write_sum_q;
      carry_q <= write_carry_q;
    end

    assign state_sum_i[tap] = sum_i;
    assign state_carry_i[tap] = carry_i;
    assign state_sum_q[tap] = sum_q;
    assign state_carry_q[tap] = carry_q;

    clock_gate u_holding_gate (
      .clk         (clk),
      .enable      (holding_write),
      .test_enable (scan_en),
      .gated_clk   (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
      held_i <= run ? transfer_i : '0;
      held_q <= run ? transfer_q : '0;
    end

    assign holding_i[tap] = held_i;
    assign holding_q[tap] = held_q;
  end

  // Tap 0 is split last
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      ready <= 1'b0;
    else
      ready <= run && new_valid && new_transfer && new_tap == 3'd0;

  // HOLDING READ
  assign holding_data = holding_half ? holding_q[holding_tap] : holding_i[holding_tap];

  // ERROR INDEX CHECK
  // Errors loaded so far, modulo 32, for the assertion only. While x(m) is the newest sample the count must
  // be m, so that the correlators apply e(m - 2). The check skips the first clock edge, which a reset held low
  // from time zero needs to reach the registers.
  logic [4:0] errors_loaded;
  logic       clocked;

  initial
    clocked = 1'b0;

  always_ff @(posedge clk)
    clocked <= 1'b1;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      errors_loaded <= 5'd0;
    else if (!run)
      errors_loaded <= 5'd0;
    else if (error_load)
      errors_loaded <= errors_loaded + 5'd1;

  always_ff @(posedge clk)
    if (clocked && reset_n && run && update_valid)
      assert (errors_loaded == symbol)
        else $error("correlator error index differs from the sample index less two");

endmodule
