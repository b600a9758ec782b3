// Delay line of accepted samples and of their update samples.
module delay_line
  import equalizer_pkg::*;
#(
  parameter int LANES = equalizer_pkg::LANES
) (
  input  logic                                         clk,
  input  logic                                         scan_en,
  input  logic                                         run,
  input  logic                                         shift,
  input  logic [SAMPLE_BITS-1:0]                       sample_i,
  input  logic [SAMPLE_BITS-1:0]                       sample_q,
  input  logic [2:0]                                   operand_index,  // entry of the MAC operand within a lane
  input  logic [2:0]                                   update_tap,     // tap of the correlators within a lane
  output logic [LANES-1:0][SAMPLE_BITS-1:0]            operand_i,
  output logic [LANES-1:0][SAMPLE_BITS-1:0]            operand_q,
  output logic [LANES-1:0][UPDATE_SAMPLE_BITS-1:0]     update_i,
  output logic [LANES-1:0][UPDATE_SAMPLE_BITS-1:0]     update_q
);

  // The filter never reads the oldest of its 8 LANES samples, because tap 8 LANES - 1 of the next symbol is
  // computed before the next sample arrives. The correlators reach two samples further back.
  localparam int SAMPLES = TAPS_PER_LANE * LANES - 1;   // x(m) to x(m - 8 LANES + 2)
  localparam int UPDATES = SAMPLES + 3;                 // x3(m) to x3(m - 8 LANES - 1)
  localparam int UPDATE_LSB = SAMPLE_BITS - UPDATE_SAMPLE_BITS;

  logic                                                shift_clk;
  logic [SAMPLE_BITS-1:0]                              line_i [SAMPLES];
  logic [SAMPLE_BITS-1:0]                              line_q [SAMPLES];
  logic [UPDATE_SAMPLE_BITS-1:0]                       tail_i [UPDATES - SAMPLES];
  logic [UPDATE_SAMPLE_BITS-1:0]                       tail_q [UPDATES - SAMPLES];
  logic [UPDATE_SAMPLE_BITS-1:0]                       updates_i [UPDATES];
  logic [UPDATE_SAMPLE_BITS-1:0]                       updates_q [UPDATES];

  // SHIFT, OR CLEAR WHILE STOPPED
  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift || !run),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    line_i[0] <= run ? sample_i : '0;
    line_q[0] <= run ? sample_q : '0;
    for (int entry = 1; entry < SAMPLES; entry++) begin
      line_i[entry] <= run ? line_i[entry-1] : '0;
      line_q[entry] <= run ? line_q[entry-1] : '0;
    end
    tail_i[0] <= run ? line_i[SAMPLES-1][SAMPLE_BITS-1:UPDATE_LSB] : '0;
    tail_q[0] <= run ? line_q[SAMPLES-1][SAMPLE_BITS-1:UPDATE_LSB] : '0;
    for (int entry = 1; entry < UPDATES - SAMPLES; entry++) begin
      tail_i[entry] <= run ? tail_i[entry-1] : '0;
      tail_q[entry] <= run ? tail_q[entry-1] : '0;
    end
  end

  // UPDATE SAMPLES
  always_comb begin
    for (int entry = 0; entry < SAMPLES; entry++) begin
      updates_i[entry] = line_i[entry][SAMPLE_BITS-1:UPDATE_LSB];
      updates_q[entry] = line_q[entry][SAMPLE_BITS-1:UPDATE_LSB];
    end
    for (int entry = SAMPLES; entry < UPDATES; entry++) begin
      updates_i[entry] = tail_i[entry-SAMPLES];
      updates_q[entry] = tail_q[entry-SAMPLES];
    end
  end

  // LANE SELECTION
  // Lane L reads x(m - 8L - index) for the filter and x3(m - 8L - tap - 2) for the correlators, whose
  // error is two symbols older than the newest sample.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign operand_i[lane] = line_i[TAPS_PER_LANE*lane + 32'(operand_index)];
    assign operand_q[lane] = line_q[TAPS_PER_LANE*lane + 32'(operand_index)];
    assign update_i[lane] = updates_i[TAPS_PER_LANE*lane + 32'(update_tap) + 2];
    assign update_q[lane] = updates_q[TAPS_PER_LANE*lane + 32'(update_tap) + 2];
  end

endmodule
