// Mean-square error of one carrier over windows of 2^w symbols, with a pulse for each published sum.
module mse_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        err_valid,
  input  logic [5:0]  err_i,
  input  logic [5:0]  err_q,
  input  logic [3:0]  window,
  output logic [26:0] mse,
  output logic        publish
);

  logic               error_clk;
  logic               window_clk;
  logic               error_valid;
  logic signed [5:0]  error_i;
  logic signed [5:0]  error_q;
  logic               square_valid;
  logic signed [11:0] square_i;
  logic signed [11:0] square_q;
  logic [11:0]        square_sum;
  logic [14:0]        count;
  logic [3:0]         window_taken;
  logic [14:0]        last_count;
  logic [26:0]        sum;
  logic [26:0]        next_sum;

  // PARTITION CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= err_valid;
    end
  end

  // The errors and their squares are read only in the two cycles after err_valid, so they are taken only then.
  // They have no reset, because only square_valid, which is reset, lets the window read them.
  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (err_valid || error_valid),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_i <= err_i;
    error_q <= err_q;
  end

  // SQUARES
  assign square_i = error_i * error_i;
  assign square_q = error_q * error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= error_valid & run;
    end
  end

  always_ff @(posedge error_clk) begin
    square_sum <= square_i + square_q;
  end

  // WINDOW
  // publish is high in the cycle whose edge loads mse with a sum
  assign publish = run && square_valid && ((count == '0 && window == '0) || (count != '0 && count == last_count));
  assign last_count = 15'((32'd1 << window_taken) - 1);
  assign next_sum = (count == '0) ? 27'(square_sum) : sum + 27'(square_sum);

  // The carrier never runs in reset, so the gate is open there from the edge that resets run
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (square_valid || !run),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      window_taken <= '0;
      sum <= '0;
      mse <= '0;
    end else if (!run) begin
      count <= '0;
      sum <= '0;
    end else if (square_valid) begin
      sum <= next_sum;
      if (count == '0) begin
        window_taken <= window;
      end
      if (count == '0 && window == '0) begin
        mse <= next_sum;
      end else if (count != '0 && count == last_count) begin
        mse <= next_sum;
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end
  end

endmodule
