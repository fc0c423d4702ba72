// Merge crossbar to the record lanes
module merge_crossbar #(
  parameter int CHANNELS = 16
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            epoch,
  input  logic [CHANNELS-1:0][58:0]       head_record,
  input  logic [CHANNELS-1:0]             release_now,
  input  logic [CHANNELS-1:0]             released,
  input  logic [CHANNELS-1:0][3:0]        rank,
  input  logic                            marker,
  input  logic [21:0]                     marker_time,
  output logic [CHANNELS-1:0]             lane_valid,
  output logic [CHANNELS-1:0][63:0]       lane_data,
  output logic                            last_update,
  output logic [1:0]                      last_top
);

  logic [CHANNELS-1:0][58:0]         candidate;
  logic [CHANNELS-1:0]               candidate_clk;
  logic [CHANNELS-1:0][63:0]         record;
  logic [63:0]                       marker_record;
  logic [3:0]                        rotation;
  logic [4:0]                        release_count;
  logic [3:0]                        last_rank;
  logic [CHANNELS-1:0][3:0]          lane_index;
  logic [CHANNELS-1:0][CHANNELS-1:0] select;
  logic [CHANNELS-1:0]               marker_select;
  logic [CHANNELS-1:0]               lane_valid_next;
  logic [CHANNELS-1:0][63:0]         lane_data_next;
  logic [CHANNELS-1:0]               lane_clk;

  // Hold each released head for the crossbar
  for (genvar c = 0; c < CHANNELS; c++) begin : g_candidate
    clock_gate u_gate (
      .clk     (clk),
      .enable  (release_now[c]),
      .scan_en (scan_en),
      .gclk    (candidate_clk[c])
    );

    logic [58:0] held;

    always_ff @(posedge candidate_clk[c]) begin
      held <= head_record[c];
    end

    assign candidate[c] = held;

    assign record[c] = {candidate[c][58:37], epoch, 4'(c), candidate[c][36:0]};
  end

  assign marker_record = {marker_time, epoch, 4'd0, 1'b0, 3'd7, 33'd0};

  // Count this cycle's releases
  always_comb begin
    release_count = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      release_count = release_count + 5'(released[c]);
    end
  end

  // Place release k on lane rotation + k
  for (genvar c = 0; c < CHANNELS; c++) begin : g_index
    assign lane_index[c] = rotation + rank[c];
  end

  for (genvar lane = 0; lane < CHANNELS; lane++) begin : g_lane
    for (genvar c = 0; c < CHANNELS; c++) begin : g_source
      assign select[lane][c] = released[c] && (lane_index[c] == 4'(lane));
    end

    assign marker_select[lane] = marker && (rotation == 4'(lane));
    assign lane_valid_next[lane] = (|select[lane]) || marker_select[lane];

    always_comb begin
      lane_data_next[lane] = marker_select[lane] ? marker_record : 64'd0;
      for (int c = 0; c < CHANNELS; c++) begin
        lane_data_next[lane] = lane_data_next[lane] | (select[lane][c] ? record[c] : 64'd0);
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (lane_valid_next[lane]),
      .scan_en (scan_en),
      .gclk    (lane_clk[lane])
    );

    logic [63:0] data;

    always_ff @(posedge lane_clk[lane]) begin
      data <= lane_data_next[lane];
    end

    assign lane_data[lane] = data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_valid_next;
    end
  end

  // Advance the rotation past this cycle's entries
  always_ff @(posedge clk) begin
    if (rst) begin
      rotation <= '0;
    end else begin
      rotation <= rotation + release_count[3:0] + 4'(marker);
    end
  end

  // Report the top time bits of the last release
  assign last_rank = release_count[3:0] - 4'd1;
  assign last_update = |released;

  always_comb begin
    last_top = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (released[c] && rank[c] == last_rank) begin
        last_top = last_top | candidate[c][58:57];
      end
    end
  end

endmodule
