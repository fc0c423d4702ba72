// Merge rank and release stage
module merge_rank #(
  parameter int CHANNELS = 16
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic [CHANNELS*(CHANNELS-1)/2-1:0][7:0] order,
  input  logic [CHANNELS-1:0][1:0]                mature,
  input  logic [21:0]                             horizon_time,
  input  logic                                    stall,
  input  logic                                    last_update,
  input  logic [1:0]                              last_top,
  output logic [CHANNELS-1:0]                     release_now,
  output logic [CHANNELS-1:0]                     released,
  output logic [CHANNELS-1:0][3:0]                rank,
  output logic                                    marker,
  output logic [21:0]                             marker_time
);

  logic [CHANNELS-1:0]               offered_mature;
  logic [CHANNELS-1:0][CHANNELS-1:0] offered_before;
  logic [CHANNELS-1:0][CHANNELS-1:0] blocker_before;
  logic [CHANNELS-1:0]               releasable;
  logic [CHANNELS-1:0]               waiting;
  logic [CHANNELS-1:0][3:0]          rank_now;
  logic                              marker_now;
  logic [1:0]                        stream_top;

  // Pair number of two channels, lower first
  function automatic int pair_index(input int lower, input int upper);
    return lower * (2 * CHANNELS - lower - 1) / 2 + (upper - lower - 1);
  endfunction

  // The queues pop at the end of this stage, so last cycle's release is still
  // at the head in this cycle's compare: offer the second entry there.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_offer
    assign offered_mature[c] = released[c] ? mature[c][1] : mature[c][0];
  end

  // Select the pair orders that this cycle's offers need
  for (genvar c = 0; c < CHANNELS; c++) begin : g_column
    for (genvar d = 0; d < CHANNELS; d++) begin : g_row
      if (d == c) begin : g_self
        assign offered_before[c][d] = 1'b0;
        assign blocker_before[c][d] = 1'b0;
      end else begin : g_other
        logic [1:0][1:0] offered_choice;
        logic [1:0][1:0] blocker_choice;

        for (genvar shift_d = 0; shift_d < 2; shift_d++) begin : g_shift_d
          for (genvar shift_c = 0; shift_c < 2; shift_c++) begin : g_shift_c
            if (d < c) begin : g_low
              localparam int PAIR = pair_index(d, c);
              assign offered_choice[shift_d][shift_c] = order[PAIR][shift_d * 3 + shift_c];
              assign blocker_choice[shift_d][shift_c] = order[PAIR][(shift_d + 1) * 3 + shift_c];
            end else begin : g_high
              localparam int PAIR = pair_index(c, d);
              assign offered_choice[shift_d][shift_c] = !order[PAIR][shift_c * 3 + shift_d];
              assign blocker_choice[shift_d][shift_c] = !order[PAIR][shift_c * 3 + shift_d + 1];
            end
          end
        end

        assign offered_before[c][d] = offered_choice[released[d]][released[c]];
        assign blocker_before[c][d] = blocker_choice[released[d]][released[c]];
      end
    end
  end

  // Release the mature prefix that no blocker precedes
  for (genvar c = 0; c < CHANNELS; c++) begin : g_release
    assign releasable[c] = offered_mature[c] && !(|blocker_before[c]);
    assign waiting[c] = !releasable[c];
    assign release_now[c] = releasable[c] && !(|(offered_before[c] & waiting)) && !stall;

    always_comb begin
      rank_now[c] = '0;
      for (int d = 0; d < CHANNELS; d++) begin
        rank_now[c] = rank_now[c] + 4'(offered_before[c][d]);
      end
    end
  end

  // Send a marker when the horizon crosses a 2^20 boundary
  assign marker_now = !(|offered_mature) && !(|released) && !stall && (horizon_time[21:20] != stream_top);

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_top <= horizon_time[21:20];
    end else if (marker_now) begin
      stream_top <= horizon_time[21:20];
    end else if (last_update) begin
      stream_top <= last_top;
    end
  end

  // Register the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      released <= '0;
      marker <= 1'b0;
    end else begin
      released <= release_now;
      marker <= marker_now;
    end
  end

  always_ff @(posedge clk) begin
    rank <= rank_now;
    marker_time <= horizon_time;
  end

endmodule
