// Merge crossbar to the record lanes
module merge_crossbar #(
  parameter int CHANNELS = 16
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                epoch,
  input  logic [CHANNELS-1:0][1:0][36:0]      front_fields,
  input  logic [CHANNELS-1:0][1:0][5:0]       front_distance,
  input  logic [21:0]                         key_base,
  input  logic [CHANNELS-1:0][1:0]            release_now,
  input  logic [CHANNELS-1:0][1:0]            released,
  input  logic [CHANNELS-1:0][1:0][4:0]       rank,
  input  logic                                hold,
  input  logic                                second_half,
  input  logic                                marker,
  input  logic [21:0]                         marker_time,
  output logic [CHANNELS-1:0]                 lane_valid,
  output logic [CHANNELS-1:0][63:0]           lane_data,
  output logic                                last_update,
  output logic [1:0]                          last_top
);

  localparam int SOURCES = 2 * CHANNELS;

  logic [SOURCES-1:0][5:0]           candidate_distance;
  logic [SOURCES-1:0][46:0]          record;
  logic [SOURCES-1:0]                placed;
  logic [SOURCES-1:0][4:0]           source_rank;
  logic [SOURCES-1:0]                source_released;
  logic [21:0]                       decision_base;
  logic [21:0]                       lane_base;
  logic [46:0]                       marker_record;
  logic [3:0]                        rotation;
  logic [3:0]                        rotation_next;
  logic [CHANNELS-1:0][3:0]          offset;
  logic [5:0]                        release_count;
  logic [4:0]                        last_rank;
  logic [5:0]                        last_distance;
  logic [21:0]                       last_time;
  logic [CHANNELS-1:0][SOURCES-1:0]  select;
  logic [CHANNELS-1:0]               marker_select;
  logic [CHANNELS-1:0]               lane_valid_next;
  logic [CHANNELS-1:0][46:0]         lane_entry_next;
  logic [CHANNELS-1:0]               lane_clk;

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
      assign placed[S] = released[c][i] && (rank[c][i][4] == second_half);
    end
  end

  // A marker carries its whole time in the base, with distance 0
  assign marker_record = {6'd0, 4'd0, 1'b0, 3'd7, 33'd0};

  // Keep the base of the decision's keys
  always_ff @(posedge clk) begin
    if (!hold) begin
      decision_base <= key_base;
    end
  end

  // Count the decision's releases
  always_comb begin
    release_count = '0;
    for (int s = 0; s < SOURCES; s++) begin
      release_count = release_count + 6'(source_released[s]);
    end
  end

  // Advance the rotation once the whole decision is placed
  assign rotation_next = hold ? rotation : rotation + release_count[3:0] + 4'(marker);

  always_ff @(posedge clk) begin
    if (rst) begin
      rotation <= '0;
    end else begin
      rotation <= rotation_next;
    end
  end

  // Keep each lane's offset from the rotation, so that placing needs only a compare
  for (genvar k = 0; k < CHANNELS; k++) begin : g_offset
    always_ff @(posedge clk) begin
      if (rst) begin
        offset[k] <= 4'(k);
      end else begin
        offset[k] <= 4'(k) - rotation_next;
      end
    end
  end

  // Place release k on lane rotation + k, the first 16 in the first cycle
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

    clock_gate u_gate (
      .clk     (clk),
      .enable  (lane_valid_next[k]),
      .scan_en (scan_en),
      .gclk    (lane_clk[k])
    );

    always_ff @(posedge lane_clk[k]) begin
      entry <= lane_entry_next[k];
    end

    // Rebuild the time from the base of the cycle that loaded the lane
    assign lane_data[k] = {lane_base + 22'(entry[46:41]), epoch, entry[40:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_valid_next;
    end
  end

  // Markers and releases never share a cycle, so one base serves every lane
  always_ff @(posedge clk) begin
    lane_base <= marker ? marker_time : decision_base;
  end

  // Report the top time bits of the decision's last release
  assign last_rank = release_count[4:0] - 5'd1;
  assign last_update = (|released) && !second_half;

  always_comb begin
    last_distance = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (source_released[s] && source_rank[s] == last_rank) begin
        last_distance = last_distance | candidate_distance[s];
      end
    end
  end

  assign last_time = decision_base + 22'(last_distance);
  assign last_top = 2'(last_time >> 20);

endmodule
