// Merge compare of the front entries
module merge_compare #(
  parameter int CHANNELS = 16,
  parameter int KEY_BITS = 6
) (
  input  logic [CHANNELS-1:0][2:0][KEY_BITS-1:0]  key_distance,
  input  logic [CHANNELS-1:0][2:0]                key_pc,
  input  logic [CHANNELS-1:0][1:0][KEY_BITS:0]    order_key,
  input  logic [CHANNELS-1:0][1:0]                mature,
  output logic [CHANNELS-1:0][1:0]                releasable,
  output logic [CHANNELS*(CHANNELS-1)/2-1:0][3:0] order
);

  logic [CHANNELS-1:0][2:0][KEY_BITS:0]           key;
  logic [CHANNELS-1:0][1:0][CHANNELS-1:0]         before_third;

  // Pair number of two channels, lower first
  function automatic int pair_index(input int lower, input int upper);
    return lower * (2 * CHANNELS - lower - 1) / 2 + (upper - lower - 1);
  endfunction

  for (genvar c = 0; c < CHANNELS; c++) begin : g_key
    for (genvar e = 0; e < 3; e++) begin : g_entry
      assign key[c][e] = {key_distance[c][e], key_pc[c][e]};
    end
  end

  // Compare each candidate with every other channel's third entry
  // A tie of time and PC goes to the lower channel.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_candidate
    for (genvar i = 0; i < 2; i++) begin : g_entry
      for (genvar d = 0; d < CHANNELS; d++) begin : g_third
        if (d == c) begin : g_self
          assign before_third[c][i][d] = 1'b1;
        end else if (c < d) begin : g_upper
          assign before_third[c][i][d] = (key[c][i] <= key[d][2]);
        end else begin : g_lower
          assign before_third[c][i][d] = (key[c][i] < key[d][2]);
        end
      end

      assign releasable[c][i] = mature[c][i] && (&before_third[c][i]);
    end
  end

  // Order the candidates of every channel pair for the ranks
  for (genvar lower = 0; lower < CHANNELS; lower++) begin : g_lower
    for (genvar upper = lower + 1; upper < CHANNELS; upper++) begin : g_upper
      localparam int PAIR = pair_index(lower, upper);

      for (genvar i = 0; i < 2; i++) begin : g_lower_entry
        for (genvar k = 0; k < 2; k++) begin : g_upper_entry
          assign order[PAIR][2*i + k] = (order_key[lower][i] <= order_key[upper][k]);
        end
      end
    end
  end

endmodule
