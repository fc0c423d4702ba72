// Partition testbench

`timescale 1ns/1ps

module tra_part_tb;

  logic          core_clk;
  logic          core_rst_n;
  logic [7:0]    tap_dq_valid;
  logic [2047:0] tap_dq_data;
  logic [63:0]   tap_dq_par;
  logic [255:0]  tap_dq_ecc;
  logic [3:0]    tap_row_valid;
  logic [159:0]  tap_row_cmd;
  logic [3:0]    tap_row_par;
  logic [127:0]  tap_row_time;
  logic [3:0]    tap_col_valid;
  logic [63:0]   tap_col_cmd;
  logic [3:0]    tap_col_par;
  logic [127:0]  tap_col_time;
  logic [31:0]   tap_time;
  logic          cfg_capture;
  logic [5:0]    cfg_rd_latency;
  logic [5:0]    cfg_wr_latency;
  logic [5:0]    cfg_trcd;
  logic [3:0]    rec_valid;
  logic [255:0]  rec_data;
  logic [7:0]    rec_credit;
  logic [3:0]    lane_valid;
  logic [1023:0] lane_data;
  logic [3:0]    lane_ready;
  logic [7:0]    stat_loss;
  logic [7:0]    stat_start_loss;
  logic [7:0]    stat_drop;
  logic [7:0]    stat_row_parity;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;
  logic          scan_en;
  logic          test_mode;

  tra_part dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tap_dq_valid    (tap_dq_valid),
    .tap_dq_data     (tap_dq_data),
    .tap_dq_par      (tap_dq_par),
    .tap_dq_ecc      (tap_dq_ecc),
    .tap_row_valid   (tap_row_valid),
    .tap_row_cmd     (tap_row_cmd),
    .tap_row_par     (tap_row_par),
    .tap_row_time    (tap_row_time),
    .tap_col_valid   (tap_col_valid),
    .tap_col_cmd     (tap_col_cmd),
    .tap_col_par     (tap_col_par),
    .tap_col_time    (tap_col_time),
    .tap_time        (tap_time),
    .cfg_capture     (cfg_capture),
    .cfg_rd_latency  (cfg_rd_latency),
    .cfg_wr_latency  (cfg_wr_latency),
    .cfg_trcd        (cfg_trcd),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_credit      (rec_credit),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .lane_ready      (lane_ready),
    .stat_loss       (stat_loss),
    .stat_start_loss (stat_start_loss),
    .stat_drop       (stat_drop),
    .stat_row_parity (stat_row_parity),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  tra_part_env env (.*);

endmodule
