// Merge horizon and time base
module merge_base #(
  parameter int CHANNELS = 16,
  parameter int KEY_BITS = 6,
  parameter int HORIZON_DELAY = 10
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [21:0]                tap_time,
  input  logic [CHANNELS-1:0][21:0]  head_time,
  input  logic [CHANNELS-1:0]        head_valid,
  output logic [21:0]                base_next,
  output logic [21:KEY_BITS]         base_step,
  output logic [21:0]                horizon,
  output logic [KEY_BITS-1:0]        horizon_distance
);

  localparam int LEVELS = $clog2(CHANNELS);
  localparam logic [KEY_BITS-1:0] FAR = '1;

  logic [21:0] time_line [HORIZON_DELAY];
  logic [21:0] horizon_next;
  logic [21:0] horizon_line [LEVELS];
  logic [21:0] base;
  logic [21:0] base_new;
  logic [21:0] horizon_gap;

  // Earlier of two modular times
  function automatic logic [21:0] earlier(input logic [21:0] first, input logic [21:0] second);
    return (22'(first - second) >= 22'h20_0000) ? first : second;
  endfunction

  // Delay the tap time to the horizon
  always_ff @(posedge clk) begin
    time_line[0] <= tap_time;
    for (int i = 1; i < HORIZON_DELAY; i++) begin
      time_line[i] <= time_line[i - 1];
    end
  end

  assign horizon_next = time_line[HORIZON_DELAY - 2];
  assign horizon = time_line[HORIZON_DELAY - 1];

  // Carry the horizon beside the tree
  always_ff @(posedge clk) begin
    horizon_line[0] <= horizon;
    for (int i = 1; i < LEVELS; i++) begin
      horizon_line[i] <= horizon_line[i - 1];
    end
  end

  // Find the oldest head, one level a cycle
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int WIDTH = CHANNELS >> (level + 1);

    logic [WIDTH-1:0][21:0] node_time;
    logic [WIDTH-1:0]       node_valid;
    logic [2*WIDTH-1:0][21:0] leaf_time;
    logic [2*WIDTH-1:0]       leaf_valid;

    if (level == 0) begin : g_leaf
      assign leaf_time = head_time;
      assign leaf_valid = head_valid;
    end else begin : g_inner
      assign leaf_time = g_level[level - 1].node_time;
      assign leaf_valid = g_level[level - 1].node_valid;
    end

    for (genvar n = 0; n < WIDTH; n++) begin : g_node
      always_ff @(posedge clk) begin
        if (!leaf_valid[2*n]) begin
          node_time[n] <= leaf_time[2*n + 1];
        end else if (!leaf_valid[2*n + 1]) begin
          node_time[n] <= leaf_time[2*n];
        end else begin
          node_time[n] <= earlier(leaf_time[2*n], leaf_time[2*n + 1]);
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          node_valid[n] <= 1'b0;
        end else begin
          node_valid[n] <= leaf_valid[2*n] || leaf_valid[2*n + 1];
        end
      end
    end
  end

  // Bound the base by the horizon of the same snapshot. The result is a few
  // cycles old, which only lowers it: later arrivals lie past that horizon.
  always_comb begin
    if (g_level[LEVELS - 1].node_valid[0]) begin
      base_new = earlier(g_level[LEVELS - 1].node_time[0], horizon_line[LEVELS - 1]);
    end else begin
      base_new = horizon_line[LEVELS - 1];
    end
  end

  // Keep the upper base bits plus one for the queues' distance check
  always_ff @(posedge clk) begin
    base <= base_new;
    base_step <= base_new[21:KEY_BITS] + 1'b1;
  end

  assign base_next = base;

  // Measure the horizon for the next compare
  // The queues register their maturity against it together with their keys.
  assign horizon_gap = horizon_next - base;
  assign horizon_distance = (|horizon_gap[21:KEY_BITS]) ? FAR : horizon_gap[KEY_BITS-1:0];

endmodule
