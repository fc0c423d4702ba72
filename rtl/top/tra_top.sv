// Arklow-TRA top level
module tra_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ctrl_rst_n,
  output logic          ctrl_clk_out,
  input  logic [31:0]   tap_dq_valid,
  input  logic [8191:0] tap_dq_data,
  input  logic [255:0]  tap_dq_par,
  input  logic [1023:0] tap_dq_ecc,
  input  logic [15:0]   tap_row_valid,
  input  logic [639:0]  tap_row_cmd,
  input  logic [15:0]   tap_row_par,
  input  logic [511:0]  tap_row_time,
  input  logic [15:0]   tap_col_valid,
  input  logic [255:0]  tap_col_cmd,
  input  logic [15:0]   tap_col_par,
  input  logic [511:0]  tap_col_time,
  input  logic [127:0]  tap_time,
  output logic [15:0]   trace_data_valid,
  output logic [4095:0] trace_data,
  output logic [15:0]   trace_data_epoch,
  input  logic [15:0]   trace_data_ready,
  output logic [15:0]   trace_rec_valid,
  output logic [1023:0] trace_rec,
  input  logic [15:0]   trace_rec_ready,
  input  logic [15:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]    s_axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [15:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [83:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [83:0]   scan_out,
  input  logic          scan_en,
  input  logic          test_mode
);

  // Partition depth, reported in the ID register
  localparam int PENDING_DEPTH = tra_config::PENDING_DEPTH;

  // Records the top can hold per channel, the partition's credits
  localparam int QUEUE_DEPTH = 14;

  // Tap pins to the compare of the latest record of one time: partition 4,
  // channel order 2, transport 1, queue push 1, first key 1
  localparam int HORIZON_DELAY = 9;

  logic                  core_rst;
  logic                  counter_rst;
  logic                  ctrl_rst_req;
  logic                  div_stop;
  logic                  epoch;
  logic                  ctrl_clk_half;
  logic                  ctrl_clk;
  logic                  ctrl_rst;
  logic                  capture;
  logic [5:0]            rd_latency;
  logic [5:0]            wr_latency;
  logic [5:0]            trcd;
  logic                  counter_write;
  logic [5:0]            counter_index;
  logic [31:0]           counter_data;
  logic [5:0]            read_index;
  logic [31:0]           counter_value;
  logic [63:0][1:0]      increment;
  logic [3:0][18:0]      cfg_part;
  logic [15:0]           part_rec_valid;
  logic [15:0][63:0]     part_rec_data;
  logic [15:0]           rec_valid;
  logic [15:0][58:0]     rec_data;
  logic [15:0][1:0]      rec_credit;
  logic [15:0]           lane_valid;
  logic [15:0][255:0]    lane_data;
  logic [15:0]           lane_ready;
  logic [15:0]           merge_valid;
  logic [15:0][62:0]     merge_data;
  logic [15:0]           stage_room;
  logic [15:0]           stage_in_valid;
  logic [15:0][62:0]     stage_in_data;
  logic [15:0]           stage_valid;
  logic [15:0][62:0]     stage_data;
  logic [15:0][62:0]     rec_pin;
  logic [15:0]           stage_ready;
  logic [21:0]           merge_time;

  // Resets, epoch and control clock
  reset_control u_reset (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ctrl_rst_n   (ctrl_rst_n),
    .core_rst     (core_rst),
    .ctrl_rst_req (ctrl_rst_req),
    .div_stop     (div_stop),
    .epoch        (epoch)
  );

  clock_divider u_divider (
    .clk      (core_clk),
    .stop     (div_stop),
    .clk_half (ctrl_clk_half)
  );

  clock_mux u_ctrl_clock (
    .clk_func  (ctrl_clk_half),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (ctrl_clk)
  );

  assign ctrl_clk_out = ctrl_clk;

  reset_sync u_ctrl_sync (
    .clk      (ctrl_clk),
    .rst_n_in (!ctrl_rst_req),
    .rst      (ctrl_rst)
  );

  // Hold the partitions' scan inputs low outside shift
  // In functional mode scan_en is 0, so the long wires from the west scan pins to the partitions
  // carry no timed path into the partitions' first scan flops.
  logic [15:0] part_scan_in [4];

  for (genvar part = 0; part < 4; part++) begin : g_scan_gate
    assign part_scan_in[part] = scan_in[16*part +: 16] & {16{scan_en}};
  end

  // Registers on the control clock
  csr #(
    .PENDING_DEPTH (PENDING_DEPTH)
  ) u_csr (
    .clk            (ctrl_clk),
    .rst            (ctrl_rst),
    .counter_rst    (counter_rst),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .read_index     (read_index),
    .counter_value  (counter_value),
    .capture        (capture),
    .rd_latency     (rd_latency),
    .wr_latency     (wr_latency),
    .trcd           (trcd),
    .counter_write  (counter_write),
    .counter_index  (counter_index),
    .counter_data   (counter_data)
  );

  // Counters in the core domain
  // Give the counters a core reset synchronizer of their own, which takes
  // their two thousand reset loads off the merge's reset tree
  reset_sync u_counter_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (counter_rst)
  );

  stat_counters u_counters (
    .clk           (core_clk),
    .rst           (counter_rst),
    .ctrl_rst_req  (ctrl_rst_req),
    .scan_en       (scan_en),
    .increment     (increment),
    .counter_write (counter_write),
    .counter_index (counter_index),
    .counter_data  (counter_data),
    .read_index    (read_index),
    .read_value    (counter_value)
  );

  // Counter increments, four per channel
  logic [31:0] part_stat_loss;
  logic [31:0] part_stat_start_loss;
  logic [31:0] part_stat_drop;
  logic [31:0] part_stat_row_parity;
  logic [31:0] stat_loss;
  logic [31:0] stat_start_loss;
  logic [31:0] stat_drop;
  logic [31:0] stat_row_parity;

  // Stage the increments and the configuration at each partition
  // Each partition has its own configuration copy as well, so the strip is
  // crossed in three steps: control registers, copy, stage beside the
  // partition.
  for (genvar p = 0; p < 4; p++) begin : g_partition
    logic [31:0] stat_stage;
    logic        cfg_capture;
    logic [5:0]  cfg_rd_latency;
    logic [5:0]  cfg_wr_latency;
    logic [5:0]  cfg_trcd;
    logic [18:0] cfg_stage;

    always_ff @(posedge core_clk) begin
      if (counter_rst) begin
        stat_stage <= '0;
      end else begin
        stat_stage <= {part_stat_loss[8*p +: 8], part_stat_start_loss[8*p +: 8], part_stat_drop[8*p +: 8],
                       part_stat_row_parity[8*p +: 8]};
      end
    end

    assign {stat_loss[8*p +: 8], stat_start_loss[8*p +: 8], stat_drop[8*p +: 8], stat_row_parity[8*p +: 8]} = stat_stage;

    cfg_shadow u_shadow (
      .clk            (core_clk),
      .ctrl_rst_req   (ctrl_rst_req),
      .capture        (capture),
      .rd_latency     (rd_latency),
      .wr_latency     (wr_latency),
      .trcd           (trcd),
      .cfg_capture    (cfg_capture),
      .cfg_rd_latency (cfg_rd_latency),
      .cfg_wr_latency (cfg_wr_latency),
      .cfg_trcd       (cfg_trcd)
    );

    always_ff @(posedge core_clk) begin
      cfg_stage <= {cfg_capture, cfg_rd_latency, cfg_wr_latency, cfg_trcd};
    end

    assign cfg_part[p] = cfg_stage;
  end

  for (genvar c = 0; c < 16; c++) begin : g_increment
    assign increment[4*c + 0] = stat_loss[2*c +: 2];
    assign increment[4*c + 1] = stat_start_loss[2*c +: 2];
    assign increment[4*c + 2] = stat_drop[2*c +: 2];
    assign increment[4*c + 3] = stat_row_parity[2*c +: 2];
  end

  // Partitions, four channels each
  tra_part u_part0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tap_dq_valid    (tap_dq_valid[7:0]),
    .tap_dq_data     (tap_dq_data[2047:0]),
    .tap_dq_par      (tap_dq_par[63:0]),
    .tap_dq_ecc      (tap_dq_ecc[255:0]),
    .tap_row_valid   (tap_row_valid[3:0]),
    .tap_row_cmd     (tap_row_cmd[159:0]),
    .tap_row_par     (tap_row_par[3:0]),
    .tap_row_time    (tap_row_time[127:0]),
    .tap_col_valid   (tap_col_valid[3:0]),
    .tap_col_cmd     (tap_col_cmd[63:0]),
    .tap_col_par     (tap_col_par[3:0]),
    .tap_col_time    (tap_col_time[127:0]),
    .tap_time        (tap_time[31:0]),
    .cfg_capture     (cfg_part[0][18]),
    .cfg_rd_latency  (cfg_part[0][17:12]),
    .cfg_wr_latency  (cfg_part[0][11:6]),
    .cfg_trcd        (cfg_part[0][5:0]),
    .rec_valid       (part_rec_valid[3:0]),
    .rec_data        (part_rec_data[3:0]),
    .rec_credit      (rec_credit[3:0]),
    .lane_valid      (lane_valid[3:0]),
    .lane_data       (lane_data[3:0]),
    .lane_ready      (lane_ready[3:0]),
    .stat_loss       (part_stat_loss[7:0]),
    .stat_start_loss (part_stat_start_loss[7:0]),
    .stat_drop       (part_stat_drop[7:0]),
    .stat_row_parity (part_stat_row_parity[7:0]),
    .scan_in         (part_scan_in[0]),
    .scan_out        (scan_out[15:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  tra_part u_part1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tap_dq_valid    (tap_dq_valid[15:8]),
    .tap_dq_data     (tap_dq_data[4095:2048]),
    .tap_dq_par      (tap_dq_par[127:64]),
    .tap_dq_ecc      (tap_dq_ecc[511:256]),
    .tap_row_valid   (tap_row_valid[7:4]),
    .tap_row_cmd     (tap_row_cmd[319:160]),
    .tap_row_par     (tap_row_par[7:4]),
    .tap_row_time    (tap_row_time[255:128]),
    .tap_col_valid   (tap_col_valid[7:4]),
    .tap_col_cmd     (tap_col_cmd[127:64]),
    .tap_col_par     (tap_col_par[7:4]),
    .tap_col_time    (tap_col_time[255:128]),
    .tap_time        (tap_time[63:32]),
    .cfg_capture     (cfg_part[1][18]),
    .cfg_rd_latency  (cfg_part[1][17:12]),
    .cfg_wr_latency  (cfg_part[1][11:6]),
    .cfg_trcd        (cfg_part[1][5:0]),
    .rec_valid       (part_rec_valid[7:4]),
    .rec_data        (part_rec_data[7:4]),
    .rec_credit      (rec_credit[7:4]),
    .lane_valid      (lane_valid[7:4]),
    .lane_data       (lane_data[7:4]),
    .lane_ready      (lane_ready[7:4]),
    .stat_loss       (part_stat_loss[15:8]),
    .stat_start_loss (part_stat_start_loss[15:8]),
    .stat_drop       (part_stat_drop[15:8]),
    .stat_row_parity (part_stat_row_parity[15:8]),
    .scan_in         (part_scan_in[1]),
    .scan_out        (scan_out[31:16]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  tra_part u_part2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tap_dq_valid    (tap_dq_valid[23:16]),
    .tap_dq_data     (tap_dq_data[6143:4096]),
    .tap_dq_par      (tap_dq_par[191:128]),
    .tap_dq_ecc      (tap_dq_ecc[767:512]),
    .tap_row_valid   (tap_row_valid[11:8]),
    .tap_row_cmd     (tap_row_cmd[479:320]),
    .tap_row_par     (tap_row_par[11:8]),
    .tap_row_time    (tap_row_time[383:256]),
    .tap_col_valid   (tap_col_valid[11:8]),
    .tap_col_cmd     (tap_col_cmd[191:128]),
    .tap_col_par     (tap_col_par[11:8]),
    .tap_col_time    (tap_col_time[383:256]),
    .tap_time        (tap_time[95:64]),
    .cfg_capture     (cfg_part[2][18]),
    .cfg_rd_latency  (cfg_part[2][17:12]),
    .cfg_wr_latency  (cfg_part[2][11:6]),
    .cfg_trcd        (cfg_part[2][5:0]),
    .rec_valid       (part_rec_valid[11:8]),
    .rec_data        (part_rec_data[11:8]),
    .rec_credit      (rec_credit[11:8]),
    .lane_valid      (lane_valid[11:8]),
    .lane_data       (lane_data[11:8]),
    .lane_ready      (lane_ready[11:8]),
    .stat_loss       (part_stat_loss[23:16]),
    .stat_start_loss (part_stat_start_loss[23:16]),
    .stat_drop       (part_stat_drop[23:16]),
    .stat_row_parity (part_stat_row_parity[23:16]),
    .scan_in         (part_scan_in[2]),
    .scan_out        (scan_out[47:32]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  tra_part u_part3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tap_dq_valid    (tap_dq_valid[31:24]),
    .tap_dq_data     (tap_dq_data[8191:6144]),
    .tap_dq_par      (tap_dq_par[255:192]),
    .tap_dq_ecc      (tap_dq_ecc[1023:768]),
    .tap_row_valid   (tap_row_valid[15:12]),
    .tap_row_cmd     (tap_row_cmd[639:480]),
    .tap_row_par     (tap_row_par[15:12]),
    .tap_row_time    (tap_row_time[511:384]),
    .tap_col_valid   (tap_col_valid[15:12]),
    .tap_col_cmd     (tap_col_cmd[255:192]),
    .tap_col_par     (tap_col_par[15:12]),
    .tap_col_time    (tap_col_time[511:384]),
    .tap_time        (tap_time[127:96]),
    .cfg_capture     (cfg_part[3][18]),
    .cfg_rd_latency  (cfg_part[3][17:12]),
    .cfg_wr_latency  (cfg_part[3][11:6]),
    .cfg_trcd        (cfg_part[3][5:0]),
    .rec_valid       (part_rec_valid[15:12]),
    .rec_data        (part_rec_data[15:12]),
    .rec_credit      (rec_credit[15:12]),
    .lane_valid      (lane_valid[15:12]),
    .lane_data       (lane_data[15:12]),
    .lane_ready      (lane_ready[15:12]),
    .stat_loss       (part_stat_loss[31:24]),
    .stat_start_loss (part_stat_start_loss[31:24]),
    .stat_drop       (part_stat_drop[31:24]),
    .stat_row_parity (part_stat_row_parity[31:24]),
    .scan_in         (part_scan_in[3]),
    .scan_out        (scan_out[63:48]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // Scan chains of the top are stitched by the flow
  assign scan_out[83:64] = '0;

  // Data lanes: a two-entry slice beside the pins, so that the pin ready
  // stays in the slice and the partition sees a ready from a flop
  for (genvar c = 0; c < 16; c++) begin : g_data_lane
    logic epoch_pin;

    trace_out #(
      .WIDTH (256)
    ) u_out (
      .clk       (core_clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .in_valid  (lane_valid[c]),
      .in_data   (lane_data[c]),
      .in_ready  (lane_ready[c]),
      .pin_valid (trace_data_valid[c]),
      .pin_data  (trace_data[256*c +: 256]),
      .pin_ready (trace_data_ready[c])
    );

    always_ff @(posedge core_clk) begin
      epoch_pin <= epoch;
    end

    assign trace_data_epoch[c] = epoch_pin;
  end

  // Carry each channel's records one cycle towards the merge queues
  for (genvar c = 0; c < 16; c++) begin : g_transport
    logic        record_valid;
    logic [58:0] record;
    logic        record_clk;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        record_valid <= 1'b0;
      end else begin
        record_valid <= part_rec_valid[c];
      end
    end

    clock_gate u_gate (
      .clk     (core_clk),
      .enable  (part_rec_valid[c]),
      .scan_en (scan_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= {part_rec_data[c][63:42], part_rec_data[c][36:0]};
    end

    assign rec_valid[c] = record_valid;
    assign rec_data[c] = record;
  end

  // Merge the channels into the record lanes
  assign merge_time = tap_time[21:0];

  ts_merge #(
    .QUEUE_DEPTH   (QUEUE_DEPTH),
    .HORIZON_DELAY (HORIZON_DELAY)
  ) u_merge (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .tap_time   (merge_time),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_credit (rec_credit),
    .lane_room  (stage_room),
    .lane_valid (merge_valid),
    .lane_data  (merge_data)
  );

  // Record lanes: transport from the crossbar, staging, output register
  for (genvar k = 0; k < 16; k++) begin : g_record_lane
    logic        transport_valid;
    logic [62:0] transport;
    logic        transport_clk;
    logic        epoch_pin;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        transport_valid <= 1'b0;
      end else begin
        transport_valid <= merge_valid[k];
      end
    end

    clock_gate u_gate (
      .clk     (core_clk),
      .enable  (merge_valid[k]),
      .scan_en (scan_en),
      .gclk    (transport_clk)
    );

    always_ff @(posedge transport_clk) begin
      transport <= merge_data[k];
    end

    assign stage_in_valid[k] = transport_valid;
    assign stage_in_data[k] = transport;

    rec_stage u_stage (
      .clk       (core_clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .in_valid  (stage_in_valid[k]),
      .in_data   (stage_in_data[k]),
      .room      (stage_room[k]),
      .out_valid (stage_valid[k]),
      .out_data  (stage_data[k]),
      .out_ready (stage_ready[k])
    );

    trace_out #(
      .WIDTH (63)
    ) u_out (
      .clk       (core_clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .in_valid  (stage_valid[k]),
      .in_data   (stage_data[k]),
      .in_ready  (stage_ready[k]),
      .pin_valid (trace_rec_valid[k]),
      .pin_data  (rec_pin[k]),
      .pin_ready (trace_rec_ready[k])
    );

    // Insert the epoch, the same for every record that can be at the pins
    always_ff @(posedge core_clk) begin
      epoch_pin <= epoch;
    end

    assign trace_rec[64*k +: 64] = {rec_pin[k][62:41], epoch_pin, rec_pin[k][40:0]};
  end

endmodule
