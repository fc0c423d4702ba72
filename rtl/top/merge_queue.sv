// Merge queue of one channel
module merge_queue #(
  parameter int DEPTH = 16,
  parameter int KEY_BITS = 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [58:0]              push_record,
  input  logic                     pop,
  input  logic [21:0]              base_next,
  output logic [58:0]              head_record,
  output logic                     head_valid,
  output logic [2:0][KEY_BITS-1:0] key_distance,
  output logic [2:0]               key_pc
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [KEY_BITS-1:0] FAR = '1;

  logic [58:0]           entry [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [DEPTH-1:0]      write_plain;
  logic [DEPTH-1:0]      write_popped;
  logic [DEPTH-1:0]      write_here;
  logic [DEPTH-1:0]      shift_here;
  logic [DEPTH-1:0]      entry_enable;
  logic [DEPTH-1:0]      entry_clk;
  logic [58:0]           entry_next [DEPTH];
  logic [3:0][KEY_BITS-1:0] entry_distance;
  logic [KEY_BITS-1:0]   push_distance;
  logic [2:0][KEY_BITS-1:0] key_kept;
  logic [2:0][KEY_BITS-1:0] key_shifted;

  // Keys are distances above a bound on every live time. A distance that
  // saturates reads as FAR and waits until the bound catches up.
  function automatic logic [KEY_BITS-1:0] distance(input logic [21:0] time_value, input logic [21:0] base);
    logic [21:0] difference;
    difference = time_value - base;
    if (|difference[21:KEY_BITS]) begin
      return FAR;
    end
    return difference[KEY_BITS-1:0];
  endfunction

  // Count entries
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Decide each entry's load
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign write_plain[e] = push && (COUNT_BITS'(e) == count);
    assign write_popped[e] = push && (COUNT_BITS'(e + 1) == count);
    assign write_here[e] = pop ? write_popped[e] : write_plain[e];
    assign shift_here[e] = pop && (COUNT_BITS'(e + 1) < count);
    assign entry_enable[e] = write_here[e] || shift_here[e];

    if (e == DEPTH - 1) begin : g_last
      assign entry_next[e] = push_record;
    end else begin : g_inner
      assign entry_next[e] = write_here[e] ? push_record : entry[e + 1];
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_enable[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk[e])
    );

    logic [58:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= entry_next[e];
    end

    assign entry[e] = stored;
  end

  // Measure the front entries
  for (genvar j = 0; j < 4; j++) begin : g_front
    assign entry_distance[j] = (COUNT_BITS'(j) < count) ? distance(entry[j][58:37], base_next) : FAR;
  end

  assign push_distance = distance(push_record[58:37], base_next);

  // Prepare keys for both pop outcomes
  for (genvar e = 0; e < 3; e++) begin : g_key
    always_comb begin
      if (COUNT_BITS'(e) < count) begin
        key_kept[e] = entry_distance[e];
      end else if (push && COUNT_BITS'(e) == count) begin
        key_kept[e] = push_distance;
      end else begin
        key_kept[e] = FAR;
      end

      if (COUNT_BITS'(e + 1) < count) begin
        key_shifted[e] = entry_distance[e + 1];
      end else if (push && COUNT_BITS'(e + 1) == count) begin
        key_shifted[e] = push_distance;
      end else begin
        key_shifted[e] = FAR;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        key_distance[e] <= FAR;
      end else begin
        key_distance[e] <= pop ? key_shifted[e] : key_kept[e];
      end
    end

    assign key_pc[e] = (key_distance[e] != FAR) && entry[e][36];
  end

  assign head_record = entry[0];
  assign head_valid = (count != '0);

endmodule
