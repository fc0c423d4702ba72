// Merge release and rank
module merge_rank #(
  parameter int CHANNELS = 16
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic [CHANNELS-1:0][1:0]                mature,
  input  logic [CHANNELS-1:0][1:0]                releasable,
  input  logic [CHANNELS*(CHANNELS-1)/2-1:0][3:0] order,
  input  logic [21:0]                             horizon,
  input  logic                                    stall,
  input  logic                                    last_update,
  input  logic [1:0]                              last_top,
  output logic [CHANNELS-1:0][1:0]                release_now,
  output logic [CHANNELS-1:0][1:0]                released,
  output logic [CHANNELS-1:0][1:0]                last,
  output logic [CHANNELS-1:0][1:0][4:0]           rank,
  output logic                                    hold,
  output logic                                    second_half,
  output logic                                    marker,
  output logic [21:0]                             marker_time
);

  logic                              go;
  logic [CHANNELS-1:0][1:0]          beyond_lanes;
  logic [CHANNELS-1:0][1:0][4:0]     rank_now;
  logic [CHANNELS-1:0][1:0]          last_now;
  logic                              marker_now;
  logic [1:0]                        stream_top;
  logic [CHANNELS-1:0]               head_mature;

  // Pair number of two channels, lower first
  function automatic int pair_index(input int lower, input int upper);
    return lower * (2 * CHANNELS - lower - 1) / 2 + (upper - lower - 1);
  endfunction

  // Release the whole releasable prefix unless the lanes are full or the
  // last decision still has its second half to place
  assign go = !stall && !hold;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_release
    assign release_now[c] = releasable[c] & {2{go}};
    assign head_mature[c] = mature[c][0];
  end

  // Hold a decision of more than 16 releases for its second crossbar cycle
  // A release ranked 16 or later marks such a decision. It is found from the
  // decision's registers in the cycle after it, which keeps it off the
  // channel compare.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_beyond
    assign beyond_lanes[c][0] = released[c][0] && rank[c][0][4];
    assign beyond_lanes[c][1] = released[c][1] && rank[c][1][4];
  end

  assign hold = (|beyond_lanes) && !second_half;

  // Rank each candidate by the candidates before it
  for (genvar c = 0; c < CHANNELS; c++) begin : g_rank
    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic [2*CHANNELS-3:0] earlier;

      for (genvar d = 0; d < CHANNELS; d++) begin : g_other
        localparam int SLOT = (d < c) ? d : d - 1;

        if (d < c) begin : g_low
          assign earlier[2*SLOT]     = order[pair_index(d, c)][i];
          assign earlier[2*SLOT + 1] = order[pair_index(d, c)][2 + i];
        end else if (d > c) begin : g_high
          assign earlier[2*SLOT]     = !order[pair_index(c, d)][2*i];
          assign earlier[2*SLOT + 1] = !order[pair_index(c, d)][2*i + 1];
        end
      end

      always_comb begin
        rank_now[c][i] = 5'(i);
        for (int n = 0; n < 2 * CHANNELS - 2; n++) begin
          rank_now[c][i] = rank_now[c][i] + 5'(earlier[n]);
        end
      end

      // Mark the release that no other release follows
      // The releases are a prefix of the order, so the last one's rank plus
      // one is the decision's count. That spares the crossbar a count of
      // the releases ahead of its rotation update.
      logic [2*CHANNELS-3:0] later_release;

      for (genvar d = 0; d < CHANNELS; d++) begin : g_later
        localparam int SLOT = (d < c) ? d : d - 1;

        if (d != c) begin : g_other
          assign later_release[2*SLOT]     = !earlier[2*SLOT] && releasable[d][0];
          assign later_release[2*SLOT + 1] = !earlier[2*SLOT + 1] && releasable[d][1];
        end
      end

      if (i == 0) begin : g_first
        assign last_now[c][i] = releasable[c][0] && !releasable[c][1] && !(|later_release);
      end else begin : g_second
        assign last_now[c][i] = releasable[c][1] && !(|later_release);
      end
    end
  end

  // Send a marker when the horizon crosses a 2^20 boundary
  assign marker_now = go && !(|head_mature) && !(|released) && (horizon[21:20] != stream_top);

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_top <= horizon[21:20];
    end else if (marker_now) begin
      stream_top <= horizon[21:20];
    end else if (last_update) begin
      stream_top <= last_top;
    end
  end

  // Register the decision, and keep it while its second half is placed
  always_ff @(posedge clk) begin
    if (rst) begin
      released <= '0;
      last <= '0;
      second_half <= 1'b0;
      marker <= 1'b0;
    end else begin
      second_half <= hold;
      marker <= marker_now;
      if (!hold) begin
        released <= release_now;
        last <= go ? last_now : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      rank <= rank_now;
    end
    marker_time <= horizon;
  end

endmodule
