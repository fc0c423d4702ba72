// Partition at a chosen pending depth

`timescale 1ns/1ps

module tra_part_depth_top #(
  parameter int PENDING_DEPTH = 24
);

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

  tra_part #(.PENDING_DEPTH(PENDING_DEPTH)) dut (.*);

  tra_part_env #(.DEPTH(PENDING_DEPTH)) env (.*);

endmodule
