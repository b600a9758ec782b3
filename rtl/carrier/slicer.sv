// Decision and error of the equalized symbol.
module slicer
  import equalizer_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic [OUT_BITS-1:0]      y_i,
  input  logic [OUT_BITS-1:0]      y_q,
  input  logic                     y_valid,
  input  logic [2:0]               cfg_qam,
  output logic [OUT_BITS-1:0]      out_i,
  output logic [OUT_BITS-1:0]      out_q,
  output logic [DECISION_BITS-1:0] out_dec_i,
  output logic [DECISION_BITS-1:0] out_dec_q,
  output logic                     out_valid,
  output logic [ERROR_BITS-1:0]    err_i,
  output logic [ERROR_BITS-1:0]    err_q,
  output logic                     err_valid,
  output logic                     error_load      // err_i and err_q take a new error at the next edge
);

  // With z = y 2^(m-1) the decision levels lie 1024 apart for every constellation, so that
  // d = clip(2 (z >>> 10) + 1) and e = sat_6((512 d - z + 16) >>> 5).
  localparam int SCALED_BITS = OUT_BITS + 4;
  localparam int RESIDUE_BITS = SCALED_BITS - 5;
  localparam int DIFFERENCE_BITS = RESIDUE_BITS + 1;

  typedef struct packed {
    logic [DECISION_BITS-1:0] decision;
    logic [RESIDUE_BITS-1:0]  residue;        // z >>> 5
    logic                     round_down;     // z[4:0] above 16
  } slice_t;

  function automatic slice_t slice(input logic [OUT_BITS-1:0] y, input logic [2:0] levels);
    logic [SCALED_BITS-1:0]   scaled;
    logic signed [5:0]        level;
    logic signed [5:0]        highest;
    logic signed [5:0]        lowest;
    scaled = SCALED_BITS'(signed'(y)) << (levels - 3'd1);
    level = signed'(scaled[SCALED_BITS-1:SCALED_BITS-6]);
    highest = 6'sd1 <<< (levels - 3'd1);
    lowest = -highest;
    highest = highest - 6'sd1;
    if (level > highest)
      level = highest;
    else if (level < lowest)
      level = lowest;
    slice.decision = {level[4:0], 1'b1};
    slice.residue = scaled[SCALED_BITS-1:5];
    slice.round_down = scaled[4] && scaled[3:0] != '0;
  endfunction

  function automatic logic [ERROR_BITS-1:0] slice_error(input slice_t part);
    logic [DIFFERENCE_BITS-1:0] difference;
    difference = (DIFFERENCE_BITS'(signed'(part.decision)) << 4) - DIFFERENCE_BITS'(signed'(part.residue))
               - DIFFERENCE_BITS'(part.round_down);
    if (difference[DIFFERENCE_BITS-1:ERROR_BITS-1] == '0 || difference[DIFFERENCE_BITS-1:ERROR_BITS-1] == '1)
      return difference[ERROR_BITS-1:0];
    else
      return {difference[DIFFERENCE_BITS-1], {(ERROR_BITS - 1){!difference[DIFFERENCE_BITS-1]}}};
  endfunction

  logic [2:0]          qam;
  logic [2:0]          levels;            // m, bits per axis
  logic                decision_clk;
  logic [OUT_BITS-1:0] symbol_i;
  logic [OUT_BITS-1:0] symbol_q;
  slice_t              slice_i;
  slice_t              slice_q;
  logic                decision_valid;
  logic                output_clk;

  // CONFIGURATION
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      qam <= 3'd0;
    else
      qam <= cfg_qam;

  always_comb
    case (qam)
      3'd0:    levels = 3'd1;
      3'd6:    levels = 3'd5;
      3'd7:    levels = 3'd5;
      default: levels = qam;
    endcase

  // DECISION
  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (y_valid),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    symbol_i <= y_i;
    symbol_q <= y_q;
    slice_i <= slice(y_i, levels);
    slice_q <= slice(y_q, levels);
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      decision_valid <= 1'b0;
    else
      decision_valid <= y_valid;

  assign error_load = decision_valid;

  // ERROR AND OUTPUT REGISTERS
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (decision_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge reset_n)
    if (!reset_n) begin
      out_i <= '0;
      out_q <= '0;
      out_dec_i <= '0;
      out_dec_q <= '0;
      err_i <= '0;
      err_q <= '0;
    end else begin
      out_i <= symbol_i;
      out_q <= symbol_q;
      out_dec_i <= slice_i.decision;
      out_dec_q <= slice_q.decision;
      err_i <= slice_error(slice_i);
      err_q <= slice_error(slice_q);
    end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      out_valid <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      out_valid <= decision_valid;
      err_valid <= decision_valid;
    end

endmodule
