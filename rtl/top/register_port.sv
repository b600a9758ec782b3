// Register port front end on reg_clk with the handshake to the clk domain.
module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        request,
  output logic        request_tag,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic        acknowledge_tag,
  input  logic        idle,
  input  logic [15:0] read_data
);

  typedef enum logic [1:0] {
    WAIT_IDLE,
    READY,
    BUSY,
    ACKNOWLEDGED
  } state_t;

  state_t state;
  logic   port_rst_n;
  logic   host_request;
  logic   outgoing_request;
  logic   acknowledge_seen;
  logic   acknowledge_tag_seen;
  logic   idle_seen;
  logic   complete;

  // RESETS AND SYNCHRONIZERS
  reset_synchronizer u_reset_synchronizer (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(port_rst_n)
  );

  synchronizer u_request_synchronizer (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (outgoing_request),
    .data_out(request)
  );

  synchronizer #(
    .WIDTH(3)
  ) u_acknowledge_synchronizer (
    .clk     (reg_clk),
    .rst_n   (port_rst_n),
    .data_in ({idle, acknowledge_tag, acknowledge}),
    .data_out({idle_seen, acknowledge_tag_seen, acknowledge_seen})
  );

  // HANDSHAKE
  // After reset the front end waits for the clk side to report idle, so an acknowledge left over from a request
  // before the reset is never taken for a new one.
  assign complete = state == BUSY && acknowledge_seen && acknowledge_tag_seen == request_tag;

  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      state <= WAIT_IDLE;
      host_request <= 1'b0;
      outgoing_request <= 1'b0;
      request_tag <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      host_request <= reg_req;
      case (state)
        WAIT_IDLE: begin
          if (idle_seen) begin
            state <= READY;
          end
        end
        READY: begin
          if (host_request) begin
            state <= BUSY;
            outgoing_request <= 1'b1;
            request_tag <= ~request_tag;
          end
        end
        BUSY: begin
          if (complete) begin
            state <= ACKNOWLEDGED;
            outgoing_request <= 1'b0;
            reg_ack <= 1'b1;
          end
        end
        default: begin
          if (!host_request) begin
            state <= WAIT_IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // HOLDING REGISTERS
  always_ff @(posedge reg_clk) begin
    if (state == READY && host_request) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
    if (complete) begin
      reg_rdata <= read_data;
    end
  end

  // ASSERTIONS
  // Sampled on the falling edge. At the first rising edge the flip-flops still hold their power-up values,
  // because the reset synchronizer only drives port_rst_n low at that edge.
  ack_only_while_requested : assert property (
    @(negedge reg_clk) disable iff (!port_rst_n) !$rose(reg_ack) || $past(reg_req)
  );

  // In test mode the front end takes its reset from the pin, and a pulse between two falling edges is not seen
  // in port_rst_n. The synchronizer's second stage stays low until the second rising edge after any pulse, so it
  // disables this check across one.
  ack_held_until_request_falls : assert property (
    @(negedge reg_clk) disable iff (!port_rst_n || !u_reset_synchronizer.second_stage)
      !($past(reg_ack) && $past(reg_req)) || reg_ack
  );

  read_data_stable_while_ack : assert property (
    @(negedge reg_clk) disable iff (!port_rst_n) !(reg_ack && $past(reg_ack)) || $stable(reg_rdata)
  );

  no_request_before_idle : assert property (
    @(negedge reg_clk) disable iff (!port_rst_n) !$rose(outgoing_request) || $past(state) == READY
  );

endmodule
