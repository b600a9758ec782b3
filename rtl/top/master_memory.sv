// Master coefficient memory, one 256x48 single-port macro with registered read data.
module master_memory (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic [47:0] macro_data;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (read | write),
    .A_WEN      (write),
    .A_REN      (read),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_data),
    .A_BM       ({48{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (48'd0),
    .A_BIST_BM  (48'd0)
  );

  // Clock to DOUT leaves about 1.1 ns of the cycle, so DOUT goes into these flops with no logic between.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
