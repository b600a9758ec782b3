// Mean-square error of one carrier over windows of 2^w symbols.
module mse_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        err_valid,
  input  logic [5:0]  err_i,
  input  logic [5:0]  err_q,
  input  logic [3:0]  window,
  output logic [26:0] mse
);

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

  always_ff @(posedge clk) begin
    error_i <= err_i;
    error_q <= err_q;
  end

  // SQUARES
  assign square_i = error_i * error_i;
  assign square_q = error_q * error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_sum <= '0;
    end else begin
      square_valid <= error_valid & run;
      square_sum <= square_i + square_q;
    end
  end

  // WINDOW
  assign last_count = 15'((32'd1 << window_taken) - 1);
  assign next_sum = (count == '0) ? 27'(square_sum) : sum + 27'(square_sum);

  always_ff @(posedge clk or negedge rst_n) begin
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
