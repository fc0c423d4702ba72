// Timestamp merge
module ts_merge #(
  parameter int CHANNELS = 16,
  parameter int QUEUE_DEPTH = 14,
  parameter int KEY_BITS = 6,
  parameter int HORIZON_DELAY = 10
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [21:0]               tap_time,
  input  logic [CHANNELS-1:0]       rec_valid,
  input  logic [CHANNELS-1:0][58:0] rec_data,
  output logic [CHANNELS-1:0][1:0]  rec_credit,
  input  logic [CHANNELS-1:0]       lane_room,
  output logic [CHANNELS-1:0]       lane_valid,
  output logic [CHANNELS-1:0][62:0] lane_data
);

  logic [21:0]                             base;
  logic [21:KEY_BITS]                      base_step;
  logic [21:0]                             horizon;
  logic [KEY_BITS-1:0]                     horizon_distance;
  logic [CHANNELS-1:0][1:0][58:0]          front_record;
  logic [CHANNELS-1:0][1:0][36:0]          front_fields;
  logic [CHANNELS-1:0][1:0][KEY_BITS-1:0]  front_distance;
  logic [21:0]                             key_base;
  logic [CHANNELS-1:0][21:0]               head_time;
  logic [CHANNELS-1:0]                     head_valid;
  logic [CHANNELS-1:0][2:0][KEY_BITS-1:0]  key_distance;
  logic [CHANNELS-1:0][2:0]                key_pc;
  logic [CHANNELS-1:0][1:0][KEY_BITS:0]    order_key;
  logic [CHANNELS-1:0][1:0]                mature;
  logic [CHANNELS-1:0][1:0]                releasable;
  logic [CHANNELS*(CHANNELS-1)/2-1:0][3:0] order;
  logic                                    stall;
  logic [CHANNELS-1:0][1:0]                release_now;
  logic [CHANNELS-1:0][1:0]                released;
  logic [CHANNELS-1:0][1:0]                last;
  logic [CHANNELS-1:0][1:0][4:0]           rank;
  logic                                    hold;
  logic                                    second_half;
  logic                                    marker;
  logic [21:0]                             marker_time;
  logic                                    last_update;
  logic [1:0]                              last_top;

  // Queue each channel's records
  for (genvar c = 0; c < CHANNELS; c++) begin : g_queue
    merge_queue #(
      .DEPTH    (QUEUE_DEPTH),
      .KEY_BITS (KEY_BITS)
    ) u_queue (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .push             (rec_valid[c]),
      .push_record      (rec_data[c]),
      .pop              (release_now[c]),
      .base             (base),
      .base_step        (base_step),
      .horizon_distance (horizon_distance),
      .front_record     (front_record[c]),
      .head_time        (head_time[c]),
      .head_valid       (head_valid[c]),
      .key_distance     (key_distance[c]),
      .key_pc           (key_pc[c]),
      .order_key        (order_key[c]),
      .mature           (mature[c])
    );

    for (genvar i = 0; i < 2; i++) begin : g_front
      assign front_fields[c][i] = front_record[c][i][36:0];
      assign front_distance[c][i] = key_distance[c][i];
    end
  end

  // Keep the base that this cycle's keys were measured from
  always_ff @(posedge clk) begin
    key_base <= base;
  end

  // Every record must reach its queue two horizon steps before its time,
  // because its key reads as FAR in the cycle after the push
  for (genvar c = 0; c < CHANNELS; c++) begin : g_check
    logic [21:0] lead;

    assign lead = rec_data[c][58:37] - horizon;

    always_ff @(posedge clk) begin
      if (!rst && rec_valid[c]) begin
        assert (lead > 22'd1 && !lead[21]);
      end
    end
  end

  // Track the horizon and the oldest live time
  merge_base #(
    .CHANNELS      (CHANNELS),
    .KEY_BITS      (KEY_BITS),
    .HORIZON_DELAY (HORIZON_DELAY)
  ) u_base (
    .clk              (clk),
    .rst              (rst),
    .tap_time         (tap_time),
    .head_time        (head_time),
    .head_valid       (head_valid),
    .base_next        (base),
    .base_step        (base_step),
    .horizon          (horizon),
    .horizon_distance (horizon_distance)
  );

  // Compare the front entries
  merge_compare #(
    .CHANNELS (CHANNELS),
    .KEY_BITS (KEY_BITS)
  ) u_compare (
    .key_distance     (key_distance),
    .key_pc           (key_pc),
    .order_key        (order_key),
    .mature           (mature),
    .releasable       (releasable),
    .order            (order)
  );

  // Stall while any lane lacks room
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b1;
    end else begin
      stall <= !(&lane_room);
    end
  end

  // Release and rank
  merge_rank #(
    .CHANNELS (CHANNELS)
  ) u_rank (
    .clk         (clk),
    .rst         (rst),
    .mature      (mature),
    .releasable  (releasable),
    .order       (order),
    .horizon     (horizon),
    .stall       (stall),
    .last_update (last_update),
    .last_top    (last_top),
    .release_now (release_now),
    .released    (released),
    .last        (last),
    .rank        (rank),
    .hold        (hold),
    .second_half (second_half),
    .marker      (marker),
    .marker_time (marker_time)
  );

  // Return one credit per release
  for (genvar c = 0; c < CHANNELS; c++) begin : g_credit
    always_ff @(posedge clk) begin
      if (rst) begin
        rec_credit[c] <= '0;
      end else begin
        rec_credit[c] <= {release_now[c][1], release_now[c][0] && !release_now[c][1]};
      end
    end
  end

  // Steer releases to the record lanes
  merge_crossbar #(
    .CHANNELS (CHANNELS)
  ) u_crossbar (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .front_fields   (front_fields),
    .front_distance (front_distance),
    .key_base       (key_base),
    .release_now    (release_now),
    .released       (released),
    .last           (last),
    .rank           (rank),
    .hold           (hold),
    .second_half    (second_half),
    .marker         (marker),
    .marker_time    (marker_time),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .last_update    (last_update),
    .last_top       (last_top)
  );

endmodule
