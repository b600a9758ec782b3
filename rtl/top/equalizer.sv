// Four-carrier LMS equalizer, top level.
module equalizer
  import equalizer_pkg::*;
(
  input  logic [9:0]  c0_in_i,
  input  logic [9:0]  c0_in_q,
  input  logic        c0_in_valid,
  output logic [11:0] c0_out_i,
  output logic [11:0] c0_out_q,
  output logic [5:0]  c0_out_dec_i,
  output logic [5:0]  c0_out_dec_q,
  output logic        c0_out_valid,

  input  logic [9:0]  c1_in_i,
  input  logic [9:0]  c1_in_q,
  input  logic        c1_in_valid,
  output logic [11:0] c1_out_i,
  output logic [11:0] c1_out_q,
  output logic [5:0]  c1_out_dec_i,
  output logic [5:0]  c1_out_dec_q,
  output logic        c1_out_valid,

  input  logic [9:0]  c2_in_i,
  input  logic [9:0]  c2_in_q,
  input  logic        c2_in_valid,
  output logic [11:0] c2_out_i,
  output logic [11:0] c2_out_q,
  output logic [5:0]  c2_out_dec_i,
  output logic [5:0]  c2_out_dec_q,
  output logic        c2_out_valid,

  input  logic [9:0]  c3_in_i,
  input  logic [9:0]  c3_in_q,
  input  logic        c3_in_valid,
  output logic [11:0] c3_out_i,
  output logic [11:0] c3_out_q,
  output logic [5:0]  c3_out_dec_i,
  output logic [5:0]  c3_out_dec_q,
  output logic        c3_out_valid,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  logic                      top_rst_n;
  logic                      partition_rst_n;

  logic [CARRIERS-1:0]       acc_ready;
  logic [CARRIERS-1:0][15:0] acc_data;
  logic [CARRIERS-1:0]       acc_read;
  logic [5:0]                acc_addr;
  logic [CARRIERS-1:0]       coef_write;
  logic [6:0]                coef_addr;
  logic [15:0]               coef_data;
  logic [CARRIERS-1:0]       coef_swap;
  logic [CARRIERS-1:0]       coef_bank;
  logic [CARRIERS-1:0]       swap_overrun;
  logic [CARRIERS-1:0]       err_valid;
  logic [CARRIERS-1:0][5:0]  err_i;
  logic [CARRIERS-1:0][5:0]  err_q;
  logic [CARRIERS-1:0]       cfg_run;
  logic [CARRIERS-1:0][2:0]  cfg_qam;
  logic [CARRIERS-1:0][3:0]  cfg_step;

  logic [CARRIERS-1:0]       restart;
  logic [CARRIERS-1:0]       adapt;
  logic [CARRIERS-1:0][3:0]  leak;
  logic [CARRIERS-1:0][4:0]  main_tap;
  logic [CARRIERS-1:0][3:0]  mse_window;
  logic [CARRIERS-1:0][26:0] mse;
  logic [CARRIERS-1:0]       mse_publish;
  logic [CARRIERS-1:0]       bank;

  logic                      port_request;
  logic                      port_request_tag;
  logic                      port_request_write;
  logic [9:0]                port_request_address;
  logic [15:0]               port_request_data;
  logic                      port_acknowledge;
  logic                      port_acknowledge_tag;
  logic                      port_idle;
  logic [15:0]               port_read_data;

  logic                      memory_request;
  logic                      memory_write;
  logic [6:0]                memory_word;
  logic [47:0]               memory_write_data;
  logic                      memory_grant;
  logic                      memory_done;
  logic [47:0]               memory_data;

  // RESET DISTRIBUTION
  reset_synchronizer u_reset_synchronizer (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(top_rst_n)
  );

  reset_stage u_reset_stage (
    .clk      (clk),
    .rst_n_in (top_rst_n),
    .test_mode(test_mode),
    .rst_n_out(partition_rst_n)
  );

  // CARRIER PARTITIONS
  carrier_equalizer u_carrier0 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .in_i        (c0_in_i),
    .in_q        (c0_in_q),
    .in_valid    (c0_in_valid),
    .out_i       (c0_out_i),
    .out_q       (c0_out_q),
    .out_dec_i   (c0_out_dec_i),
    .out_dec_q   (c0_out_dec_q),
    .out_valid   (c0_out_valid),
    .coef_write  (coef_write[0]),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .coef_swap   (coef_swap[0]),
    .coef_bank   (coef_bank[0]),
    .swap_overrun(swap_overrun[0]),
    .acc_ready   (acc_ready[0]),
    .acc_read    (acc_read[0]),
    .acc_addr    (acc_addr),
    .acc_data    (acc_data[0]),
    .err_valid   (err_valid[0]),
    .err_i       (err_i[0]),
    .err_q       (err_q[0]),
    .cfg_run     (cfg_run[0]),
    .cfg_qam     (cfg_qam[0]),
    .cfg_step    (cfg_step[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  carrier_equalizer u_carrier1 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .in_i        (c1_in_i),
    .in_q        (c1_in_q),
    .in_valid    (c1_in_valid),
    .out_i       (c1_out_i),
    .out_q       (c1_out_q),
    .out_dec_i   (c1_out_dec_i),
    .out_dec_q   (c1_out_dec_q),
    .out_valid   (c1_out_valid),
    .coef_write  (coef_write[1]),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .coef_swap   (coef_swap[1]),
    .coef_bank   (coef_bank[1]),
    .swap_overrun(swap_overrun[1]),
    .acc_ready   (acc_ready[1]),
    .acc_read    (acc_read[1]),
    .acc_addr    (acc_addr),
    .acc_data    (acc_data[1]),
    .err_valid   (err_valid[1]),
    .err_i       (err_i[1]),
    .err_q       (err_q[1]),
    .cfg_run     (cfg_run[1]),
    .cfg_qam     (cfg_qam[1]),
    .cfg_step    (cfg_step[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  carrier_equalizer u_carrier2 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .in_i        (c2_in_i),
    .in_q        (c2_in_q),
    .in_valid    (c2_in_valid),
    .out_i       (c2_out_i),
    .out_q       (c2_out_q),
    .out_dec_i   (c2_out_dec_i),
    .out_dec_q   (c2_out_dec_q),
    .out_valid   (c2_out_valid),
    .coef_write  (coef_write[2]),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .coef_swap   (coef_swap[2]),
    .coef_bank   (coef_bank[2]),
    .swap_overrun(swap_overrun[2]),
    .acc_ready   (acc_ready[2]),
    .acc_read    (acc_read[2]),
    .acc_addr    (acc_addr),
    .acc_data    (acc_data[2]),
    .err_valid   (err_valid[2]),
    .err_i       (err_i[2]),
    .err_q       (err_q[2]),
    .cfg_run     (cfg_run[2]),
    .cfg_qam     (cfg_qam[2]),
    .cfg_step    (cfg_step[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  carrier_equalizer u_carrier3 (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .in_i        (c3_in_i),
    .in_q        (c3_in_q),
    .in_valid    (c3_in_valid),
    .out_i       (c3_out_i),
    .out_q       (c3_out_q),
    .out_dec_i   (c3_out_dec_i),
    .out_dec_q   (c3_out_dec_q),
    .out_valid   (c3_out_valid),
    .coef_write  (coef_write[3]),
    .coef_addr   (coef_addr),
    .coef_data   (coef_data),
    .coef_swap   (coef_swap[3]),
    .coef_bank   (coef_bank[3]),
    .swap_overrun(swap_overrun[3]),
    .acc_ready   (acc_ready[3]),
    .acc_read    (acc_read[3]),
    .acc_addr    (acc_addr),
    .acc_data    (acc_data[3]),
    .err_valid   (err_valid[3]),
    .err_i       (err_i[3]),
    .err_q       (err_q[3]),
    .cfg_run     (cfg_run[3]),
    .cfg_qam     (cfg_qam[3]),
    .cfg_step    (cfg_step[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // The top's own chains exist only after scan insertion.
  assign scan_out[17:16] = 2'b00;

  // UPDATE ENGINE
  update_engine u_update_engine (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .acc_ready      (acc_ready),
    .acc_data       (acc_data),
    .coef_bank      (coef_bank),
    .acc_read       (acc_read),
    .acc_addr       (acc_addr),
    .coef_write     (coef_write),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .coef_swap      (coef_swap),
    .cfg_run        (cfg_run),
    .restart        (restart),
    .main_tap       (main_tap),
    .adapt          (adapt),
    .leak           (leak),
    .bank           (bank),
    .port_request   (memory_request),
    .port_write     (memory_write),
    .port_word      (memory_word),
    .port_write_data(memory_write_data),
    .port_grant     (memory_grant),
    .port_done      (memory_done),
    .memory_data    (memory_data)
  );

  // ERROR MONITORS
  mse_monitor u_mse_monitor0 (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .scan_en  (scan_en),
    .run      (cfg_run[0]),
    .err_valid(err_valid[0]),
    .err_i    (err_i[0]),
    .err_q    (err_q[0]),
    .window   (mse_window[0]),
    .mse      (mse[0]),
    .publish  (mse_publish[0])
  );

  mse_monitor u_mse_monitor1 (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .scan_en  (scan_en),
    .run      (cfg_run[1]),
    .err_valid(err_valid[1]),
    .err_i    (err_i[1]),
    .err_q    (err_q[1]),
    .window   (mse_window[1]),
    .mse      (mse[1]),
    .publish  (mse_publish[1])
  );

  mse_monitor u_mse_monitor2 (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .scan_en  (scan_en),
    .run      (cfg_run[2]),
    .err_valid(err_valid[2]),
    .err_i    (err_i[2]),
    .err_q    (err_q[2]),
    .window   (mse_window[2]),
    .mse      (mse[2]),
    .publish  (mse_publish[2])
  );

  mse_monitor u_mse_monitor3 (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .scan_en  (scan_en),
    .run      (cfg_run[3]),
    .err_valid(err_valid[3]),
    .err_i    (err_i[3]),
    .err_q    (err_q[3]),
    .window   (mse_window[3]),
    .mse      (mse[3]),
    .publish  (mse_publish[3])
  );

  // REGISTERS
  register_file u_register_file (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .request          (port_request),
    .request_tag      (port_request_tag),
    .request_write    (port_request_write),
    .request_address  (port_request_address),
    .request_data     (port_request_data),
    .acknowledge      (port_acknowledge),
    .acknowledge_tag  (port_acknowledge_tag),
    .idle             (port_idle),
    .read_data        (port_read_data),
    .run              (cfg_run),
    .bank             (bank),
    .swap_overrun     (swap_overrun),
    .mse              (mse),
    .mse_publish      (mse_publish),
    .restart          (restart),
    .qam              (cfg_qam),
    .adapt            (adapt),
    .step             (cfg_step),
    .leak             (leak),
    .main_tap         (main_tap),
    .mse_window       (mse_window),
    .memory_request   (memory_request),
    .memory_write     (memory_write),
    .memory_word      (memory_word),
    .memory_write_data(memory_write_data),
    .memory_grant     (memory_grant),
    .memory_done      (memory_done),
    .memory_read_data (memory_data)
  );

  register_port u_register_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (top_rst_n),
    .request        (port_request),
    .request_tag    (port_request_tag),
    .request_write  (port_request_write),
    .request_address(port_request_address),
    .request_data   (port_request_data),
    .acknowledge    (port_acknowledge),
    .acknowledge_tag(port_acknowledge_tag),
    .idle           (port_idle),
    .read_data      (port_read_data)
  );

endmodule
