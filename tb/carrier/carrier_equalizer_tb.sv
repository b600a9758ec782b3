`timescale 1ns/1ps

module carrier_equalizer_tb;

  localparam int LANES = 2;
  localparam int TAPS_PER_LANE = 8;
  localparam int TAPS = LANES * TAPS_PER_LANE;
  localparam int SPACING = 8;
  localparam int LATENCY = 9;
  localparam int BLOCK = 32;
  localparam int BLOCKS = 6;                // blocks whose holding values are read
  localparam int LAST_SAMPLE = BLOCK * BLOCKS + 8;
  localparam int RESET_CYCLES = 10;
  localparam int CLEAR_CYCLES = 40;
  localparam int START_DELAY = 10;          // cfg_run high to x(-1)
  localparam real WATCHDOG_NS = 60000.0;

  // With every coefficient 0, y is 0, both decisions are 1 at QAM 1, and e is 16 on both axes
  localparam int QAM = 1;
  localparam int SAMPLE_I = 256;
  localparam int SAMPLE_Q = -384;
  localparam int DECISION = 1;
  localparam int ERROR = 16;

  // CLOCK AND PORTS
  real period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [9:0] in_i = '0;
  logic [9:0] in_q = '0;
  logic in_valid = 1'b0;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [5:0] out_dec_i;
  logic [5:0] out_dec_q;
  logic out_valid;
  logic coef_write = 1'b0;
  logic [6:0] coef_addr = '0;
  logic [15:0] coef_data = '0;
  logic coef_swap = 1'b0;
  logic coef_bank;
  logic swap_overrun;
  logic acc_ready;
  logic acc_read = 1'b0;
  logic [5:0] acc_addr = '0;
  logic [15:0] acc_data;
  logic err_valid;
  logic [5:0] err_i;
  logic [5:0] err_q;
  logic cfg_run = 1'b0;
  logic [2:0] cfg_qam = 3'(QAM);
  logic [3:0] cfg_step = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  carrier_equalizer dut (
    .in_i(in_i),
    .in_q(in_q),
    .in_valid(in_valid),
    .out_i(out_i),
    .out_q(out_q),
    .out_dec_i(out_dec_i),
    .out_dec_q(out_dec_q),
    .out_valid(out_valid),
    .coef_write(coef_write),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .coef_swap(coef_swap),
    .coef_bank(coef_bank),
    .swap_overrun(swap_overrun),
    .acc_ready(acc_ready),
    .acc_read(acc_read),
    .acc_addr(acc_addr),
    .acc_data(acc_data),
    .err_valid(err_valid),
    .err_i(err_i),
    .err_q(err_q),
    .cfg_run(cfg_run),
    .cfg_qam(cfg_qam),
    .cfg_step(cfg_step),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULTS
  string test_name;
  int errors = 0;
  int edge_count = 0;
  bit checking = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t edge %0d: %s", $realtime, edge_count, message);
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.273;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // SCHEDULE
  // Edges are counted from the first rising edge of clk, and every input is driven just after a falling edge,
  // so the next rising edge takes it.
  int first_offer;

  function automatic int offer_edge(int index);
    return first_offer + SPACING * (index + 1);
  endfunction

  function automatic int step_edge(int block);
    return offer_edge(BLOCK * block + 1);
  endfunction

  // The partition takes STEP at the edge that accepts x(32b+1). Each block below meets a change of cfg_step
  // one edge before, at or one edge after that edge.
  typedef struct {
    int edge_number;
    int value;
  } step_event_t;

  step_event_t step_events [$];

  function automatic int step_at(int edge_number);
    int value = 3;
    foreach (step_events[k])
      if (step_events[k].edge_number <= edge_number)
        value = step_events[k].value;
    return value;
  endfunction

  function automatic void plan_steps();
    step_events.push_back('{edge_number: step_edge(1), value: 5});
    step_events.push_back('{edge_number: step_edge(2) - 1, value: 1});
    step_events.push_back('{edge_number: step_edge(2), value: 5});
    step_events.push_back('{edge_number: step_edge(3), value: 2});
    step_events.push_back('{edge_number: step_edge(3) + 1, value: 5});
    step_events.push_back('{edge_number: step_edge(4) + 1, value: 4});
    step_events.push_back('{edge_number: step_edge(5) + 100, value: 7});
  endfunction

  // EXPECTED HOLDING VALUES
  // A(j) gains e(k) x3(k-j) for the 32 errors of a block. Samples before x(-1) count as zero, so tap j sees
  // 32 - max(0, j - 1) products in block 0 and 32 in every later block.
  int remainder [TAPS][2];

  function automatic int update_sample(int x);
    return x >>> 7;
  endfunction

  function automatic int product(int axis);
    int x3_i = update_sample(SAMPLE_I);
    int x3_q = update_sample(SAMPLE_Q);
    return axis == 0 ? ERROR * x3_i + ERROR * x3_q : ERROR * x3_i - ERROR * x3_q;
  endfunction

  function automatic int product_count(int block, int tap);
    if (block > 0 || tap < 2)
      return BLOCK;
    return BLOCK - (tap - 1);
  endfunction

  // u = A >>> s goes out, and A - u 2^s stays
  function automatic int split(int block, int tap, int axis);
    int total;
    int step_size;
    int value;
    step_size = step_at(step_edge(block));
    total = remainder[tap][axis] + product_count(block, tap) * product(axis);
    value = total >>> step_size;
    remainder[tap][axis] = total - (value <<< step_size);
    return value;
  endfunction

  // HOLDING ARRAY READS
  // acc_data is launched at the edge after the one that takes acc_read
  int blocks_read = 0;
  int values_read = 0;

  initial begin
    int expected [TAPS][2];
    int value;
    foreach (remainder[tap, axis])
      remainder[tap][axis] = 0;
    forever begin
      @(negedge clk);
      if (checking && acc_ready) begin
        if (blocks_read >= BLOCKS) begin
          fail("acc_ready after the last block");
        end else begin
          for (int tap = 0; tap < TAPS; tap++)
            for (int axis = 0; axis < 2; axis++)
              expected[tap][axis] = split(blocks_read, tap, axis);
          for (int lane = 0; lane < LANES; lane++)
            for (int tap = 0; tap < TAPS_PER_LANE; tap++)
              for (int axis = 0; axis < 2; axis++) begin
                #0.1;
                acc_read = 1'b1;
                acc_addr = {axis[0], lane[1:0], tap[2:0]};
                @(negedge clk);
                #0.1;
                acc_read = 1'b0;
                @(negedge clk);
                value = int'($signed(acc_data));
                values_read++;
                if (value != expected[TAPS_PER_LANE * lane + tap][axis])
                  fail($sformatf("block %0d (s = %0d) lane %0d tap %0d axis %0d: u = %0d, expected %0d", blocks_read,
                                 step_at(step_edge(blocks_read)), lane, tap, axis, value,
                                 expected[TAPS_PER_LANE * lane + tap][axis]));
              end
          blocks_read++;
        end
      end
    end
  end

  // OUTPUT CHECKS
  int accepted [$];
  int outputs_checked = 0;
  int errors_checked = 0;

  always @(negedge clk) begin
    if (checking) begin
      if (out_valid) begin
        if (accepted.size() == 0) begin
          fail("out_valid with no symbol due");
        end else begin
          int accept_edge;
          accept_edge = accepted.pop_front();
          if (edge_count - accept_edge != LATENCY)
            fail($sformatf("latency %0d cycles, expected %0d", edge_count - accept_edge, LATENCY));
          if (out_i !== '0 || out_q !== '0 || $signed(out_dec_i) != DECISION || $signed(out_dec_q) != DECISION)
            fail($sformatf("outputs y (%0d, %0d) d (%0d, %0d), expected y (0, 0) d (%0d, %0d)", $signed(out_i),
                           $signed(out_q), $signed(out_dec_i), $signed(out_dec_q), DECISION, DECISION));
          outputs_checked++;
        end
      end
      if (err_valid) begin
        if ($signed(err_i) != ERROR || $signed(err_q) != ERROR)
          fail($sformatf("error (%0d, %0d), expected (%0d, %0d)", $signed(err_i), $signed(err_q), ERROR, ERROR));
        errors_checked++;
      end
      if (coef_bank !== 1'b0)
        fail("coef_bank left bank 0 with no swap");
    end
  end

  task automatic step();
    @(negedge clk);
    #0.1;
  endtask

  task automatic finish_run();
    if (accepted.size() != 0)
      fail($sformatf("%0d symbols never came out", accepted.size()));
    if (blocks_read != BLOCKS)
      fail($sformatf("%0d blocks read, expected %0d", blocks_read, BLOCKS));
    $display("test %s: %0d outputs, %0d error values, %0d holding values in %0d blocks", test_name, outputs_checked,
             errors_checked, values_read, blocks_read);
    if (outputs_checked == 0 || values_read == 0)
      fail("nothing was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // SEQUENCE
  initial begin
    int index;
    int upcoming;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "step_sampling";
    if (test_name != "step_sampling") begin
      fail({"unknown test ", test_name});
      finish_run();
    end

    // Reset, then zero coefficients in both banks of every lane while the carrier is stopped
    repeat (RESET_CYCLES) step();
    rst_n = 1'b1;
    step();
    checking = 1'b1;
    for (int word = 0; word < 2 * 2 * 4 * TAPS_PER_LANE; word++) begin
      if (word[4:3] < LANES) begin
        coef_addr = word[6:0];
        coef_data = '0;
        coef_write = 1'b1;
        step();
        coef_write = 1'b0;
        step();
      end
    end
    repeat (CLEAR_CYCLES) step();

    // Run, with one sample every 8 cycles from x(-1)
    cfg_run = 1'b1;
    first_offer = edge_count + 1 + START_DELAY;
    plan_steps();
    index = -1;
    while (index <= LAST_SAMPLE) begin
      upcoming = edge_count + 1;
      cfg_step = 4'(step_at(upcoming));
      in_valid = upcoming == offer_edge(index);
      in_i = in_valid ? 10'(SAMPLE_I) : 10'($urandom);
      in_q = in_valid ? 10'(SAMPLE_Q) : 10'($urandom);
      if (in_valid) begin
        if (index >= 0)
          accepted.push_back(upcoming);
        index++;
      end
      step();
    end
    in_valid = 1'b0;

    while (blocks_read < BLOCKS || accepted.size() != 0)
      step();
    repeat (LATENCY + 2) step();
    finish_run();
  end

endmodule
