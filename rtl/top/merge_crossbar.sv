// Merge crossbar to the record lanes
module merge_crossbar #(
  parameter int CHANNELS = 16
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [CHANNELS-1:0][1:0][36:0]      front_fields,
  input  logic [CHANNELS-1:0][1:0][5:0]       front_distance,
  input  logic [21:0]                         key_base,
  input  logic [CHANNELS-1:0][1:0]            release_now,
  input  logic [CHANNELS-1:0][1:0]            released,
  input  logic [CHANNELS-1:0][1:0]            last,
  input  logic [CHANNELS-1:0][1:0][4:0]       rank,
  input  logic                                hold,
  input  logic                                second_half,
  input  logic                                marker,
  input  logic [21:0]                         marker_time,
  output logic [CHANNELS-1:0]                 lane_valid,
  output logic [CHANNELS-1:0][62:0]           lane_data,
  output logic                                last_update,
  output logic [1:0]                          last_top
);

  localparam int SOURCES = 2 * CHANNELS;

  logic [SOURCES-1:0][5:0]           candidate_distance;
  logic [SOURCES-1:0][46:0]          record;
  logic [SOURCES-1:0]                placed;
  logic [SOURCES-1:0][4:0]           source_rank;
  logic [SOURCES-1:0]                source_released;
  logic [SOURCES-1:0]                source_last;
  logic [21:0]                       decision_base;
  logic [21:0]                       lane_base;
  logic [21:0]                       lane_base_next;
  logic [21:6]                       lane_base_step;
  logic [46:0]                       marker_record;
  logic [3:0]                        offset_step;
  logic [CHANNELS-1:0][3:0]          offset;
  logic [3:0]                        last_rank;
  logic                              any_released;
  logic                              base_near_top;
  logic [6:0]                        base_gap;
  logic [SOURCES-1:0]                crosses;
  logic [CHANNELS-1:0][SOURCES-1:0]  select;
  logic [CHANNELS-1:0]               marker_select;
  logic [CHANNELS-1:0]               lane_valid_next;
  logic [CHANNELS-1:0][46:0]         lane_entry_next;
  logic [CHANNELS-1:0]               lane_clk;
  logic                              place_any;

  // Hold the released front entries; the queues have moved on by the next cycle.
  // A released record is never FAR, so its time is the decision's base plus
  // its key, and only the key crosses the crossbar.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    for (genvar i = 0; i < 2; i++) begin : g_entry
      localparam int S = 2 * c + i;

      logic        held_clk;
      logic [42:0] held;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (release_now[c][i]),
        .scan_en (scan_en),
        .gclk    (held_clk)
      );

      always_ff @(posedge held_clk) begin
        held <= {front_distance[c][i], front_fields[c][i]};
      end

      assign candidate_distance[S] = held[42:37];
      assign record[S] = {held[42:37], 4'(c), held[36:0]};
      assign source_rank[S] = rank[c][i];
      assign source_released[S] = released[c][i];
      assign source_last[S] = last[c][i];
      assign placed[S] = released[c][i] && (rank[c][i][4] == second_half);
    end
  end

  // A marker carries its whole time in the base, with distance 0
  assign marker_record = {6'd0, 4'd0, 1'b0, 3'd7, 33'd0};

  // Keep the base of the decision's keys
  always_ff @(posedge clk) begin
    if (!hold) begin
      decision_base <= key_base;
      base_near_top <= &key_base[19:6];
      base_gap <= 7'd64 - 7'(key_base[5:0]);
    end
  end

  // Take the rank of the decision's last release
  always_comb begin
    last_rank = '0;
    for (int s = 0; s < SOURCES; s++) begin
      last_rank = last_rank | (source_last[s] ? source_rank[s][3:0] : 4'd0);
    end
  end

  assign any_released = |source_released;

  // Step the offsets back by the decision's count, the last rank plus one
  // In four bits, minus (last_rank + 1) is plus ~last_rank. Markers and
  // releases never share a cycle.
  always_comb begin
    offset_step = 4'd0;
    if (marker) begin
      offset_step = 4'd15;
    end else if (any_released) begin
      offset_step = ~last_rank;
    end
  end

  // Keep each lane's offset from the stream rotation, so that placing needs
  // only a compare. Every offset moves back by the decision's releases once
  // the whole decision is placed.
  for (genvar k = 0; k < CHANNELS; k++) begin : g_offset
    always_ff @(posedge clk) begin
      if (rst) begin
        offset[k] <= 4'(k);
      end else if (!hold) begin
        offset[k] <= offset[k] + offset_step;
      end
    end
  end

  // Place release k on lane rotation + k, the first 16 in the first cycle
  assign place_any = (|placed) || marker;

  for (genvar k = 0; k < CHANNELS; k++) begin : g_lane
    logic [46:0] entry;

    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      assign select[k][s] = placed[s] && (source_rank[s][3:0] == offset[k]);
    end

    assign marker_select[k] = marker && (offset[k] == 4'd0);
    assign lane_valid_next[k] = (|select[k]) || marker_select[k];

    always_comb begin
      lane_entry_next[k] = marker_select[k] ? marker_record : 47'd0;
      for (int s = 0; s < SOURCES; s++) begin
        lane_entry_next[k] = lane_entry_next[k] | (select[k][s] ? record[s] : 47'd0);
      end
    end

    // Clock every lane register when anything is placed, so that the gate
    // enable does not wait for the lane select. Lanes left empty load zero.
    clock_gate u_gate (
      .clk     (clk),
      .enable  (place_any),
      .scan_en (scan_en),
      .gclk    (lane_clk[k])
    );

    always_ff @(posedge lane_clk[k]) begin
      entry <= lane_entry_next[k];
    end

    // Rebuild the time from the base of the cycle that loaded the lane
    logic [6:0] time_low;

    assign time_low = {1'b0, lane_base[5:0]} + {1'b0, entry[46:41]};
    assign lane_data[k] = {time_low[6] ? lane_base_step : lane_base[21:6], time_low[5:0], entry[40:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_valid_next;
    end
  end

  // Markers and releases never share a cycle, so one base serves every lane
  // The upper base bits plus one are kept ready for a carry out of the key
  assign lane_base_next = marker ? marker_time : decision_base;

  always_ff @(posedge clk) begin
    lane_base <= lane_base_next;
    lane_base_step <= lane_base_next[21:6] + 16'd1;
  end

  // Report the top time bits of the decision's last release
  // The last release has the largest key, so its time crosses into the next
  // 2^20 block exactly when any released key does. That needs no rank.
  assign last_update = (|released) && !second_half;

  for (genvar source = 0; source < SOURCES; source++) begin : g_cross
    assign crosses[source] = source_released[source] && ({1'b0, candidate_distance[source]} >= base_gap);
  end

  assign last_top = decision_base[21:20] + 2'(base_near_top && (|crosses));

endmodule
