// One carrier's equalizer: filter, slicer and gradient correlators.
module carrier_equalizer
  import equalizer_pkg::*;
#(
  parameter int LANES = equalizer_pkg::LANES
) (
  input  logic [SAMPLE_BITS-1:0]   in_i,
  input  logic [SAMPLE_BITS-1:0]   in_q,
  input  logic                     in_valid,
  output logic [OUT_BITS-1:0]      out_i,
  output logic [OUT_BITS-1:0]      out_q,
  output logic [DECISION_BITS-1:0] out_dec_i,
  output logic [DECISION_BITS-1:0] out_dec_q,
  output logic                     out_valid,
  input  logic                     coef_write,
  input  logic [6:0]               coef_addr,      // {half, bank, lane[1:0], tap[2:0]}
  input  logic [15:0]              coef_data,
  input  logic                     coef_swap,
  output logic                     coef_bank,
  output logic                     swap_overrun,
  output logic                     acc_ready,
  input  logic                     acc_read,
  input  logic [5:0]               acc_addr,       // {half, lane[1:0], tap[2:0]}
  output logic [TRANSFER_BITS-1:0] acc_data,
  output logic                     err_valid,
  output logic [ERROR_BITS-1:0]    err_i,
  output logic [ERROR_BITS-1:0]    err_q,
  input  logic                     cfg_run,
  input  logic [2:0]               cfg_qam,
  input  logic [3:0]               cfg_step,
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  localparam int SUM_BITS = 24;

  logic                                        reset_n;
  logic [SAMPLE_BITS-1:0]                      sample_i;
  logic [SAMPLE_BITS-1:0]                      sample_q;
  logic                                        run;
  logic                                        correlator_stop;
  logic                                        accept;
  logic                                        ready;
  logic                                        read_enable;
  logic [3:0]                                  read_address;
  logic                                        fetch_valid;
  logic [2:0]                                  fetch_tap;
  logic [2:0]                                  operand_index;
  logic                                        fetch_start;
  logic                                        fetch_last;
  logic                                        fetch_emit;
  logic                                        update_valid;
  logic                                        update_transfer;
  logic                                        update_start;
  logic                                        step_load;
  logic [4:0]                                  symbol;
  logic [LANES-1:0][SAMPLE_BITS-1:0]           operand_i;
  logic [LANES-1:0][SAMPLE_BITS-1:0]           operand_q;
  logic [LANES-1:0][UPDATE_SAMPLE_BITS-1:0]    update_i;
  logic [LANES-1:0][UPDATE_SAMPLE_BITS-1:0]    update_q;
  logic                                        write_enable;
  logic [6:0]                                  write_address;
  logic [15:0]                                 write_data;
  logic [LANES-1:0][SUM_BITS-1:0]              sum_i;
  logic [LANES-1:0][SUM_BITS-1:0]              carry_i;
  logic [LANES-1:0][SUM_BITS-1:0]              sum_q;
  logic [LANES-1:0][SUM_BITS-1:0]              carry_q;
  logic [LANES-1:0]                            sum_valid;
  logic [OUT_BITS-1:0]                         y_i;
  logic [OUT_BITS-1:0]                         y_q;
  logic                                        y_valid;
  logic                                        error_load;
  logic [3:0]                                  step;
  logic                                        read_request;
  logic [5:0]                                  read_select;
  logic [LANES-1:0][TRANSFER_BITS-1:0]         holding_data;
  logic [LANES-1:0]                            lane_ready;

  // RESET
  reset_stage u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // Scan chains are inserted after synthesis
  assign scan_out = '0;

  // SAMPLES AND SCHEDULE
  sample_input u_input (
    .clk      (clk),
    .reset_n  (reset_n),
    .in_i     (in_i),
    .in_q     (in_q),
    .in_valid (in_valid),
    .cfg_run  (cfg_run),
    .ready    (ready),
    .sample_i (sample_i),
    .sample_q (sample_q),
    .run      (run),
    .accept   (accept)
  );

  tap_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (reset_n),
    .run             (run),
    .accept          (accept),
    .coef_swap       (coef_swap),
    .ready           (ready),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .fetch_valid     (fetch_valid),
    .fetch_tap       (fetch_tap),
    .operand_index   (operand_index),
    .fetch_start     (fetch_start),
    .fetch_last      (fetch_last),
    .fetch_emit      (fetch_emit),
    .update_valid    (update_valid),
    .update_transfer (update_transfer),
    .update_start    (update_start),
    .step_load       (step_load),
    .symbol          (symbol),
    .coef_bank       (coef_bank),
    .swap_overrun    (swap_overrun)
  );

  delay_line #(.LANES(LANES)) u_delay_line (
    .clk           (clk),
    .scan_en       (scan_en),
    .run           (run),
    .shift         (accept),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .operand_index (operand_index),
    .update_tap    (fetch_tap),
    .operand_i     (operand_i),
    .operand_q     (operand_q),
    .update_i      (update_i),
    .update_q      (update_q)
  );

  // CORRELATOR RUN
  // The correlators take run from a flip-flop of their own, which splits the fan-out of u_input.run. It holds
  // the inverse, so that synthesis does not merge the two.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      correlator_stop <= 1'b1;
    else
      correlator_stop <= !cfg_run;

  // COEFFICIENT WRITE REGISTERS
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      write_enable <= 1'b0;
    else
      write_enable <= coef_write;

  always_ff @(posedge clk) begin
    write_address <= coef_addr;
    write_data <= coef_data;
  end

  // CONFIGURATION AND HOLDING READ REGISTERS
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      step <= 4'd0;
      read_request <= 1'b0;
    end else begin
      step <= cfg_step;
      read_request <= acc_read;
    end

  always_ff @(posedge clk)
    read_select <= acc_addr;

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                     lane_write;
    logic [31:0]              read_data;
    logic [SUM_BITS-1:0]      lane_sum_i;
    logic [SUM_BITS-1:0]      lane_carry_i;
    logic [SUM_BITS-1:0]      lane_sum_q;
    logic [SUM_BITS-1:0]      lane_carry_q;
    logic                     lane_valid;
    logic [TRANSFER_BITS-1:0] lane_holding;
    logic                     lane_split;

    assign lane_write = write_enable && write_address[4:3] == lane;

    lane_memory u_memory (
      .clk           (clk),
      .write_enable  (lane_write),
      .write_half    (write_address[6]),
      .write_address ({write_address[5], write_address[2:0]}),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    mac_lane #(.SUM_BITS(SUM_BITS)) u_mac (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .read_data   (read_data),
      .fetch_valid (fetch_valid),
      .fetch_start (fetch_start),
      .fetch_last  (fetch_last),
      .fetch_emit  (fetch_emit),
      .operand_i   (operand_i[lane]),
      .operand_q   (operand_q[lane]),
      .sum_i       (lane_sum_i),
      .carry_i     (lane_carry_i),
      .sum_q       (lane_sum_q),
      .carry_q     (lane_carry_q),
      .sum_valid   (lane_valid)
    );

    correlator u_correlator (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .run             (!correlator_stop),
      .error_i         (err_i),
      .error_q         (err_q),
      .error_load      (error_load),
      .update_i        (update_i[lane]),
      .update_q        (update_q[lane]),
      .update_valid    (update_valid),
      .update_tap      (fetch_tap),
      .update_transfer (update_transfer),
      .update_start    (update_start),
      .step            (step),
      .step_load       (step_load),
      .symbol          (symbol),
      .holding_tap     (read_select[2:0]),
      .holding_half    (read_select[5]),
      .holding_data    (lane_holding),
      .ready           (lane_split)
    );

    assign sum_i[lane] = lane_sum_i;
    assign carry_i[lane] = lane_carry_i;
    assign sum_q[lane] = lane_sum_q;
    assign carry_q[lane] = lane_carry_q;
    assign sum_valid[lane] = lane_valid;
    assign holding_data[lane] = lane_holding;
    assign lane_ready[lane] = lane_split;
  end

  // FILTER OUTPUT, DECISION AND ERROR
  lane_combine #(.LANES(LANES), .SUM_BITS(SUM_BITS)) u_combine (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .sum_i     (sum_i),
    .carry_i   (carry_i),
    .sum_q     (sum_q),
    .carry_q   (carry_q),
    .sum_valid (sum_valid[0]),
    .y_i       (y_i),
    .y_q       (y_q),
    .y_valid   (y_valid)
  );

  slicer u_slicer (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .y_i        (y_i),
    .y_q        (y_q),
    .y_valid    (y_valid),
    .cfg_qam    (cfg_qam),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_dec_i  (out_dec_i),
    .out_dec_q  (out_dec_q),
    .out_valid  (out_valid),
    .err_i      (err_i),
    .err_q      (err_q),
    .err_valid  (err_valid),
    .error_load (error_load)
  );

  // HOLDING ARRAY PORT
  // Every lane splits in the same cycle, so lane 0 gives the block's ready pulse
  assign acc_ready = lane_ready[0];

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      acc_data <= '0;
    else if (read_request)
      acc_data <= 32'(read_select[4:3]) < LANES ? holding_data[read_select[4:3]] : '0;

endmodule
