// Merge queue of one channel
module merge_queue #(
  parameter int DEPTH = 14,
  parameter int KEY_BITS = 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [58:0]              push_record,
  input  logic [1:0]               pop,
  input  logic [21:0]              base,
  input  logic [21:KEY_BITS]       base_step,
  input  logic [KEY_BITS-1:0]      horizon_distance,
  output logic [1:0][58:0]         front_record,
  output logic [21:0]              head_time,
  output logic                     head_valid,
  output logic [2:0][KEY_BITS-1:0] key_distance,
  output logic [2:0]               key_pc,
  output logic [1:0][KEY_BITS:0]   order_key,
  output logic [1:0]               mature
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [KEY_BITS-1:0] FAR = '1;

  logic [58:0]                 entry [DEPTH];
  logic [COUNT_BITS-1:0]       count;
  logic [2:0][COUNT_BITS-1:0]  count_after;
  // The last entry is loaded only by a push, so its write flag goes unread
  // verilator lint_off UNUSEDSIGNAL
  logic [DEPTH-1:0]            write_here;
  // verilator lint_on UNUSEDSIGNAL
  logic [DEPTH-1:0]            entry_enable;
  logic [DEPTH-1:0]            entry_clk;
  logic [58:0]                 entry_next [DEPTH];
  logic [4:0][KEY_BITS-1:0]    entry_distance;
  logic [2:0][2:0][KEY_BITS-1:0] key_after;
  logic [2:0][2:0]               pc_after;
  logic [3:0]                    entry_mature;

  // Keys are distances above a bound on every live time. A distance that
  // saturates reads as FAR and waits until the bound catches up. The upper
  // bits are only checked for equality, against the base or the base plus one
  // after a borrow, which keeps the carry chain out of the path.
  function automatic logic [KEY_BITS-1:0] distance(input logic [21:0] time_value, input logic [21:0] from,
                                                   input logic [21:KEY_BITS] from_step);
    logic [KEY_BITS:0] low;
    logic              near;
    low = {1'b0, time_value[KEY_BITS-1:0]} - {1'b0, from[KEY_BITS-1:0]};
    near = low[KEY_BITS] ? (time_value[21:KEY_BITS] == from_step) : (time_value[21:KEY_BITS] == from[21:KEY_BITS]);
    return near ? low[KEY_BITS-1:0] : FAR;
  endfunction

  // Count entries; pop[1] releases the second entry with the head
  // Every load is prepared for the three pop outcomes, so that the late pop
  // only picks one.
  for (genvar shift = 0; shift < 3; shift++) begin : g_outcome
    assign count_after[shift] = count + COUNT_BITS'(push) - COUNT_BITS'(shift);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (pop[1]) begin
      count <= count_after[2];
    end else if (pop[0]) begin
      count <= count_after[1];
    end else begin
      count <= count_after[0];
    end
  end

  // A push into a full queue that pops nothing would be lost. The partition's
  // record credits equal the depth, so this must never happen.
  always_ff @(posedge clk) begin
    if (!rst && push && pop == 2'b00) begin
      assert (count != COUNT_BITS'(DEPTH));
    end
  end

  // Decide each entry's load
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [58:0] stored;
    logic [2:0]  write_after;
    logic [2:0]  enable_after;

    for (genvar shift = 0; shift < 3; shift++) begin : g_outcome
      assign write_after[shift] = push && (COUNT_BITS'(e + shift) == count);
      if (shift == 0) begin : g_still
        assign enable_after[shift] = write_after[shift];
      end else if (e + shift < DEPTH) begin : g_moved
        assign enable_after[shift] = write_after[shift] || (COUNT_BITS'(e + shift) < count);
      end else begin : g_beyond
        assign enable_after[shift] = write_after[shift];
      end
    end

    assign write_here[e] = pop[1] ? write_after[2] : (pop[0] ? write_after[1] : write_after[0]);
    assign entry_enable[e] = pop[1] ? enable_after[2] : (pop[0] ? enable_after[1] : enable_after[0]);

    if (e == DEPTH - 1) begin : g_last
      assign entry_next[e] = push_record;
    end else if (e == DEPTH - 2) begin : g_next_last
      assign entry_next[e] = write_here[e] ? push_record : entry[e + 1];
    end else begin : g_inner
      always_comb begin
        if (write_here[e]) begin
          entry_next[e] = push_record;
        end else if (pop[1]) begin
          entry_next[e] = entry[e + 2];
        end else begin
          entry_next[e] = entry[e + 1];
        end
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_enable[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= entry_next[e];
    end

    assign entry[e] = stored;
  end

  // Measure the front entries
  for (genvar j = 0; j < 5; j++) begin : g_front
    assign entry_distance[j] = (COUNT_BITS'(j) < count) ? distance(entry[j][58:37], base, base_step) : FAR;
  end

  // Prepare the keys for each pop outcome, then pick one
  // A record pushed now reads as FAR in its first cycle in the queue, so the
  // partition output does not reach the key registers. The horizon delay has
  // one cycle for this, so such a record is never mature yet.
  for (genvar shift = 0; shift < 3; shift++) begin : g_shift
    for (genvar j = 0; j < 3; j++) begin : g_key
      assign key_after[shift][j] = (COUNT_BITS'(j + shift) < count) ? entry_distance[j + shift] : FAR;
      assign pc_after[shift][j] = (COUNT_BITS'(j + shift) < count) && entry[j + shift][36];
    end
  end

  // Register the PC bit beside each key, so the compares start at flops
  // The PC bit of a FAR key is left as stored. It cannot change an order
  // that matters, because a released candidate is never FAR and so comes
  // before every FAR key whatever its PC.
  for (genvar j = 0; j < 3; j++) begin : g_key
    always_ff @(posedge clk) begin
      if (rst) begin
        key_distance[j] <= FAR;
        key_pc[j] <= 1'b0;
      end else if (pop[1]) begin
        key_distance[j] <= key_after[2][j];
        key_pc[j] <= pc_after[2][j];
      end else if (pop[0]) begin
        key_distance[j] <= key_after[1][j];
        key_pc[j] <= pc_after[1][j];
      end else begin
        key_distance[j] <= key_after[0][j];
        key_pc[j] <= pc_after[0][j];
      end
    end
  end

  // Keep a copy of the candidate keys for the order compare, which splits the
  // fan-out of the key registers between the release and the rank paths
  for (genvar j = 0; j < 2; j++) begin : g_order
    logic [KEY_BITS-1:0] order_distance;
    logic                order_pc;

    always_ff @(posedge clk) begin
      if (rst) begin
        order_distance <= FAR;
        order_pc <= 1'b0;
      end else if (pop[1]) begin
        order_distance <= key_after[2][j];
        order_pc <= pc_after[2][j];
      end else if (pop[0]) begin
        order_distance <= key_after[1][j];
        order_pc <= pc_after[1][j];
      end else begin
        order_distance <= key_after[0][j];
        order_pc <= pc_after[0][j];
      end
    end

    assign order_key[j] = {order_distance, order_pc};
  end

  // Register maturity with the candidate keys
  // The horizon distance is the one that the compare would see next cycle,
  // so the registered bit equals the compare of the registered key.
  for (genvar j = 0; j < 4; j++) begin : g_mature
    assign entry_mature[j] = (entry_distance[j] != FAR) && (entry_distance[j] <= horizon_distance);
  end

  for (genvar j = 0; j < 2; j++) begin : g_candidate
    always_ff @(posedge clk) begin
      if (rst) begin
        mature[j] <= 1'b0;
      end else if (pop[1]) begin
        mature[j] <= entry_mature[j + 2];
      end else if (pop[0]) begin
        mature[j] <= entry_mature[j + 1];
      end else begin
        mature[j] <= entry_mature[j];
      end
    end
  end

  assign front_record[0] = entry[0];
  assign front_record[1] = entry[1];
  assign head_time = entry[0][58:37];
  assign head_valid = (count != '0);

endmodule
