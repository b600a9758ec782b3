// Time-shared coefficient update engine with the master memory and the carriers' start-up.
module update_engine
  import equalizer_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [CARRIERS-1:0]            acc_ready,
  input  logic [CARRIERS-1:0][15:0]      acc_data,
  input  logic [CARRIERS-1:0]            coef_bank,
  output logic [CARRIERS-1:0]            acc_read,
  output logic [5:0]                     acc_addr,
  output logic [CARRIERS-1:0]            coef_write,
  output logic [6:0]                     coef_addr,
  output logic [15:0]                    coef_data,
  output logic [CARRIERS-1:0]            coef_swap,
  output logic [CARRIERS-1:0]            cfg_run,

  input  logic [CARRIERS-1:0]            restart,
  input  logic [CARRIERS-1:0][4:0]       main_tap,
  input  logic [CARRIERS-1:0]            adapt,
  input  logic [CARRIERS-1:0][3:0]       leak,
  output logic [CARRIERS-1:0]            bank,

  input  logic                           port_request,
  input  logic                           port_write,
  input  logic [6:0]                     port_word,
  input  logic [47:0]                    port_write_data,
  output logic                           port_grant,
  output logic                           port_done,
  output logic [47:0]                    memory_data
);

  typedef enum logic [1:0] {
    IDLE,
    SERVICE,
    STARTUP
  } state_t;

  // Edge 1 has rst_n high, the top leaves reset after edge 2, and a partition samples cfg_run one edge after it
  // is launched, so cfg_run is launched at edge RUN_EDGE - 1 from a count that starts at edge 3.
  localparam int RUN_COUNT = RUN_EDGE - 4;
  localparam int START_COUNT = 4;         // partitions leave reset one cycle after the top's reset register
  localparam int DRAIN_CYCLES = 4;        // last lane write lands before cfg_run rises
  localparam int SERVICE_DEADLINE = 168;  // latest start after acc_ready that still swaps before the boundary
  localparam logic [23:0] UNITY = 24'h40_0000;
  localparam logic [14:0] UNITY_DIGITS = 15'b010_000_000_000_000;   // Booth digits of c = 256

  function automatic logic [1:0] next_carrier(input logic [CARRIERS-1:0] eligible, input logic [1:0] last);
    logic [1:0] candidate;
    next_carrier = last;
    for (int offset = CARRIERS; offset >= 1; offset--) begin
      candidate = last + 2'(offset);
      if (eligible[candidate]) begin
        next_carrier = candidate;
      end
    end
  endfunction

  function automatic logic [1:0] lowest_carrier(input logic [CARRIERS-1:0] mask);
    lowest_carrier = '0;
    for (int n = CARRIERS - 1; n >= 0; n--) begin
      if (mask[n]) begin
        lowest_carrier = 2'(n);
      end
    end
  endfunction

  state_t                      state;
  logic                        holding_clk;
  logic                        merge_clk;
  logic                        startup_clk;
  logic [CARRIERS-1:0]         ready_seen;
  logic [CARRIERS-1:0]         bank_previous;
  logic [CARRIERS-1:0][15:0]   holding;
  logic [8:0]                  release_count;
  logic                        released;
  logic                        partitions_ready;

  logic [CARRIERS-1:0]         pending;
  logic [CARRIERS-1:0]         swap_pending;
  logic [CARRIERS-1:0][7:0]    pending_age;
  logic [CARRIERS-1:0]         expired;
  logic [CARRIERS-1:0]         startup_request;
  logic [CARRIERS-1:0]         eligible;
  logic                        start_startup;
  logic                        start_service;
  logic [1:0]                  chosen;
  logic [1:0]                  last_served;
  logic [2:0]                  port_pipe;
  logic                        port_busy;

  logic [1:0]                  carrier;
  logic                        service_adapt;
  logic [3:0]                  service_leak;
  logic                        service_bank;
  logic                        issue_valid;
  logic                        issue_last;
  logic                        issue_half;
  logic [1:0]                  issue_lane;
  logic [2:0]                  issue_tap;
  logic                        next_last;
  logic [1:0]                  next_lane;
  logic [2:0]                  next_tap;
  logic [6:1]                  token_valid;      // issue delayed by 1 to 6 cycles
  logic [6:1]                  token_last;
  logic [6:1]                  token_half;
  logic [6:1][1:0]             token_lane;
  logic [6:1][2:0]             token_tap;
  logic                        service_end;

  logic                        memory_read;
  logic                        memory_write;
  logic [7:0]                  memory_address;
  logic [47:0]                 memory_write_data;

  logic signed [23:0]          leak_input;
  logic signed [23:0]          leak_shifted;
  logic signed [23:0]          leak_term;
  logic signed [23:0]          leaked;
  logic signed [15:0]          update;
  logic signed [24:0]          merge_sum;
  logic signed [23:0]          merged;
  logic [23:0]                 recode_input;
  logic [9:0]                  rounded;
  logic [14:0]                 digits;

  logic [CARRIERS-1:0]         startup_mask;
  logic [CARRIERS-1:0][4:0]    main_latched;
  logic                        master_active;
  logic [1:0]                  master_carrier;
  logic [4:0]                  master_word;
  logic [CARRIERS-1:0]         master_remaining;
  logic                        zero_active;
  logic [1:0]                  zero_lane;
  logic [2:0]                  zero_tap;
  logic                        zero_bank;
  logic                        zero_half;
  logic                        unity_active;
  logic [1:0]                  unity_carrier;
  logic                        unity_bank;
  logic [2:0]                  drain_count;
  logic                        startup_end;

  // PARTITION CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
      bank <= '0;
      bank_previous <= '0;
    end else begin
      ready_seen <= acc_ready;
      bank <= coef_bank;
      bank_previous <= bank;
    end
  end

  // Holding data are taken only for valid tokens, the only ones that the merge uses
  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (token_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= acc_data;
  end

  // RELEASE COUNT
  assign released = release_count == 9'(RUN_COUNT);
  assign partitions_ready = release_count >= 9'(START_COUNT);

  always_ff @(posedge startup_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
    end else if (!released) begin
      release_count <= release_count + 1'b1;
    end
  end

  // ARBITRATION
  // The register port gets the memory only in idle cycles, so its access never falls between the read and the
  // write of one word.
  assign eligible = pending & ~expired & ~swap_pending & cfg_run;
  assign chosen = next_carrier(eligible, last_served);
  assign start_startup = state == IDLE && partitions_ready && startup_request != '0;
  assign start_service = state == IDLE && !start_startup && eligible != '0;
  assign port_busy = port_pipe != '0;
  assign port_grant = state == IDLE && !start_startup && !start_service && port_request && !port_busy;
  assign port_done = port_pipe[2];
  assign service_end = token_valid[6] && token_last[6];
  assign startup_end = !master_active && !zero_active && !unity_active && drain_count == 3'(DRAIN_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      last_served <= 2'(CARRIERS - 1);
      carrier <= '0;
      service_adapt <= 1'b0;
      service_leak <= '0;
      service_bank <= 1'b0;
      port_pipe <= '0;
    end else begin
      port_pipe <= {port_pipe[1:0], port_grant};
      case (state)
        IDLE: begin
          if (start_startup) begin
            state <= STARTUP;
          end else if (start_service) begin
            state <= SERVICE;
            carrier <= chosen;
            last_served <= chosen;
            service_adapt <= adapt[chosen];
            service_leak <= adapt[chosen] ? leak[chosen] : 4'd0;
            service_bank <= ~bank[chosen];
          end
        end
        SERVICE: begin
          if (service_end) begin
            state <= IDLE;
          end
        end
        default: begin
          if (startup_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // SERVICE DEADLINE
  // An update that cannot start within SERVICE_DEADLINE cycles of its acc_ready would swap after the carrier's
  // boundary and then read the holding array while the next block is written into it, so it is dropped. Only
  // start-ups, which go first, can delay a service that long.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_age <= '0;
    end else begin
      for (int n = 0; n < CARRIERS; n++) begin
        if (!pending[n]) begin
          pending_age[n] <= '0;
        end else if (!expired[n]) begin
          pending_age[n] <= pending_age[n] + 1'b1;
        end
      end
    end
  end

  for (genvar n = 0; n < CARRIERS; n++) begin : g_expired
    assign expired[n] = pending_age[n] == 8'(SERVICE_DEADLINE);
  end

  // CARRIER FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      swap_pending <= '0;
      startup_request <= '1;
      cfg_run <= '0;
    end else begin
      for (int n = 0; n < CARRIERS; n++) begin
        if (restart[n] || (start_startup && startup_request[n])) begin
          pending[n] <= 1'b0;
        end else if (ready_seen[n] && cfg_run[n]) begin
          pending[n] <= 1'b1;
        end else if (expired[n] || (start_service && chosen == 2'(n))) begin
          pending[n] <= 1'b0;
        end

        if (start_startup && startup_request[n]) begin
          swap_pending[n] <= 1'b0;
        end else if (service_end && carrier == 2'(n) && cfg_run[n]) begin
          swap_pending[n] <= 1'b1;
        end else if (bank[n] != bank_previous[n]) begin
          swap_pending[n] <= 1'b0;
        end

        if (restart[n]) begin
          startup_request[n] <= 1'b1;
        end else if (start_startup) begin
          startup_request[n] <= 1'b0;
        end

        cfg_run[n] <= !restart[n] && released && !startup_request[n] && !startup_mask[n];
      end
    end
  end

  // ISSUE
  // Holding values return three cycles after acc_read, so the memory read of a tap follows its acc_read by one
  // cycle and both meet in the merge. Reads fall on even cycles of a service and write-backs on odd ones.
  assign next_last = !issue_half && issue_lane == 2'(LANES - 1) && issue_tap == 3'd7;
  assign next_tap = issue_half ? issue_tap + 1'b1 : issue_tap;
  assign next_lane = (issue_half && issue_tap == 3'd7) ? issue_lane + 1'b1 : issue_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
      issue_half <= 1'b0;
      issue_lane <= '0;
      issue_tap <= '0;
      acc_read <= '0;
      token_valid <= '0;
      token_last <= '0;
      token_half <= '0;
      token_lane <= '0;
      token_tap <= '0;
    end else begin
      if (start_service || issue_last) begin
        issue_valid <= start_service;
        issue_last <= 1'b0;
        issue_half <= 1'b0;
        issue_lane <= '0;
        issue_tap <= '0;
      end else if (issue_valid) begin
        issue_last <= next_last;
        issue_half <= ~issue_half;
        issue_lane <= next_lane;
        issue_tap <= next_tap;
      end

      for (int n = 0; n < CARRIERS; n++) begin
        if (start_service) begin
          acc_read[n] <= chosen == 2'(n);
        end else begin
          acc_read[n] <= acc_read[n] && !issue_last;
        end
      end

      token_valid <= {token_valid[5:1], issue_valid};
      token_last <= {token_last[5:1], issue_last};
      token_half <= {token_half[5:1], issue_half};
      token_lane <= {token_lane[5:1], issue_lane};
      token_tap <= {token_tap[5:1], issue_tap};
    end
  end

  assign acc_addr = {issue_half, issue_lane, issue_tap};

  // LEAKAGE
  assign leak_input = token_half[3] ? memory_data[47:24] : memory_data[23:0];
  assign leak_shifted = leak_input >>> service_leak;
  assign leak_term = (service_leak == 4'd0) ? 24'sd0 : leak_shifted;

  // The merge reads these only in the next cycle of a valid token
  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (token_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    leaked <= leak_input - leak_term;
    update <= service_adapt ? holding[carrier] : '0;
  end

  // MERGE AND SATURATION
  assign merge_sum = 25'(leaked) + 25'(update);

  always_comb begin
    if (merge_sum[24] != merge_sum[23]) begin
      merged = {merge_sum[24], {23{~merge_sum[24]}}};
    end else begin
      merged = merge_sum[23:0];
    end
  end

  // RECODING
  assign recode_input = token_half[5] ? memory_write_data[47:24] : memory_write_data[23:0];
  assign rounded = (recode_input[23:14] == 10'h1ff) ? 10'h1ff : recode_input[23:14] + 10'(recode_input[13]);

  booth_recoder u_booth_recoder (
    .coefficient(rounded),
    .digits     (digits)
  );

  // START-UP SEQUENCE
  // Zeros go to every word of both banks of all started carriers at once over the shared bus, and then each
  // main tap is written alone. This keeps the start-up of four carriers inside the first 320 edges.
  assign master_remaining = startup_mask & ~((4'd2 << master_carrier) - 4'd1);

  // The release count shares the gate, since it runs only before the first start-up. The gate is open in reset
  // whatever the count holds. Away from RUN_COUNT the count runs, and at RUN_COUNT it is past START_COUNT, so
  // the start-up that state and startup_request ask for in reset opens the gate.
  clock_gate u_startup_gate (
    .clk         (clk),
    .enable      (!released || start_startup || state == STARTUP),
    .test_enable (scan_en),
    .gated_clk   (startup_clk)
  );

  always_ff @(posedge startup_clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_mask <= '0;
      main_latched <= '0;
      master_active <= 1'b0;
      master_carrier <= '0;
      master_word <= '0;
      zero_active <= 1'b0;
      zero_lane <= '0;
      zero_tap <= '0;
      zero_bank <= 1'b0;
      zero_half <= 1'b0;
      unity_active <= 1'b0;
      unity_carrier <= '0;
      unity_bank <= 1'b0;
      drain_count <= '0;
    end else if (start_startup) begin
      startup_mask <= startup_request;
      for (int n = 0; n < CARRIERS; n++) begin
        if (startup_request[n]) begin
          main_latched[n] <= main_tap[n];
        end
      end
      master_active <= 1'b1;
      master_carrier <= lowest_carrier(startup_request);
      master_word <= '0;
      zero_active <= 1'b1;
      zero_lane <= '0;
      zero_tap <= '0;
      zero_bank <= 1'b0;
      zero_half <= 1'b0;
      unity_active <= 1'b0;
      unity_carrier <= '0;
      unity_bank <= 1'b0;
      drain_count <= '0;
    end else if (state == STARTUP) begin
      if (master_active) begin
        master_word <= master_word + 1'b1;
        if (master_word == 5'd31) begin
          master_carrier <= lowest_carrier(master_remaining);
          master_active <= master_remaining != '0;
        end
      end

      if (zero_active) begin
        {zero_tap, zero_bank, zero_half} <= {zero_tap, zero_bank, zero_half} + 1'b1;
        if ({zero_tap, zero_bank, zero_half} == '1) begin
          zero_lane <= zero_lane + 1'b1;
          if (zero_lane == 2'(LANES - 1)) begin
            zero_active <= 1'b0;
            unity_active <= 1'b1;
          end
        end
      end

      if (unity_active) begin
        {unity_carrier, unity_bank} <= {unity_carrier, unity_bank} + 1'b1;
        if ({unity_carrier, unity_bank} == '1) begin
          unity_active <= 1'b0;
        end
      end

      if (!master_active && !zero_active && !unity_active) begin
        drain_count <= drain_count + 1'b1;
      end

      if (startup_end) begin
        startup_mask <= '0;
      end
    end
  end

  // MASTER MEMORY REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_read <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_read <= (port_grant && !port_write) || (state == SERVICE && issue_valid && !issue_half);
      memory_write <= (port_grant && port_write) || (state == STARTUP && master_active)
                    || (state == SERVICE && token_valid[5] && !token_half[5] && service_adapt);
    end
  end

  always_ff @(posedge clk) begin
    if (port_grant) begin
      memory_address <= {1'b0, port_word};
    end else if (state == STARTUP) begin
      memory_address <= {1'b0, master_carrier, master_word};
    end else if (issue_valid && !issue_half) begin
      memory_address <= {1'b0, carrier, issue_lane, issue_tap};
    end else begin
      memory_address <= {1'b0, carrier, token_lane[5], token_tap[5]};
    end

    if (port_grant) begin
      memory_write_data <= port_write_data;
    end else if (state == STARTUP) begin
      memory_write_data <= (master_word == main_latched[master_carrier]) ? {24'd0, UNITY} : '0;
    end else if (token_valid[4] && token_half[4]) begin
      memory_write_data[47:24] <= merged;
    end else if (token_valid[4]) begin
      memory_write_data[23:0] <= merged;
    end
  end

  // The merge and the port read memory_data only in the cycle after token_valid[2] or port_pipe[1]
  master_memory u_master_memory (
    .clk       (clk),
    .scan_en   (scan_en),
    .capture   (token_valid[2] || port_pipe[1]),
    .read      (memory_read),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(memory_write_data),
    .read_data (memory_data)
  );

  // LANE MEMORY WRITES AND SWAP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write <= '0;
      coef_swap <= '0;
    end else begin
      for (int n = 0; n < CARRIERS; n++) begin
        if (state == STARTUP && zero_active) begin
          coef_write[n] <= startup_mask[n];
        end else if (state == STARTUP && unity_active) begin
          coef_write[n] <= startup_mask[n] && unity_carrier == 2'(n) && main_latched[n] < 5'(TAPS);
        end else begin
          coef_write[n] <= state == SERVICE && token_valid[5] && carrier == 2'(n) && cfg_run[n];
        end
        coef_swap[n] <= service_end && carrier == 2'(n) && cfg_run[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STARTUP && zero_active) begin
      coef_addr <= {zero_half, zero_bank, zero_lane, zero_tap};
      coef_data <= '0;
    end else if (state == STARTUP) begin
      coef_addr <= {1'b0, unity_bank, main_latched[unity_carrier]};
      coef_data <= {1'b0, UNITY_DIGITS};
    end else begin
      coef_addr <= {token_half[5], service_bank, token_lane[5], token_tap[5]};
      coef_data <= {1'b0, digits};
    end
  end

  // ASSERTIONS
  // Sampled on the falling edge. At the first rising edge the flip-flops still hold their power-up values,
  // because the reset synchronizer only drives rst_n low at that edge.
  for (genvar n = 0; n < CARRIERS; n++) begin : g_check
    no_write_while_swap_pending : assert property (
      @(negedge clk) disable iff (!rst_n) !(coef_write[n] && swap_pending[n])
    );
  end

endmodule
