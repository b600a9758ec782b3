// Registers and master coefficient windows, serving the register port in the clk domain.
module register_file
  import equalizer_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           request,
  input  logic                           request_tag,
  input  logic                           request_write,
  input  logic [9:0]                     request_address,
  input  logic [15:0]                    request_data,
  output logic                           acknowledge,
  output logic                           acknowledge_tag,
  output logic                           idle,
  output logic [15:0]                    read_data,

  input  logic [CARRIERS-1:0]            run,
  input  logic [CARRIERS-1:0]            bank,
  input  logic [CARRIERS-1:0]            swap_overrun,
  input  logic [CARRIERS-1:0][26:0]      mse,
  input  logic [CARRIERS-1:0]            mse_publish,
  output logic [CARRIERS-1:0]            restart,
  output logic [CARRIERS-1:0][2:0]       qam,
  output logic [CARRIERS-1:0]            adapt,
  output logic [CARRIERS-1:0][3:0]       step,
  output logic [CARRIERS-1:0][3:0]       leak,
  output logic [CARRIERS-1:0][4:0]       main_tap,
  output logic [CARRIERS-1:0][3:0]       mse_window,

  output logic                           memory_request,
  output logic                           memory_write,
  output logic [6:0]                     memory_word,
  output logic [47:0]                    memory_write_data,
  input  logic                           memory_grant,
  input  logic                           memory_done,
  input  logic [47:0]                    memory_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    MEMORY_WAIT,
    MEMORY_BUSY,
    DONE,
    ACKNOWLEDGE
  } state_t;

  localparam logic [3:0]  REVISION = 4'd2;
  localparam logic [15:0] IDENTITY = {8'hE4, 4'(LANES), REVISION};

  // READ SOURCES
  localparam int SELECT_ID = 0;
  localparam int SELECT_STATUS = 1;
  localparam int SELECT_CONTROL = 2;
  localparam int SELECT_MAIN_TAP = 3;
  localparam int SELECT_MSE_WINDOW = 4;
  localparam int SELECT_MSE_LOW = 5;
  localparam int SELECT_MSE_HIGH = 6;
  localparam int SELECT_COEF_RE_HIGH = 7;
  localparam int SELECT_COEF_IM_LOW = 8;
  localparam int SELECT_COEF_IM_HIGH = 9;
  localparam int SELECTS = 10;

  state_t              state;
  logic                request_clk;
  logic                read_clk;
  logic                tag;
  logic                write;
  logic [9:0]          address;
  logic [15:0]         data;
  logic [CARRIERS-1:0] overrun_seen;
  logic [CARRIERS-1:0] overrun;
  logic [CARRIERS-1:0] mse_new;
  logic [CARRIERS-1:0] mse_read;
  logic [47:16]        snapshot;
  logic                snapshot_loaded;   // a low half has loaded the snapshot since rst_n
  logic [47:16]        snapshot_value;
  logic [39:0]         staging;

  logic                is_coefficient;
  logic                is_global;
  logic                is_carrier;
  logic [1:0]          field;
  logic [1:0]          carrier;
  logic [3:0]          register_index;
  logic                memory_access;
  logic [SELECTS-1:0]  register_select;
  logic [SELECTS-1:0]  read_select;
  logic [1:0]          read_carrier;
  logic                register_read;
  logic [26:0]         carrier_mse;
  logic [15:0]         register_value;

  // REQUEST CAPTURE
  // The front end holds tag, address and data stable while its request is high, so they are taken here only
  // when the synchronized request is first seen.
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (state == IDLE && request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write <= request_write;
    address <= request_address;
    data <= request_data;
  end

  // ADDRESS DECODE
  assign is_coefficient = address[9];
  assign field = address[1:0];
  assign is_global = address[9:2] == '0;
  assign carrier = address[5:4] - 2'd1;
  assign register_index = address[3:0];
  assign is_carrier = address[9:7] == '0 && address[6:4] != '0 && address[6:4] <= 3'(CARRIERS)
                    && register_index <= 4'd4;
  assign memory_access = is_coefficient && ((!write && field == 2'd0) || (write && field == 2'd3));

  always_comb begin
    register_select = '0;
    if (is_coefficient) begin
      register_select[SELECT_COEF_RE_HIGH] = field == 2'd1;
      register_select[SELECT_COEF_IM_LOW] = field == 2'd2;
      register_select[SELECT_COEF_IM_HIGH] = field == 2'd3;
    end else if (is_global) begin
      register_select[SELECT_ID] = field == 2'd0;
      register_select[SELECT_STATUS] = field == 2'd1;
    end else if (is_carrier) begin
      register_select[SELECT_CONTROL] = register_index == 4'd0;
      register_select[SELECT_MAIN_TAP] = register_index == 4'd1;
      register_select[SELECT_MSE_WINDOW] = register_index == 4'd2;
      register_select[SELECT_MSE_LOW] = register_index == 4'd3;
      register_select[SELECT_MSE_HIGH] = register_index == 4'd4;
    end
  end

  // READ SELECT
  // The decoded address is registered in ACCESS and the read data one cycle later in DONE, so that the request
  // address and the read data, which sit behind different gates, meet no path longer than the decode.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (state == ACCESS || state == DONE || (state == MEMORY_BUSY && memory_done)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (state == ACCESS) begin
      read_select <= write ? '0 : register_select;
      read_carrier <= carrier;
      register_read <= !write && !memory_access;
    end
  end

  // READ VALUE
  assign carrier_mse = mse[read_carrier];

  assign register_value = ({16{read_select[SELECT_ID]}} & IDENTITY)
                        | ({16{read_select[SELECT_STATUS]}} & {mse_new, bank, overrun, run})
                        | ({16{read_select[SELECT_CONTROL]}} & {4'd0, leak[read_carrier], step[read_carrier],
                                                                 adapt[read_carrier], qam[read_carrier]})
                        | ({16{read_select[SELECT_MAIN_TAP]}} & {11'd0, main_tap[read_carrier]})
                        | ({16{read_select[SELECT_MSE_WINDOW]}} & {12'd0, mse_window[read_carrier]})
                        | ({16{read_select[SELECT_MSE_LOW]}} & carrier_mse[15:0])
                        | ({16{read_select[SELECT_MSE_HIGH]}} & snapshot_value[31:16])
                        | ({16{read_select[SELECT_COEF_RE_HIGH]}} & {{8{snapshot_value[23]}}, snapshot_value[23:16]})
                        | ({16{read_select[SELECT_COEF_IM_LOW]}} & snapshot_value[39:24])
                        | ({16{read_select[SELECT_COEF_IM_HIGH]}} & {{8{snapshot_value[47]}}, snapshot_value[47:40]});

  // MSE_LOW reads
  // A read that takes its snapshot clears its carrier's MSE_NEW
  always_comb begin
    for (int n = 0; n < CARRIERS; n++) begin
      mse_read[n] = state == DONE && read_select[SELECT_MSE_LOW] && read_carrier == 2'(n);
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      tag <= 1'b0;
      acknowledge <= 1'b0;
      acknowledge_tag <= 1'b0;
      idle <= 1'b0;
    end else begin
      idle <= state == IDLE && !request;
      acknowledge <= state == DONE || (state == ACKNOWLEDGE && request);
      case (state)
        IDLE: begin
          if (request) begin
            state <= ACCESS;
            tag <= request_tag;
          end
        end
        ACCESS: begin
          acknowledge_tag <= tag;
          if (memory_access) begin
            state <= MEMORY_WAIT;
          end else begin
            state <= DONE;
          end
        end
        MEMORY_WAIT: begin
          if (memory_grant) begin
            state <= MEMORY_BUSY;
          end else if (!request) begin
            state <= IDLE;
          end
        end
        MEMORY_BUSY: begin
          if (memory_done) begin
            state <= DONE;
          end
        end
        DONE: begin
          state <= ACKNOWLEDGE;
        end
        default: begin
          if (!request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign memory_request = state == MEMORY_WAIT;
  assign memory_write = write;
  assign memory_word = address[8:2];
  assign memory_write_data = {data[7:0], staging};

  // READ DATA AND SNAPSHOT
  // The snapshot sits behind the read gate and has no reset of its own. A flag on the free clock stands for
  // it, so that every high half reads 0 after rst_n until a low half loads the snapshot.
  assign snapshot_value = snapshot_loaded ? snapshot : '0;

  always_ff @(posedge read_clk) begin
    if (state == DONE && register_read) begin
      read_data <= register_value;
    end else if (state == MEMORY_BUSY && memory_done) begin
      read_data <= memory_read_data[15:0];
    end

    if (state == DONE && read_select[SELECT_MSE_LOW]) begin
      snapshot <= 32'(carrier_mse[26:16]);
    end else if (state == MEMORY_BUSY && memory_done && !write) begin
      snapshot <= memory_read_data[47:16];
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_seen <= '0;
      overrun <= '0;
      mse_new <= '0;
      snapshot_loaded <= 1'b0;
      restart <= '0;
      staging <= '0;
      for (int n = 0; n < CARRIERS; n++) begin
        qam[n] <= 3'd2;
        adapt[n] <= 1'b0;
        step[n] <= 4'd8;
        leak[n] <= 4'd0;
        main_tap[n] <= 5'd4;
        mse_window[n] <= 4'd8;
      end
    end else begin
      overrun_seen <= swap_overrun;
      overrun <= overrun | overrun_seen;
      restart <= '0;

      // A sum published in the cycle of its clearing read sets the flag, since that read returns the older sum;
      // a restart clears it, also against a sum published in the restart's cycle, which the old run formed
      mse_new <= ((mse_new & ~mse_read) | mse_publish) & ~restart;

      if ((state == DONE && read_select[SELECT_MSE_LOW]) || (state == MEMORY_BUSY && memory_done && !write)) begin
        snapshot_loaded <= 1'b1;
      end

      if (state == ACCESS && write && is_coefficient) begin
        case (field)
          2'd0: staging[15:0] <= data;
          2'd1: staging[23:16] <= data[7:0];
          2'd2: staging[39:24] <= data;
          default: ;
        endcase
      end

      if (state == ACCESS && write && is_global) begin
        case (field)
          2'd1: overrun <= (overrun & ~data[7:4]) | overrun_seen;
          2'd2: restart <= data[3:0];
          default: ;
        endcase
      end

      if (state == ACCESS && write && is_carrier) begin
        case (register_index)
          4'd0: begin
            qam[carrier] <= data[2:0];
            adapt[carrier] <= data[3];
            step[carrier] <= data[7:4];
            leak[carrier] <= data[11:8];
          end
          4'd1: main_tap[carrier] <= data[4:0];
          4'd2: mse_window[carrier] <= data[3:0];
          default: ;
        endcase
      end
    end
  end

endmodule
