// Merge compare stage
module merge_compare #(
  parameter int CHANNELS = 16,
  parameter int KEY_BITS = 6
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic [CHANNELS-1:0][2:0][KEY_BITS-1:0]  key_distance,
  input  logic [CHANNELS-1:0][2:0]                key_pc,
  input  logic [KEY_BITS-1:0]                     horizon_distance,
  input  logic [21:0]                             horizon,
  output logic [CHANNELS*(CHANNELS-1)/2-1:0][7:0] order,
  output logic [CHANNELS-1:0][1:0]                mature,
  output logic [21:0]                             horizon_time
);

  localparam logic [KEY_BITS-1:0] FAR = '1;

  // Pair number of two channels, lower first
  function automatic int pair_index(input int lower, input int upper);
    return lower * (2 * CHANNELS - lower - 1) / 2 + (upper - lower - 1);
  endfunction

  // Order every entry pair of two channels
  for (genvar lower = 0; lower < CHANNELS; lower++) begin : g_lower
    for (genvar upper = lower + 1; upper < CHANNELS; upper++) begin : g_upper
      localparam int PAIR = pair_index(lower, upper);

      for (genvar entry = 0; entry < 8; entry++) begin : g_entry
        localparam int LOWER_ENTRY = entry / 3;
        localparam int UPPER_ENTRY = entry % 3;

        logic [KEY_BITS:0] lower_key;
        logic [KEY_BITS:0] upper_key;

        assign lower_key = {key_distance[lower][LOWER_ENTRY], key_pc[lower][LOWER_ENTRY]};
        assign upper_key = {key_distance[upper][UPPER_ENTRY], key_pc[upper][UPPER_ENTRY]};

        // A tie goes to the lower channel
        always_ff @(posedge clk) begin
          order[PAIR][entry] <= (lower_key <= upper_key);
        end
      end
    end
  end

  // Mark candidates at or before the horizon
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_mature
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      always_ff @(posedge clk) begin
        if (rst) begin
          mature[channel][entry] <= 1'b0;
        end else begin
          mature[channel][entry] <= (key_distance[channel][entry] != FAR) && (key_distance[channel][entry] <= horizon_distance);
        end
      end
    end
  end

  // Keep the horizon for the time marker
  always_ff @(posedge clk) begin
    horizon_time <= horizon;
  end

endmodule
