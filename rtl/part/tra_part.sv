// Arklow-TRA partition
module tra_part #(
  parameter int PENDING_DEPTH = tra_config::PENDING_DEPTH
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [7:0]    tap_dq_valid,
  input  logic [2047:0] tap_dq_data,
  input  logic [63:0]   tap_dq_par,
  input  logic [255:0]  tap_dq_ecc,
  input  logic [3:0]    tap_row_valid,
  input  logic [159:0]  tap_row_cmd,
  input  logic [3:0]    tap_row_par,
  input  logic [127:0]  tap_row_time,
  input  logic [3:0]    tap_col_valid,
  input  logic [63:0]   tap_col_cmd,
  input  logic [3:0]    tap_col_par,
  input  logic [127:0]  tap_col_time,
  input  logic [31:0]   tap_time,
  input  logic          cfg_capture,
  input  logic [5:0]    cfg_rd_latency,
  input  logic [5:0]    cfg_wr_latency,
  input  logic [5:0]    cfg_trcd,
  output logic [3:0]    rec_valid,
  output logic [255:0]  rec_data,
  input  logic [7:0]    rec_credit,
  output logic [3:0]    lane_valid,
  output logic [1023:0] lane_data,
  input  logic [3:0]    lane_ready,
  output logic [7:0]    stat_loss,
  output logic [7:0]    stat_start_loss,
  output logic [7:0]    stat_drop,
  output logic [7:0]    stat_row_parity,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  input  logic          scan_en,
  input  logic          test_mode
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int DEPTH = PENDING_DEPTH;
  localparam int SLOT_BITS = $clog2(DEPTH);

  logic                 rst;
  logic [21:0]          time_now;
  logic [7:0]           time_last;
  logic                 time_step;
  logic                 slot_advance;
  logic                 slot_check;
  logic [DEPTH-1:0]     slot_last;
  logic [SLOT_BITS-1:0] slot_last_index;
  logic                 capture;
  logic [5:0]           rd_latency;
  logic [5:0]           wr_latency;
  logic [5:0]           trcd;
  logic                 pair_active;
  logic                 lone_burst_lost;

  // Per channel
  logic [1:0]  row_activate [4];
  logic [1:0]  row_precharge [4];
  logic [1:0]  row_precharge_all [4];
  logic [5:0]  row_bank [4];
  logic [14:0] row_row [4];
  logic [31:0] row_time [4];
  logic [3:0]  row_parity_error;
  logic [1:0]  col_valid [4];
  logic [1:0]  col_close [4];
  logic [3:0]  col_write;
  logic [5:0]  col_bank [4];
  logic [5:0]  col_column [4];
  logic [3:0]  col_parity_error;
  logic [31:0] col_time [4];
  logic [1:0]  grant [4];
  logic [1:0]  lost [4];
  logic [1:0]  order_push [4];
  logic [1:0]  pop [4];
  logic [1:0]  buffer_read [4];

  // Per PC
  logic [7:0]   burst_valid;
  logic [255:0] burst_data [8];
  logic [7:0]   burst_parity [8];
  logic [31:0]  burst_ecc [8];
  logic [1:0]   check_flags [8];
  logic [7:0]   cmd_valid;
  logic [7:0]   cmd_write;
  logic [5:0]   cmd_bank [8];
  logic [14:0]  cmd_row [8];
  logic [5:0]   cmd_column [8];
  logic [2:0]   cmd_flags [8];
  logic [7:0]   lookup_due [8];
  logic [7:0]   request;
  logic [7:0]   has_burst;
  logic [2:0]   kind [8];
  logic [5:0]   bank [8];
  logic [14:0]  row [8];
  logic [5:0]   column [8];
  logic [3:0]   flags [8];
  logic [7:0]   dropped;
  logic [7:0]   start_lost;
  logic [7:0]   built_valid;
  logic [63:0]  built_data [8];
  logic [7:0]   built_has_burst;
  logic [7:0]   head_valid;
  logic [255:0] head_data [8];

  reset_sync u_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (rst)
  );

  time_base #(
    .DEPTH (DEPTH)
  ) u_time (
    .clk             (core_clk),
    .rst             (rst),
    .tap_time        (tap_time),
    .time_now        (time_now),
    .time_last       (time_last),
    .time_step       (time_step),
    .slot_advance    (slot_advance),
    .slot_check      (slot_check),
    .slot_last       (slot_last),
    .slot_last_index (slot_last_index)
  );

  capture_ctrl #(
    .DEPTH (DEPTH)
  ) u_capture (
    .clk             (core_clk),
    .rst             (rst),
    .cfg_capture     (cfg_capture),
    .cfg_rd_latency  (cfg_rd_latency),
    .cfg_wr_latency  (cfg_wr_latency),
    .cfg_trcd        (cfg_trcd),
    .slot_advance    (slot_advance),
    .time_step       (time_step),
    .capture         (capture),
    .rd_latency      (rd_latency),
    .wr_latency      (wr_latency),
    .trcd            (trcd),
    .pair_active     (pair_active),
    .lone_burst_lost (lone_burst_lost)
  );

  // Channel command decode
  for (genvar channel = 0; channel < 4; channel++) begin : g_decode
    chan_decode u_decode (
      .clk               (core_clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .tap_row_valid     (tap_row_valid[channel]),
      .tap_row_cmd       (tap_row_cmd[40*channel +: 40]),
      .tap_row_par       (tap_row_par[channel]),
      .tap_row_time      (tap_row_time[32*channel +: 32]),
      .tap_col_valid     (tap_col_valid[channel]),
      .tap_col_cmd       (tap_col_cmd[16*channel +: 16]),
      .tap_col_par       (tap_col_par[channel]),
      .tap_col_time      (tap_col_time[32*channel +: 32]),
      .capture           (capture),
      .row_activate      (row_activate[channel]),
      .row_precharge     (row_precharge[channel]),
      .row_precharge_all (row_precharge_all[channel]),
      .row_bank          (row_bank[channel]),
      .row_row           (row_row[channel]),
      .row_time          (row_time[channel]),
      .row_parity_error  (row_parity_error[channel]),
      .col_valid         (col_valid[channel]),
      .col_close         (col_close[channel]),
      .col_write         (col_write[channel]),
      .col_bank          (col_bank[channel]),
      .col_column        (col_column[channel]),
      .col_parity_error  (col_parity_error[channel]),
      .col_time          (col_time[channel])
    );
  end

  // PC pipelines
  for (genvar pc = 0; pc < 8; pc++) begin : g_pc
    localparam int CHANNEL = pc / 2;
    localparam int SIDE = pc % 2;

    burst_tap u_tap (
      .clk          (core_clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .tap_dq_valid (tap_dq_valid[pc]),
      .tap_dq_data  (tap_dq_data[256*pc +: 256]),
      .tap_dq_par   (tap_dq_par[8*pc +: 8]),
      .tap_dq_ecc   (tap_dq_ecc[32*pc +: 32]),
      .valid        (burst_valid[pc]),
      .data         (burst_data[pc]),
      .parity       (burst_parity[pc]),
      .ecc          (burst_ecc[pc])
    );

    burst_check u_check (
      .clk     (core_clk),
      .scan_en (scan_en),
      .valid   (burst_valid[pc]),
      .data    (burst_data[pc]),
      .parity  (burst_parity[pc]),
      .ecc     (burst_ecc[pc]),
      .flags   (check_flags[pc])
    );

    row_tracker u_tracker (
      .clk               (core_clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .activate          (row_activate[CHANNEL][SIDE]),
      .precharge         (row_precharge[CHANNEL][SIDE]),
      .precharge_all     (row_precharge_all[CHANNEL][SIDE]),
      .row_bank          (row_bank[CHANNEL]),
      .row_row           (row_row[CHANNEL]),
      .row_time          (row_time[CHANNEL]),
      .col_valid         (col_valid[CHANNEL][SIDE]),
      .col_close         (col_close[CHANNEL][SIDE]),
      .col_write         (col_write[CHANNEL]),
      .col_bank          (col_bank[CHANNEL]),
      .col_column        (col_column[CHANNEL]),
      .col_parity_error  (col_parity_error[CHANNEL]),
      .col_time          (col_time[CHANNEL]),
      .rd_latency        (rd_latency),
      .wr_latency        (wr_latency),
      .trcd              (trcd),
      .cmd_valid         (cmd_valid[pc]),
      .cmd_write         (cmd_write[pc]),
      .cmd_bank          (cmd_bank[pc]),
      .cmd_row           (cmd_row[pc]),
      .cmd_column        (cmd_column[pc]),
      .cmd_flags         (cmd_flags[pc]),
      .lookup_due        (lookup_due[pc])
    );

    latency_pipe #(
      .DEPTH (DEPTH)
    ) u_pipe (
      .clk             (core_clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .cmd_valid       (cmd_valid[pc]),
      .cmd_write       (cmd_write[pc]),
      .cmd_bank        (cmd_bank[pc]),
      .cmd_row         (cmd_row[pc]),
      .cmd_column      (cmd_column[pc]),
      .cmd_flags       (cmd_flags[pc]),
      .lookup_due      (lookup_due[pc]),
      .time_last       (time_last),
      .slot_last       (slot_last),
      .slot_last_index (slot_last_index),
      .slot_advance    (slot_advance),
      .slot_check      (slot_check),
      .burst           (burst_valid[pc]),
      .pair_active     (pair_active),
      .lone_burst_lost (lone_burst_lost),
      .request         (request[pc]),
      .has_burst       (has_burst[pc]),
      .kind            (kind[pc]),
      .bank            (bank[pc]),
      .row             (row[pc]),
      .column          (column[pc]),
      .flags           (flags[pc]),
      .dropped         (dropped[pc]),
      .start_lost      (start_lost[pc])
    );

    beat_buffer u_buffer (
      .clk           (core_clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .burst_pending (has_burst[pc]),
      .write         (grant[CHANNEL][SIDE] & has_burst[pc]),
      .write_data    (burst_data[pc]),
      .pop           (pop[CHANNEL][SIDE]),
      .read          (buffer_read[CHANNEL][SIDE]),
      .head_valid    (head_valid[pc]),
      .head_data     (head_data[pc])
    );

    rec_build #(
      .CHANNEL (2'(CHANNEL)),
      .PC      (1'(SIDE))
    ) u_build (
      .clk           (core_clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .born          (grant[CHANNEL][SIDE]),
      .kind          (kind[pc]),
      .bank          (bank[pc]),
      .row           (row[pc]),
      .column        (column[pc]),
      .flags         (flags[pc]),
      .time_now      (time_now),
      .check_flags   (check_flags[pc]),
      .rec_valid     (built_valid[pc]),
      .rec_data      (built_data[pc]),
      .rec_has_burst (built_has_burst[pc])
    );
  end

  // Channel credits, order and outputs
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    credit_ctrl u_credit (
      .clk          (core_clk),
      .rst          (rst),
      .rec_credit   (rec_credit[2*channel +: 2]),
      .request      (request[2*channel +: 2]),
      .has_burst    (has_burst[2*channel +: 2]),
      .burst_return (buffer_read[channel]),
      .grant        (grant[channel]),
      .lost         (lost[channel])
    );

    chan_order #(
      .CHANNEL (2'(channel))
    ) u_order (
      .clk          (core_clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .in_valid     (built_valid[2*channel +: 2]),
      .in_data_0    (built_data[2*channel]),
      .in_data_1    (built_data[2*channel+1]),
      .in_has_burst (built_has_burst[2*channel +: 2]),
      .order_push   (order_push[channel]),
      .rec_valid    (rec_valid[channel]),
      .rec_data     (rec_data[64*channel +: 64])
    );

    lane_out u_lane (
      .clk         (core_clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .order_push  (order_push[channel]),
      .head_valid  (head_valid[2*channel +: 2]),
      .head_data_0 (head_data[2*channel]),
      .head_data_1 (head_data[2*channel+1]),
      .pop         (pop[channel]),
      .lane_ready  (lane_ready[channel]),
      .lane_valid  (lane_valid[channel]),
      .lane_data   (lane_data[256*channel +: 256])
    );

    // Register the counter increments
    always_ff @(posedge core_clk) begin
      if (rst) begin
        stat_loss[2*channel +: 2] <= '0;
        stat_start_loss[2*channel +: 2] <= '0;
        stat_drop[2*channel +: 2] <= '0;
        stat_row_parity[2*channel +: 2] <= '0;
      end else begin
        stat_loss[2*channel +: 2] <= {1'b0, lost[channel][0]} + {1'b0, lost[channel][1]};
        stat_start_loss[2*channel +: 2] <= {1'b0, start_lost[2*channel]} + {1'b0, start_lost[2*channel+1]};
        stat_drop[2*channel +: 2] <= {1'b0, dropped[2*channel]} + {1'b0, dropped[2*channel+1]};
        stat_row_parity[2*channel +: 2] <= {1'b0, row_parity_error[channel]};
      end
    end
  end

  // Scan chains are stitched by the layout flow
  assign scan_out = '0;

endmodule
