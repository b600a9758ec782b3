`timescale 1ns/1ps

module four_state_tb;

  localparam int CARRIERS = 4;
  localparam real PERIOD_NS = 7.273;
  localparam real REG_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 20;
  localparam int CHECK_FROM_CYCLE = 4;      // edges of clk in reset before the first check
  localparam int STARTUP_CYCLES = 420;
  localparam int SYMBOLS = 40;
  localparam int REPORT_LIMIT = 20;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  // PORTS
  logic [9:0]  in_i [CARRIERS];
  logic [9:0]  in_q [CARRIERS];
  logic        in_valid [CARRIERS];
  logic [11:0] out_i [CARRIERS];
  logic [11:0] out_q [CARRIERS];
  logic [5:0]  out_dec_i [CARRIERS];
  logic [5:0]  out_dec_q [CARRIERS];
  logic        out_valid [CARRIERS];
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic [17:0] scan_out;

  equalizer dut (
    .clk(clk),
    .rst_n(rst_n),
    .c0_in_i(in_i[0]), .c0_in_q(in_q[0]), .c0_in_valid(in_valid[0]),
    .c1_in_i(in_i[1]), .c1_in_q(in_q[1]), .c1_in_valid(in_valid[1]),
    .c2_in_i(in_i[2]), .c2_in_q(in_q[2]), .c2_in_valid(in_valid[2]),
    .c3_in_i(in_i[3]), .c3_in_q(in_q[3]), .c3_in_valid(in_valid[3]),
    .c0_out_i(out_i[0]), .c0_out_q(out_q[0]), .c0_out_dec_i(out_dec_i[0]), .c0_out_dec_q(out_dec_q[0]),
    .c0_out_valid(out_valid[0]),
    .c1_out_i(out_i[1]), .c1_out_q(out_q[1]), .c1_out_dec_i(out_dec_i[1]), .c1_out_dec_q(out_dec_q[1]),
    .c1_out_valid(out_valid[1]),
    .c2_out_i(out_i[2]), .c2_out_q(out_q[2]), .c2_out_dec_i(out_dec_i[2]), .c2_out_dec_q(out_dec_q[2]),
    .c2_out_valid(out_valid[2]),
    .c3_out_i(out_i[3]), .c3_out_q(out_q[3]), .c3_out_dec_i(out_dec_i[3]), .c3_out_dec_q(out_dec_q[3]),
    .c3_out_valid(out_valid[3]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out)
  );

  // CHECKS
  int unknowns = 0;
  int checks = 0;
  int outputs = 0;
  bit clk_checking = 1'b0;
  bit reg_checking = 1'b0;

  task automatic expect_known(input logic [3:0] value, input string name);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("FOUR STATE ERROR %0t: %s is %b", $realtime, name, value);
    end
  endtask

  // Control outputs at the pins and the partitions' strobes where they meet the top
  always @(negedge clk) begin
    if (clk_checking) begin
      for (int c = 0; c < CARRIERS; c++) begin
        expect_known({3'd0, out_valid[c]}, $sformatf("c%0d_out_valid", c));
        outputs += out_valid[c] === 1'b1;
      end
      expect_known(dut.acc_ready, "acc_ready");
      expect_known(dut.swap_overrun, "swap_overrun");
      expect_known(dut.err_valid, "err_valid");
      expect_known(dut.coef_bank, "coef_bank");
      expect_known(dut.coef_write, "coef_write");
      expect_known(dut.coef_swap, "coef_swap");
      expect_known(dut.acc_read, "acc_read");
      expect_known(dut.cfg_run, "cfg_run");
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking)
      expect_known({3'd0, reg_ack}, "reg_ack");
  end

  // SEQUENCE
  initial begin
    int value;
    $timeformat(-9, 1, " ns", 10);
    for (int c = 0; c < CARRIERS; c++) begin
      in_i[c] = '0;
      in_q[c] = '0;
      in_valid[c] = 1'b0;
    end

    repeat (CHECK_FROM_CYCLE) @(negedge clk);
    clk_checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM_CYCLE) @(negedge clk);
    rst_n = 1'b1;

    @(negedge reg_clk);
    reg_checking = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;

    repeat (STARTUP_CYCLES) @(negedge clk);

    // Samples on every carrier, then a register read
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      for (int c = 0; c < CARRIERS; c++) begin
        in_i[c] = 10'(64 * ((symbol + c) % 7) - 192);
        in_q[c] = 10'(48 * ((3 * symbol + c) % 9) - 200);
        in_valid[c] = 1'b1;
      end
      @(negedge clk);
      for (int c = 0; c < CARRIERS; c++)
        in_valid[c] = 1'b0;
      repeat (7) @(negedge clk);
    end

    @(negedge reg_clk);
    reg_addr = 10'h001;
    reg_req = 1'b1;
    value = 0;
    while (reg_ack !== 1'b1 && value < 100) begin
      @(negedge reg_clk);
      value++;
    end
    reg_req = 1'b0;
    repeat (20) @(negedge reg_clk);
    if (value >= 100) begin
      unknowns++;
      $display("FOUR STATE ERROR %0t: the STATUS read was not acknowledged", $realtime);
    end

    // The samples must have reached the outputs, or the run checked only an idle design
    if (outputs != CARRIERS * (SYMBOLS - 1)) begin
      unknowns++;
      $display("FOUR STATE ERROR %0t: %0d output symbols, expected %0d", $realtime, outputs,
               CARRIERS * (SYMBOLS - 1));
    end

    $display("four-state: %0d checks, %0d output symbols, %0d unknown", checks, outputs, unknowns);
    if (unknowns == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
