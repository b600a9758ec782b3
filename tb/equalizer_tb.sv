`timescale 1ns/1ps

module equalizer_tb;

  localparam int CARRIERS = 4;
  localparam int TAPS = 16;
  localparam int LATENCY = 9;
  localparam int LATENCY_LIMIT = 16;
  localparam int REGISTER_TIMEOUT = 24;     // reg_clk cycles, synchronizers plus 8 clk cycles
  localparam int MEMORY_TIMEOUT = 420;      // reg_clk cycles, 1,000 clk cycles plus synchronizers
  localparam int CHECK_FROM_EDGE = 10;
  localparam real ACK_AFTER_RESET_NS = 40.0;
  localparam int WAITING_LEAD_EDGES = 7;    // two reg_clk cycles before rst_n rises
  localparam int POLL_FROM_EDGE = 400;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 3.3;
  localparam real WATCHDOG_NS = 1.0e6;
  localparam real ALIGN_FROM_NS = 2.5;      // first timed request's reg_clk edge after its clk edge
  localparam real ALIGN_TO_NS = 4.5;
  localparam real EDGE_CLEARANCE_NS = 1.0;  // least distance of a timed request's reg_clk edge from clk edges

  localparam int ADDRESS_CARRIER = 'h010;
  localparam int ADDRESS_COEF = 'h200;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // SAMPLE AND OUTPUT PORTS
  logic [9:0] in_i [CARRIERS];
  logic [9:0] in_q [CARRIERS];
  logic in_valid [CARRIERS];
  logic [11:0] out_i [CARRIERS];
  logic [11:0] out_q [CARRIERS];
  logic [5:0] out_dec_i [CARRIERS];
  logic [5:0] out_dec_q [CARRIERS];
  logic out_valid [CARRIERS];

  // REGISTER PORT
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;

  // SCAN AND TEST MODE
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [17:0] scan_in = '0;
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULTS
  string test_name;
  int errors = 0;
  int notes = 0;
  int edge_count = 0;
  int first_edge = 0;                       // global number of edge 1 after the last rst_n
  bit checking = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t edge %0d: %s", $realtime, edge_count, message);
  endfunction

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.273;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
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

  // EXPECTED OUTPUTS
  typedef struct {
    int accept_edge;
    int symbol;
    int y_i;
    int y_q;
    int d_i;
    int d_q;
    bit figure;
  } expected_t;

  expected_t expected [CARRIERS][$];
  bit held [CARRIERS];
  logic [11:0] held_i [CARRIERS];
  logic [11:0] held_q [CARRIERS];
  logic [5:0] held_dec_i [CARRIERS];
  logic [5:0] held_dec_q [CARRIERS];
  int max_latency = 0;
  int outputs_checked = 0;
  int figure_first [CARRIERS];
  int figure_last [CARRIERS];
  int figure_count [CARRIERS];

  function automatic int sign12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sign6(logic [5:0] value);
    return int'($signed(value));
  endfunction

  // OUTPUT CHECKER
  // While rst_n is low every output reads 0, and afterwards it keeps 0 until the first new symbol. The reset at
  // the start is not checked, because rst_n is low from time 0 and gives no edge to the asynchronous resets.
  bit reset_falling = 1'b0;

  always @(negedge clk) begin
    if (checking && reset_falling && !rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (out_valid[c] !== 1'b0 || out_i[c] !== '0 || out_q[c] !== '0 || out_dec_i[c] !== '0 ||
            out_dec_q[c] !== '0)
          fail($sformatf("carrier %0d: outputs not at their reset values while rst_n is low", c));
        held[c] = 1'b1;
        held_i[c] = '0;
        held_q[c] = '0;
        held_dec_i[c] = '0;
        held_dec_q[c] = '0;
      end
    end else if (checking) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (out_valid[c]) begin
          if (expected[c].size() == 0) begin
            fail($sformatf("carrier %0d: out_valid with no symbol due", c));
          end else begin
            expected_t e;
            int latency;
            e = expected[c].pop_front();
            latency = edge_count - e.accept_edge;
            if (latency > max_latency)
              max_latency = latency;
            if (latency != LATENCY)
              fail($sformatf("carrier %0d symbol %0d: latency %0d cycles, expected %0d", c, e.symbol, latency,
                             LATENCY));
            if (sign12(out_i[c]) != e.y_i || sign12(out_q[c]) != e.y_q || sign6(out_dec_i[c]) != e.d_i ||
                sign6(out_dec_q[c]) != e.d_q)
              fail($sformatf("carrier %0d symbol %0d: y (%0d, %0d) d (%0d, %0d), expected y (%0d, %0d) d (%0d, %0d)",
                             c, e.symbol, sign12(out_i[c]), sign12(out_q[c]), sign6(out_dec_i[c]),
                             sign6(out_dec_q[c]), e.y_i, e.y_q, e.d_i, e.d_q));
            if (e.figure) begin
              if (figure_count[c] == 0)
                figure_first[c] = edge_count;
              figure_last[c] = edge_count;
              figure_count[c]++;
            end
            outputs_checked++;
          end
          held[c] = 1'b1;
          held_i[c] = out_i[c];
          held_q[c] = out_q[c];
          held_dec_i[c] = out_dec_i[c];
          held_dec_q[c] = out_dec_q[c];
        end else begin
          if (held[c] && (out_i[c] != held_i[c] || out_q[c] != held_q[c] || out_dec_i[c] != held_dec_i[c] ||
                          out_dec_q[c] != held_dec_q[c]))
            fail($sformatf("carrier %0d: outputs changed between valid pulses", c));
          if (expected[c].size() != 0 && edge_count > expected[c][0].accept_edge + LATENCY_LIMIT) begin
            fail($sformatf("carrier %0d symbol %0d: no output by edge %0d", c, expected[c][0].symbol,
                           expected[c][0].accept_edge + LATENCY_LIMIT));
            void'(expected[c].pop_front());
          end
        end
      end
    end
  end

  // REGISTER OPERATIONS
  typedef enum int {
    OP_WRITE,
    OP_READ,
    OP_COEF,
    OP_MSE,
    OP_RESET_ACCESS,
    OP_PORT_RESET,
    OP_HELD_RESET,
    OP_CROSSING_RESET,
    OP_EITHER,
    OP_OUTCOME,
    OP_PORT_RESET_READ
  } op_kind_t;

  typedef struct {
    op_kind_t kind;
    int address;
    int carrier;
    int tap;
    int data;
    int expect_a;
    int expect_b;
    int deadline;                           // global edge, 0 for none
    int mode;                               // access across rst_n: 0 raised after it, 1 during it
    bit write;
    int offset;                             // reg_clk cycles from the request to reg_rst_n
    int next_address;                       // write raised as reg_rst_n ends
    int next_data;
    int hold;                               // reg_clk cycles with reg_req high after reg_ack, -1 for random
    int low;                                // clk cycles of an rst_n pulse
    int delay;                              // ns from the request to rst_n
    int start;                              // ns from a falling reg_clk edge to a short reg_rst_n pulse
    int width;                              // ns of that pulse, 0 for three reg_clk cycles
    bit test;                               // test_mode during the access
    real raise_time;                        // ns, 0 for as soon as the host is free
    int masks [CARRIERS];                   // bits that differ where a carrier's read returned the older sum
  } op_t;

  op_t operations [$];
  int operations_pushed = 0;
  int operations_done = 0;
  bit poll_enable = 1'b0;

  // Model histories for values polled during traffic
  int history_re [CARRIERS][TAPS][$];
  int history_im [CARRIERS][TAPS][$];
  int history_mse [CARRIERS][$];
  int history_position [CARRIERS][TAPS];
  int mse_position [CARRIERS];
  int polls_done = 0;

  function automatic bit is_memory(int address);
    return address >= ADDRESS_COEF;
  endfunction

  function automatic int sign24(int value);
    return (value & 'h800000) != 0 ? (value | 32'hFF000000) : (value & 'hFFFFFF);
  endfunction

  // MSE_NEW SWEEPS
  // A sweep moves a window's end by one clk cycle from point to point against a read of MSE_LOW or a RESTART
  // write. Each point records whether the carrier's older sum was read, and later reads expect the register
  // values of that outcome.
  bit older [CARRIERS];
  bit outcomes [CARRIERS][$];

  function automatic int outcome_value(op_t op);
    int value = op.expect_a;
    for (int c = 0; c < CARRIERS; c++)
      if (older[c])
        value ^= op.masks[c];
    return value;
  endfunction

  // Across a sweep the newer sum is read up to one point and the older sum from the next point on.
  function automatic void end_sweep(int carrier);
    int changes = 0;
    int older_points = 0;
    string points = "";
    for (int k = 0; k < outcomes[carrier].size(); k++) begin
      points = {points, outcomes[carrier][k] ? "o" : "n"};
      older_points += outcomes[carrier][k];
      if (k > 0 && outcomes[carrier][k] != outcomes[carrier][k - 1])
        changes++;
    end
    $display("sweep of carrier %0d: %s (n newer sum, o older sum)", carrier, points);
    if (older_points == 0 || older_points == outcomes[carrier].size() || changes != 1 || outcomes[carrier][0])
      fail($sformatf("carrier %0d: sweep outcomes %s, expected the newer sum and then the older sum", carrier,
                     points));
    outcomes[carrier].delete();
  endfunction

  // TIMED REQUESTS
  // The front end passes a request on at its second rising reg_clk edge after reg_req rises, and the clk side
  // takes it at the next clk edge. Timed requests are raised so that this reg_clk edge falls inside a given clk
  // cycle and clear of its edges, because only then does the access reach the clk domain in the same cycle of
  // the segment in every run, whatever the drift between the two clocks.
  real clk_rise_time = 0.0;
  real clk_rise_period = 0.0;
  real reg_rise_time = 0.0;

  always @(posedge clk) begin
    if (clk_rise_time > 0.0)
      clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_rise_time = $realtime;
  end

  // Time of the first rising reg_clk edge after a given clk edge, and its distance from that clk edge
  function automatic real reg_rise_after_edge(int edge_number, output real rise);
    real clk_time;
    clk_time = clk_rise_time + (edge_number - edge_count) * clk_rise_period;
    rise = reg_rise_time;
    while (rise <= clk_time)
      rise += REG_PERIOD_NS;
    return rise - clk_time;
  endfunction

  task automatic raise_at(op_t op, string what);
    if (op.raise_time == 0.0)
      return;
    if ($realtime > op.raise_time + 0.01)
      fail($sformatf("%s: the host was free only %0.1f ns after the timed request was due", what,
                     $realtime - op.raise_time));
    while ($realtime < op.raise_time - 0.01)
      @(negedge reg_clk);
  endtask

  task automatic wait_ack(input bit level, input int limit, input string what, output bit ok);
    int count = 0;
    ok = 1'b1;
    while (reg_ack !== level) begin
      @(negedge reg_clk);
      if (rst_n)
        count++;
      if (count > limit) begin
        fail($sformatf("%s: reg_ack did not go %0d within %0d reg_clk cycles", what, level, limit));
        ok = 1'b0;
        return;
      end
    end
  endtask

  task automatic access(input bit write, input int address, input int data, output int rdata, output bit ok,
                        input int hold = -1);
    string what;
    what = $sformatf("%s 0x%03h", write ? "write" : "read", address);
    reg_addr = address[9:0];
    reg_write = write;
    reg_wdata = data[15:0];
    reg_req = 1'b1;
    @(negedge reg_clk);
    wait_ack(1'b1, is_memory(address) ? MEMORY_TIMEOUT : REGISTER_TIMEOUT, what, ok);
    rdata = int'(reg_rdata);
    if (ok)
      repeat (hold >= 0 ? hold : $urandom_range(0, 3)) @(negedge reg_clk);
    reg_req = 1'b0;
    if (ok) begin
      @(negedge reg_clk);
      wait_ack(1'b0, REGISTER_TIMEOUT, what, ok);
    end
  endtask

  task automatic read_register(input int address, output int value, output bit ok);
    access(1'b0, address, 0, value, ok);
  endtask

  task automatic read_coef(input int carrier, input int tap, output int real_part, output int imaginary_part,
                           output bit ok);
    int base;
    int halves [4];
    bit step_ok;
    base = ADDRESS_COEF + 4 * (32 * carrier + tap);
    ok = 1'b1;
    for (int half = 0; half < 4; half++) begin
      read_register(base + half, halves[half], step_ok);
      ok &= step_ok;
    end
    for (int half = 1; half < 4; half += 2)
      if (halves[half][15:8] != {8{halves[half][7]}})
        fail($sformatf("coefficient %0d of carrier %0d: high half 0x%04h does not extend its sign", tap, carrier,
                       halves[half]));
    real_part = sign24((halves[1] & 'hFF) << 16 | halves[0]);
    imaginary_part = sign24((halves[3] & 'hFF) << 16 | halves[2]);
  endtask

  task automatic read_mse(input int carrier, output int value, output bit ok);
    int low;
    int high;
    bit step_ok;
    read_register(ADDRESS_CARRIER + 16 * carrier + 3, low, ok);
    read_register(ADDRESS_CARRIER + 16 * carrier + 4, high, step_ok);
    ok &= step_ok;
    value = high << 16 | low;
  endtask

  task automatic check_deadline(op_t op, string what);
    if (op.deadline != 0 && edge_count > op.deadline)
      fail($sformatf("%s: completed at edge %0d, after edge %0d that the vectors rely on", what, edge_count,
                     op.deadline));
  endtask

  task automatic run_operation(op_t op);
    int value;
    int real_part;
    int imaginary_part;
    bit ok;
    case (op.kind)
      OP_WRITE: begin
        raise_at(op, $sformatf("write 0x%03h", op.address));
        access(1'b1, op.address, op.data, value, ok, op.hold);
        check_deadline(op, $sformatf("write 0x%03h", op.address));
      end
      OP_READ: begin
        read_register(op.address, value, ok);
        if (ok && value != op.expect_a)
          fail($sformatf("read 0x%03h: 0x%04h, expected 0x%04h", op.address, value, op.expect_a));
        check_deadline(op, $sformatf("read 0x%03h", op.address));
      end
      OP_COEF: begin
        read_coef(op.carrier, op.tap, real_part, imaginary_part, ok);
        if (ok && (real_part != op.expect_a || imaginary_part != op.expect_b))
          fail($sformatf("carrier %0d tap %0d: master coefficient (%0d, %0d), expected (%0d, %0d)", op.carrier,
                         op.tap, real_part, imaginary_part, op.expect_a, op.expect_b));
      end
      OP_MSE: begin
        read_mse(op.carrier, value, ok);
        if (ok && value != op.expect_a)
          fail($sformatf("carrier %0d: MSE %0d, expected %0d", op.carrier, value, op.expect_a));
      end
      OP_RESET_ACCESS: reset_access(op);
      OP_PORT_RESET: port_reset(op);
      OP_HELD_RESET: held_reset_write(op);
      OP_CROSSING_RESET: crossing_reset_write(op);
      OP_EITHER: begin
        raise_at(op, $sformatf("read 0x%03h", op.address));
        read_register(op.address, value, ok);
        if (ok && value != op.expect_a && value != op.expect_b)
          fail($sformatf("read 0x%03h: 0x%04h, expected the older sum 0x%04h or the newer 0x%04h", op.address,
                         value, op.expect_a, op.expect_b));
        older[op.carrier] = value == op.expect_a;
        outcomes[op.carrier].push_back(older[op.carrier]);
      end
      OP_OUTCOME: begin
        read_register(op.address, value, ok);
        if (ok && value != outcome_value(op))
          fail($sformatf("read 0x%03h: 0x%04h, expected 0x%04h where the older sum came back for carriers %0d%0d%0d%0d",
                         op.address, value, outcome_value(op), older[3], older[2], older[1], older[0]));
      end
      OP_PORT_RESET_READ: port_reset_read(op);
      default: fail("unknown register operation");
    endcase
  endtask

  // A read raised in the first reg_clk cycle after rst_n rises (mode 0), or a read or write raised while rst_n is
  // low (mode 1). It must complete after the reset on the reset values. A write raised at least two reg_clk
  // cycles before rst_n rises is performed before the start-up latches MAIN_TAP.
  task automatic reset_access(op_t op);
    int value;
    bit ok;
    int start;
    string what;
    what = $sformatf("%s 0x%03h", op.write ? "write" : "read", op.address);
    if (op.mode == 0) begin
      while (!rst_n)
        @(negedge reg_clk);
    end else if (rst_n) begin
      fail({what, " across rst_n: rst_n is already high"});
    end else if (op.write && first_edge - edge_count < WAITING_LEAD_EDGES) begin
      fail({what, " across rst_n: raised less than two reg_clk cycles before rst_n rises"});
    end
    reg_addr = op.address[9:0];
    reg_write = op.write;
    reg_wdata = op.data[15:0];
    reg_req = 1'b1;
    start = edge_count;
    @(negedge reg_clk);
    while (!rst_n) begin
      if (reg_ack)
        fail({what, " acknowledged while rst_n is low"});
      @(negedge reg_clk);
    end
    wait_ack(1'b1, is_memory(op.address) ? MEMORY_TIMEOUT : REGISTER_TIMEOUT + 8, {what, " after rst_n"}, ok);
    value = int'(reg_rdata);
    reg_req = 1'b0;
    if (ok && !op.write && value != op.expect_a)
      fail($sformatf("read 0x%03h raised at edge %0d across rst_n: 0x%04h, expected the reset value 0x%04h",
                     op.address, start, value, op.expect_a));
    @(negedge reg_clk);
    wait_ack(1'b0, REGISTER_TIMEOUT, {what, " after rst_n"}, ok);
  endtask

  // An access is raised, reg_rst_n pulses a given number of reg_clk cycles later, and a write raised in the
  // first reg_clk cycle after the pulse must complete and read back.
  task automatic port_reset(op_t op);
    int value;
    bit ok;
    bit acknowledged = 1'b0;
    test_mode = op.test;
    reg_addr = op.address[9:0];
    reg_write = op.write;
    reg_wdata = op.data[15:0];
    reg_req = 1'b1;
    repeat (op.offset) begin
      @(negedge reg_clk);
      acknowledged |= reg_ack;
    end
    if (acknowledged && op.offset > 8 && is_memory(op.address)) begin
      notes++;
      $display("BENCH NOTE edge %0d: the master-memory access was acknowledged before reg_rst_n fell", edge_count);
    end
    reg_req = 1'b0;
    if (op.width == 0) begin
      reg_rst_n = 1'b0;
      repeat (3) begin
        @(negedge reg_clk);
        if (reg_ack)
          fail("reg_ack high while reg_rst_n is low");
      end
      reg_rst_n = 1'b1;
    end else begin
      #(op.start);
      reg_rst_n = 1'b0;
      #(op.width);
      if (reg_ack)
        fail($sformatf("reg_ack high during a %0d ns reg_rst_n pulse", op.width));
      reg_rst_n = 1'b1;
      @(negedge reg_clk);
      if (reg_ack)
        fail($sformatf("reg_ack high after a %0d ns reg_rst_n pulse", op.width));
    end
    reg_addr = op.next_address[9:0];
    reg_write = 1'b1;
    reg_wdata = op.next_data[15:0];
    reg_req = 1'b1;
    @(negedge reg_clk);
    wait_ack(1'b1, MEMORY_TIMEOUT, "write after reg_rst_n", ok);
    reg_req = 1'b0;
    if (ok) begin
      @(negedge reg_clk);
      wait_ack(1'b0, REGISTER_TIMEOUT, "write after reg_rst_n", ok);
    end
    read_register(op.next_address, value, ok);
    if (ok && value != op.next_data)
      fail($sformatf("write 0x%03h in the first cycle after reg_rst_n: reads 0x%04h, expected 0x%04h",
                     op.next_address, value, op.next_data));
    test_mode = 1'b0;
  endtask

  // reg_rst_n pulses for three reg_clk cycles with no request up, and a read raised in the first reg_clk cycle
  // after it must return the value that the reset left.
  task automatic port_reset_read(op_t op);
    int value;
    bit ok;
    reg_rst_n = 1'b0;
    repeat (3) begin
      @(negedge reg_clk);
      if (reg_ack)
        fail("reg_ack high while reg_rst_n is low");
    end
    reg_rst_n = 1'b1;
    read_register(op.address, value, ok);
    if (ok && value != op.expect_a)
      fail($sformatf("read 0x%03h in the first cycle after reg_rst_n: 0x%04h, expected 0x%04h", op.address, value,
                     op.expect_a));
  endtask

  // A write whose reg_req stays high while rst_n pulses just after its acknowledge. The front end must not
  // offer it to the clk side again, so the write is not performed a second time after the reset, and reg_ack
  // stays high until reg_req falls.
  task automatic held_reset_write(op_t op);
    bit ok;
    string what;
    what = $sformatf("write 0x%03h held through rst_n", op.address);
    if (!rst_n)
      fail({what, ": rst_n is already low"});
    reg_addr = op.address[9:0];
    reg_write = 1'b1;
    reg_wdata = op.data[15:0];
    reg_req = 1'b1;
    @(negedge reg_clk);
    wait_ack(1'b1, REGISTER_TIMEOUT, what, ok);
    if (ok) begin
      @(negedge clk);
      #0.1;
      first_edge = edge_count + 1 + op.low;
      fork
        pulse_reset(op.low);
      join_none
      wait (rst_n == 1'b0);
      wait (rst_n == 1'b1);
      repeat (op.hold) @(negedge reg_clk);
    end
    reg_req = 1'b0;
    if (ok) begin
      @(negedge reg_clk);
      wait_ack(1'b0, REGISTER_TIMEOUT, what, ok);
    end
  endtask

  // A write with rst_n falling op.delay ns after reg_req rises. If reg_ack rises before rst_n rises, in the
  // 40 ns after the fall included, the write was performed before the reset and is lost with it (the register
  // reads op.expect_a). Otherwise it waits and is performed after the reset (op.expect_b).
  real ack_rise_time = 0.0;
  int crossing_writes = 0;
  int crossing_late_acks = 0;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
  end

  task automatic crossing_reset_write(op_t op);
    int value;
    int expected;
    bit ok;
    bit acknowledged;
    real fall_time;
    real rise_time;
    string what;
    what = $sformatf("write 0x%03h with rst_n falling %0d ns after reg_req", op.address, op.delay);
    if (!rst_n)
      fail({what, ": rst_n is already low"});
    ack_rise_time = 0.0;
    reg_addr = op.address[9:0];
    reg_write = 1'b1;
    reg_wdata = op.data[15:0];
    reg_req = 1'b1;
    fork
      begin
        #(op.delay);
        fall_time = $realtime;
        reset_falling = rst_n;
        rst_n = 1'b0;
        #(op.low * period_ns);
        @(negedge clk);
        #0.1;
        rst_n = 1'b1;
        rise_time = $realtime;
        first_edge = edge_count + 1;
      end
      begin
        @(negedge reg_clk);
        wait_ack(1'b1, REGISTER_TIMEOUT + 8, what, ok);
        reg_req = 1'b0;
        if (ok) begin
          @(negedge reg_clk);
          wait_ack(1'b0, REGISTER_TIMEOUT, what, ok);
        end
      end
    join
    acknowledged = ack_rise_time > 0.0 && ack_rise_time < rise_time;
    crossing_writes++;
    if (acknowledged && ack_rise_time > fall_time)
      crossing_late_acks++;
    expected = acknowledged ? op.expect_a : op.expect_b;
    read_register(op.address, value, ok);
    if (ok && value != expected)
      fail($sformatf("%s, acknowledged %0s rst_n rose: reads 0x%04h, expected 0x%04h", what,
                     acknowledged ? "before" : "after", value, expected));
  endtask

  // POLLS OF WIDE REGISTERS
  int poll_carrier = 0;
  int poll_tap = 0;
  int mse_polls [CARRIERS];

  task automatic poll();
    int real_part;
    int imaginary_part;
    int value;
    bit ok;
    bit found;
    if (polls_done % 4 == 3) begin
      read_mse(poll_carrier, value, ok);
      found = value == 0 && mse_position[poll_carrier] == 0;
      for (int k = mse_position[poll_carrier]; ok && !found && k < history_mse[poll_carrier].size(); k++)
        if (history_mse[poll_carrier][k] == value) begin
          found = 1'b1;
          mse_position[poll_carrier] = k;
        end
      if (ok && !found)
        fail($sformatf("carrier %0d: polled MSE %0d is no window sum of the model at or after window %0d",
                       poll_carrier, value, mse_position[poll_carrier]));
      mse_polls[poll_carrier]++;
    end else begin
      read_coef(poll_carrier, poll_tap, real_part, imaginary_part, ok);
      found = 1'b0;
      for (int k = history_position[poll_carrier][poll_tap];
           ok && !found && k < history_re[poll_carrier][poll_tap].size(); k++)
        if (history_re[poll_carrier][poll_tap][k] == real_part &&
            history_im[poll_carrier][poll_tap][k] == imaginary_part) begin
          found = 1'b1;
          history_position[poll_carrier][poll_tap] = k;
        end
      if (ok && !found)
        fail($sformatf("carrier %0d tap %0d: polled coefficient (%0d, %0d) is no value of the model at or after update %0d",
                       poll_carrier, poll_tap, real_part, imaginary_part,
                       history_position[poll_carrier][poll_tap]));
      poll_tap = (poll_tap + 5) % TAPS;
    end
    polls_done++;

    // Every fourth poll reads an MSE sum, so the carrier moves on by one more after each group of four. Both
    // kinds of poll then reach every carrier.
    poll_carrier = (poll_carrier + 1 + int'(polls_done % 4 == 0)) % CARRIERS;
  endtask

  // REGISTER PORT HOST
  // The host leaves 0 to 2 idle reg_clk cycles between accesses, so a request may rise in the cycle in which
  // it sees reg_ack low.
  initial begin
    op_t op;
    @(negedge reg_clk);
    forever begin
      if (reg_rst_n && operations.size() != 0) begin
        op = operations.pop_front();
        run_operation(op);
        operations_done++;
      end else if (reg_rst_n && poll_enable && rst_n && edge_count - first_edge >= POLL_FROM_EDGE) begin
        poll();
      end else begin
        @(negedge reg_clk);
      end
      repeat ($urandom_range(0, 2)) @(negedge reg_clk);
    end
  end

  function automatic void push(op_t op);
    operations.push_back(op);
    operations_pushed++;
  endfunction

  // REGISTER PORT PROTOCOL
  // Sampled at the rising edge, where the host's signals are stable and reg_ack still holds its old value, so a
  // change of reg_ack is seen one edge after it and judged against rst_n as it was at that edge. While rst_n is
  // low reg_ack may rise only within 40 ns of the fall, for a request that was up as it fell. A reg_rst_n pulse
  // shorter than a cycle can fall between two edges, so the pulses since the last edge are counted.
  real reset_fall_time = 0.0;
  logic request_at_fall = 1'b0;
  int port_resets = 0;
  logic ack_before = 1'b0;
  logic rst_before = 1'b0;
  logic req_before = 1'b0;
  logic write_before = 1'b0;
  logic [15:0] rdata_before = '0;

  always @(posedge reg_clk) begin
    if (checking) begin
      if (!reg_rst_n) begin
        if (reg_ack && !ack_before)
          fail("reg_ack rose while reg_rst_n is low");
      end else begin
        if (reg_ack && !ack_before && !req_before)
          fail("reg_ack rose with no request");
        if (reg_ack && !ack_before && !rst_before &&
            (ack_rise_time - reset_fall_time > ACK_AFTER_RESET_NS || !request_at_fall))
          fail($sformatf("reg_ack rose while rst_n is low, %0.1f ns after its fall",
                         ack_rise_time - reset_fall_time));
        if (!reg_ack && ack_before && req_before && port_resets == 0)
          fail("reg_ack fell while the request is high");
        if (reg_ack && ack_before && !write_before && reg_rdata != rdata_before)
          fail("reg_rdata changed while reg_ack is high");
      end
    end
    port_resets = 0;
    ack_before = reg_ack;
    rst_before = rst_n;
    req_before = reg_req;
    write_before = reg_write;
    rdata_before = reg_rdata;
  end

  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    request_at_fall = reg_req;
  end

  always @(negedge reg_rst_n) begin
    port_resets++;
  end

  // VECTORS
  int vectors;
  string opcode;

  function automatic int next_value();
    int value;
    if ($fscanf(vectors, "%d", value) != 1) begin
      fail("vectors: malformed line");
      return 0;
    end
    return value;
  endfunction

  task automatic step();
    @(negedge clk);
    #0.1;
  endtask

  task automatic idle_inputs();
    for (int c = 0; c < CARRIERS; c++) begin
      in_valid[c] = 1'b0;
      in_i[c] = 10'($urandom);
      in_q[c] = 10'($urandom);
    end
  endtask

  task automatic pulse_reset(int low);
    reset_falling = rst_n;
    rst_n = 1'b0;
    repeat (low) @(negedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic wait_operations();
    while (operations_done != operations_pushed)
      @(negedge clk);
  endtask

  // Segment events are read one line ahead, and each applies just after the falling edge before its edge.
  typedef struct {
    string code;
    int edge_number;
    int values [10];
  } event_t;

  function automatic void read_event(output event_t ev);
    int count;
    ev.code = "";
    if ($fscanf(vectors, "%s", ev.code) != 1) begin
      fail("vectors: segment ends without E");
      ev.code = "E";
      ev.edge_number = 0;
      return;
    end
    case (ev.code)
      "o": count = 10;
      "r": count = 2;
      "w", "x", "a": count = 4;
      "v": count = 3;
      "t": count = 2;
      "g": count = 10;
      "k": count = 6;
      "j": count = 4;
      "u": count = 3;
      "E": count = 1;
      default: begin
        fail({"vectors: unknown event ", ev.code});
        count = 1;
      end
    endcase
    ev.edge_number = next_value();
    for (int k = 1; k < count; k++)
      ev.values[k] = next_value();
  endfunction

  task automatic run_segment(int minimum, bit polls, bit figure, int align);
    event_t ev;
    int base;
    int current = 0;
    op_t op;
    real phase;
    real rise;
    if (minimum > 0)
      while (edge_count + 2 - first_edge < minimum)
        step();
    step();

    // A segment with timed requests starts where the first of them finds a reg_clk edge in the middle of its
    // clk cycle. Four reg_clk cycles last 11 clk cycles to within a few picoseconds, so later requests at
    // multiples of 11 cycles also find their reg_clk edges clear of the clk edges.
    if (align > 0) begin
      phase = reg_rise_after_edge(edge_count + 1 + align, rise);
      while (phase < ALIGN_FROM_NS || phase >= ALIGN_TO_NS) begin
        step();
        phase = reg_rise_after_edge(edge_count + 1 + align, rise);
      end
    end
    base = edge_count + 1;
    poll_enable = polls;
    read_event(ev);
    forever begin
      idle_inputs();
      while (ev.code != "E" && ev.edge_number == current) begin
        op.raise_time = 0.0;
        case (ev.code)
          "o": begin
            int c;
            c = ev.values[1];
            in_i[c] = 10'(ev.values[2]);
            in_q[c] = 10'(ev.values[3]);
            in_valid[c] = 1'b1;
            if (ev.values[4] == 2)
              expected[c].push_back('{accept_edge: base + current, symbol: ev.values[5], y_i: ev.values[6],
                                      y_q: ev.values[7], d_i: ev.values[8], d_q: ev.values[9], figure: figure});
          end
          "r": begin
            first_edge = base + current + ev.values[1];
            fork
              pulse_reset(ev.values[1]);
            join_none
          end
          "t": test_mode = ev.values[1][0];
          "w", "x": begin
            op.kind = ev.code == "w" ? OP_WRITE : OP_READ;
            op.hold = -1;
            op.address = ev.values[1];
            op.data = ev.values[2];
            op.expect_a = ev.values[2];
            op.deadline = base + ev.values[3];
            push(op);
          end
          "a": begin
            op.kind = OP_RESET_ACCESS;
            op.write = 1'b0;
            op.address = ev.values[1];
            op.expect_a = ev.values[2];
            op.mode = ev.values[3];
            op.deadline = 0;
            push(op);
          end
          "v": begin
            op.kind = OP_RESET_ACCESS;
            op.write = 1'b1;
            op.address = ev.values[1];
            op.data = ev.values[2];
            op.mode = 1;
            op.deadline = 0;
            push(op);
          end
          "g": begin
            op.kind = OP_PORT_RESET;
            op.address = ev.values[1];
            op.write = ev.values[2][0];
            op.data = ev.values[3];
            op.offset = ev.values[4];
            op.next_address = ev.values[5];
            op.next_data = ev.values[6];
            op.start = ev.values[7];
            op.width = ev.values[8];
            op.test = ev.values[9][0];
            op.deadline = 0;
            push(op);
          end
          "k", "j": begin
            int request_edge;
            request_edge = ev.code == "k" ? ev.values[4] : ev.values[3];
            phase = reg_rise_after_edge(base + request_edge, rise);
            if (phase < EDGE_CLEARANCE_NS || phase > clk_rise_period - EDGE_CLEARANCE_NS)
              fail($sformatf("vectors: timed request at segment edge %0d finds reg_clk %0.3f ns after the clk edge",
                             request_edge, phase));
            op.raise_time = rise - 1.5 * REG_PERIOD_NS;
            op.address = ev.values[1];
            op.deadline = 0;
            if (ev.code == "k") begin
              op.kind = OP_EITHER;
              op.expect_a = ev.values[2];
              op.expect_b = ev.values[3];
              op.carrier = ev.values[5];
            end else begin
              op.kind = OP_WRITE;
              op.data = ev.values[2];
              op.hold = -1;
            end
            push(op);
          end
          "u": begin
            op.kind = OP_PORT_RESET_READ;
            op.address = ev.values[1];
            op.expect_a = ev.values[2];
            op.deadline = 0;
            push(op);
          end
          default: ;
        endcase
        read_event(ev);
      end
      if (ev.code != "E" && ev.edge_number < current)
        fail("vectors: events out of order");
      if (ev.code == "E" && ev.edge_number <= current)
        break;
      step();
      current++;
    end
    poll_enable = 1'b0;
  endtask

  task automatic run_hold_operation(op_t op);
    op.deadline = 0;
    push(op);
    wait_operations();
  endtask

  task automatic finish_run();
    real symbol_cycles = 0.0;
    for (int c = 0; c < CARRIERS; c++)
      if (expected[c].size() != 0)
        fail($sformatf("carrier %0d: %0d symbols never came out", c, expected[c].size()));
    for (int c = 0; c < CARRIERS; c++)
      if (figure_count[c] > 1 && real'(figure_last[c] - figure_first[c]) / (figure_count[c] - 1) > symbol_cycles)
        symbol_cycles = real'(figure_last[c] - figure_first[c]) / (figure_count[c] - 1);
    if (symbol_cycles > 0.0)
      $display("FIGURE symbol_cycles %0.2f", symbol_cycles);
    if (outputs_checked > 0)
      $display("FIGURE latency_cycles %0d", max_latency);
    $display("test %s: %0d outputs, %0d polls, %0d register operations, %0d notes", test_name, outputs_checked,
             polls_done, operations_done, notes);
    if (polls_done > 0) begin
      $display("MSE polls by carrier: %0d %0d %0d %0d", mse_polls[0], mse_polls[1], mse_polls[2], mse_polls[3]);
      for (int c = 0; c < CARRIERS; c++)
        if (polls_done >= 16 && mse_polls[c] == 0)
          fail($sformatf("carrier %0d: no MSE poll in %0d polls", c, polls_done));
    end
    if (crossing_writes > 0) begin
      $display("writes across rst_n: %0d, acknowledged after rst_n fell: %0d", crossing_writes, crossing_late_acks);
      if (crossing_late_acks == 0)
        fail("no write met rst_n while its acknowledge was crossing into reg_clk");
    end
    if (outputs_checked == 0 && operations_done == 0)
      fail("nothing was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // SEQUENCE
  initial begin
    string path;
    string header;
    op_t op;
    int a;
    int b;
    int c;
    $timeformat(-9, 1, " ns", 12);
    idle_inputs();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    path = {"tests/cases/", test_name, "/stimulus.txt"};
    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end
    void'($fgets(header, vectors));

    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (CHECK_FROM_EDGE) @(negedge clk);
    checking = 1'b1;

    forever begin
      if ($fscanf(vectors, "%s", opcode) != 1) begin
        fail("vectors: file ends without Q");
        break;
      end
      if (opcode == "Q")
        break;
      op.raise_time = 0.0;
      case (opcode)
        "h": begin
          a = next_value();
          b = next_value();
          history_re[a][b].push_back(next_value());
          history_im[a][b].push_back(next_value());
        end
        "m": begin
          a = next_value();
          history_mse[a].push_back(next_value());
        end
        "S": begin
          a = next_value();
          b = next_value();
          c = next_value();
          run_segment(a, b[0], c[0], next_value());
        end
        "D": begin
          a = next_value();
          repeat (a) step();
        end
        "W": begin
          op.kind = OP_WRITE;
          op.address = next_value();
          op.data = next_value();
          op.hold = -1;
          run_hold_operation(op);
        end
        "L": begin
          op.kind = OP_WRITE;
          op.address = next_value();
          op.data = next_value();
          op.hold = next_value();
          run_hold_operation(op);
        end
        "Z": begin
          op.kind = OP_HELD_RESET;
          op.address = next_value();
          op.data = next_value();
          op.low = next_value();
          op.hold = next_value();
          run_hold_operation(op);
        end
        "Y": begin
          op.kind = OP_CROSSING_RESET;
          op.address = next_value();
          op.data = next_value();
          op.low = next_value();
          op.delay = next_value();
          op.expect_a = next_value();
          op.expect_b = next_value();
          run_hold_operation(op);
        end
        "R": begin
          op.kind = OP_READ;
          op.address = next_value();
          op.expect_a = next_value();
          run_hold_operation(op);
        end
        "C": begin
          op.kind = OP_COEF;
          op.carrier = next_value();
          op.tap = next_value();
          op.expect_a = next_value();
          op.expect_b = next_value();
          run_hold_operation(op);
        end
        "M": begin
          op.kind = OP_MSE;
          op.carrier = next_value();
          op.expect_a = next_value();
          run_hold_operation(op);
        end
        "K": begin
          op.kind = OP_EITHER;
          op.address = next_value();
          op.expect_a = next_value();
          op.expect_b = next_value();
          op.carrier = next_value();
          run_hold_operation(op);
        end
        "X": begin
          op.kind = OP_OUTCOME;
          op.address = next_value();
          op.expect_a = next_value();
          for (int n = 0; n < CARRIERS; n++)
            op.masks[n] = next_value();
          run_hold_operation(op);
        end
        "U": begin
          op.kind = OP_PORT_RESET_READ;
          op.address = next_value();
          op.expect_a = next_value();
          run_hold_operation(op);
        end
        "T": begin
          a = next_value();
          wait_operations();
          end_sweep(a);
        end
        default: fail({"vectors: unknown command ", opcode});
      endcase
    end
    wait_operations();
    repeat (LATENCY_LIMIT + 2) step();
    finish_run();
  end

endmodule
