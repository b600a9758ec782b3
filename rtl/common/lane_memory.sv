// Two-bank coefficient memory of one MAC lane.
module lane_memory (
  input  logic        clk,
  input  logic        write_enable,
  input  logic        write_half,       // 0 real digits, 1 imaginary digits
  input  logic [3:0]  write_address,    // {bank, tap}
  input  logic [15:0] write_data,
  input  logic        read_enable,
  input  logic [3:0]  read_address,     // {bank, tap}
  output logic [31:0] read_data
);

  logic [31:0] write_mask;

  assign write_mask = write_half ? 32'hFFFF_0000 : 32'h0000_FFFF;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      ({4'd0, write_address}),
    .A_DIN       ({write_data, write_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      ({4'd0, read_address}),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // CONFLICT CHECK
  // The macro has no conflict handling. Both enables come from registers that the partition reset clears, and a
  // reset held low from time zero reaches them only at the first clock edge, so the check skips that edge.
  logic clocked;            // for the assertion only

  initial
    clocked = 1'b0;

  always_ff @(posedge clk)
    clocked <= 1'b1;

  always_ff @(posedge clk)
    if (clocked && write_enable && read_enable)
      assert (write_address != read_address)
        else $error("lane memory ports on one word");

endmodule
