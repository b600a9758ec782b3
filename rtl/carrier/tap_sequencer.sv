// Lane schedule, lane memory read address, symbol count and bank control.
module tap_sequencer (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       run,
  input  logic       accept,
  input  logic       coef_swap,
  output logic       ready,
  output logic       read_enable,
  output logic [3:0] read_address,      // {bank, tap}
  output logic       fetch_valid,
  output logic [2:0] fetch_tap,         // correlator tap of this cycle, 7 down to 0
  output logic [2:0] operand_index,     // delay line entry of this cycle's MAC operand
  output logic       fetch_start,       // first tap of a new filter sum
  output logic       fetch_last,        // tap 0, which completes the sum
  output logic       fetch_emit,        // the completed sum gives an output symbol
  output logic       update_valid,
  output logic       update_transfer,   // last error of a block, split into the holding array
  output logic       update_start,      // first tap of a block's first error
  output logic       step_load,         // x(32b + 1) is accepted, the step size of block b is taken
  output logic [4:0] symbol,            // newest sample index, modulo 32
  output logic       coef_bank,
  output logic       swap_overrun
);

  logic [2:0] read_tap;
  logic       read_bank;
  logic       fetching;
  logic [1:0] epoch;           // 0 idle, 1 after x(-1), 2 for x(0) to x(31), 3 from x(32)
  logic       swap_request;
  logic       swap_pending;
  logic       emit;
  logic       update_enable;
  logic       transfer;
  logic       block_start;
  logic [4:0] symbol_next;
  logic [1:0] epoch_next;
  logic       boundary;
  logic       swap_ready;

  // NEXT SYMBOL INDEX
  always_comb begin
    symbol_next = symbol + 5'd1;
    epoch_next = epoch;
    if (epoch == 2'd0) begin
      symbol_next = 5'd31;
      epoch_next = 2'd1;
    end else if (symbol == 5'd31 && epoch != 2'd3) begin
      epoch_next = epoch + 2'd1;
    end
  end

  // A flip falls between the tap 0 read of symbol 32j - 1 and the tap 7 read of symbol 32j, j >= 2
  assign boundary = epoch_next == 2'd3 && symbol_next == 5'd31;
  assign swap_ready = swap_pending || swap_request;

  // SCHEDULE
  // The read address walks taps 7 to 1 after a sample is accepted, then rests on tap 0, so that the next
  // sample finds its tap 0 coefficient already captured.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      read_tap <= 3'd0;
      read_bank <= 1'b0;
      fetching <= 1'b0;
      symbol <= 5'd0;
      epoch <= 2'd0;
      swap_request <= 1'b0;
      swap_pending <= 1'b0;
      swap_overrun <= 1'b0;
      emit <= 1'b0;
      update_enable <= 1'b0;
      transfer <= 1'b0;
      block_start <= 1'b0;
    end else begin
      swap_request <= coef_swap;
      swap_overrun <= 1'b0;
      if (!run) begin
        read_tap <= 3'd0;
        read_bank <= 1'b0;
        fetching <= 1'b0;
        symbol <= 5'd0;
        epoch <= 2'd0;
        swap_pending <= 1'b0;
        emit <= 1'b0;
        update_enable <= 1'b0;
        transfer <= 1'b0;
        block_start <= 1'b0;
      end else if (accept) begin
        read_tap <= 3'd7;
        fetching <= 1'b1;
        symbol <= symbol_next;
        epoch <= epoch_next;
        emit <= epoch_next[1];
        update_enable <= epoch_next == 2'd3 || (epoch_next == 2'd2 && symbol_next >= 5'd2);
        transfer <= epoch_next == 2'd3 && symbol_next == 5'd1;
        block_start <= epoch_next[1] && symbol_next == 5'd2;
        if (boundary && swap_ready) begin
          read_bank <= !read_bank;
          swap_pending <= 1'b0;
        end else begin
          swap_pending <= swap_ready;
        end
        swap_overrun <= boundary && !swap_ready;
      end else begin
        swap_pending <= swap_ready;
        if (read_tap != 3'd0)
          read_tap <= read_tap - 3'd1;
        else
          fetching <= 1'b0;
      end
    end

  // The memory reads only while the address walks, and before the first sample of a run. Resting on tap 0
  // it keeps the word that the walk's last read gave, which no write reaches while the carrier runs.
  assign ready = read_tap == 3'd0;
  assign read_enable = run && (fetching || epoch == 2'd0);
  assign read_address = {read_bank, read_tap};
  assign coef_bank = read_bank;

  // FETCH CONTROL
  // The MAC fetches the tap that was read one cycle earlier: tap 0 of symbol m, then taps 7 to 1 of
  // symbol m + 1. The correlators take taps 7 to 0 of e(m - 2) in the same cycles.
  assign fetch_valid = fetching;
  assign fetch_tap = read_tap;
  assign operand_index = read_tap == 3'd7 ? 3'd0 : read_tap;
  assign fetch_start = read_tap == 3'd6;
  assign fetch_last = read_tap == 3'd7;
  assign fetch_emit = emit;
  assign update_valid = fetching && update_enable;
  assign update_transfer = transfer;
  assign update_start = block_start && read_tap == 3'd7;
  assign step_load = accept && epoch_next[1] && symbol_next == 5'd1;

  // ASSERTIONS
  // The check skips the first clock edge. A reset held low from time zero gives the asynchronous resets no
  // falling edge, so until that edge reset_n and the schedule keep their start values.
  logic clocked;            // for the assertion only
  logic previous_bank;      // for the assertion only

  initial
    clocked = 1'b0;

  always_ff @(posedge clk)
    clocked <= 1'b1;

  always_ff @(posedge clk)
    previous_bank <= read_bank;

  always_ff @(posedge clk)
    if (clocked && reset_n) begin
      if (run && read_bank != previous_bank)
        assert (symbol == 5'd31 && epoch == 2'd3 && read_tap == 3'd7)
          else $error("bank flip away from a block boundary");
    end

endmodule
