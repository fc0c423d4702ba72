// Pending-command ring and pairing of one PC
module latency_pipe #(
  parameter int DEPTH = 24
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     cmd_valid,
  input  logic                     cmd_write,
  input  logic [5:0]               cmd_bank,
  input  logic [14:0]              cmd_row,
  input  logic [5:0]               cmd_column,
  input  logic [2:0]               cmd_flags,
  input  logic [7:0]               lookup_due,
  input  logic [7:0]               time_last,
  input  logic [DEPTH-1:0]         slot_last,
  input  logic [$clog2(DEPTH)-1:0] slot_last_index,
  input  logic                     slot_advance,
  input  logic                     slot_check,
  input  logic                     burst,
  input  logic                     pair_active,
  input  logic                     lone_burst_lost,
  output logic                     request,
  output logic                     has_burst,
  output logic [2:0]               kind,
  output logic [5:0]               bank,
  output logic [14:0]              row,
  output logic [5:0]               column,
  output logic [3:0]               flags,
  output logic                     dropped,
  output logic                     start_lost
);

  localparam int SLOT_WIDTH = 31;
  localparam int SLOT_BITS = $clog2(DEPTH);

  logic [7:0]            offset_sum;
  logic [6:0]            offset;
  logic [6:0]            index_sum;
  logic [SLOT_BITS-1:0]  write_index;
  logic [SLOT_BITS-1:0]  write_index_q;
  logic [DEPTH-1:0]      write_hit;
  logic [DEPTH-1:0]      slot_next;
  logic [DEPTH-1:0]      read_select;
  logic [DEPTH-1:0]      clear;
  logic [DEPTH-1:0]      load;
  logic [DEPTH-1:0]      second;
  logic [DEPTH-1:0]      valid_q;
  logic [DEPTH-1:0]      second_q;
  logic [SLOT_WIDTH-1:0] data_q [DEPTH];
  logic [SLOT_WIDTH-1:0] write_data;
  logic [SLOT_WIDTH-1:0] read_data;
  logic                  read_second;
  logic                  read_valid;
  logic                  seen;
  logic                  burst_taken;
  logic                  paired_burst;
  logic                  burst_record;
  logic                  missing_record;

  // Find the command's slot during the lookup, from its capture cycle's pointer
  assign offset_sum = lookup_due - time_last + {7'd0, time_last[0]};
  assign offset = 7'(offset_sum >> 1);
  assign index_sum = 7'(slot_last_index) + offset;
  assign write_index = SLOT_BITS'((index_sum >= 7'(DEPTH)) ? index_sum - 7'(DEPTH) : index_sum);

  always_ff @(posedge clk) begin
    write_index_q <= write_index;
  end

  // Read the current slot
  assign slot_next = {slot_last[DEPTH-2:0], slot_last[DEPTH-1]};
  assign read_select = slot_advance ? slot_next : slot_last;
  assign read_valid = slot_advance ? |(valid_q & slot_next) : |(valid_q & slot_last);

  always_comb begin
    read_data = '0;
    read_second = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      read_data = read_data | (data_q[slot] & {SLOT_WIDTH{read_select[slot]}});
      read_second = read_second | (second_q[slot] & read_select[slot]);
    end
  end

  // Empty it on a burst or at its last bus clock
  assign clear = read_select & {DEPTH{burst_taken | slot_check}};

  // Store a new command, or mark a second one
  // The written slot is never the one read in the same cycle: the least latency
  // keeps it a slot ahead, and the time moves at least once before the write.
  assign write_data = {cmd_write, cmd_bank, cmd_row, cmd_column, cmd_flags};

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      write_hit[slot] = cmd_valid && write_index_q == SLOT_BITS'(slot);
    end
  end

  assign load = write_hit & (~valid_q | clear);
  assign second = write_hit & valid_q & ~clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      second_q <= '0;
    end else begin
      valid_q <= load | (valid_q & ~clear);
      second_q <= second | (second_q & ~clear & ~load);
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                  slot_clk;
    logic [SLOT_WIDTH-1:0] slot_data;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (load[slot]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= write_data;
    end

    assign data_q[slot] = slot_data;
  end

  // Remember a burst in this slot
  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 1'b0;
    end else begin
      seen <= burst_taken | (seen & ~slot_advance);
    end
  end

  // Pair the burst or close the slot
  assign burst_taken = burst & pair_active;
  assign dropped = burst_taken & seen & ~slot_advance;
  assign paired_burst = burst_taken & ~dropped;
  assign start_lost = paired_burst & ~read_valid & lone_burst_lost;
  assign burst_record = paired_burst & ~start_lost;
  assign missing_record = slot_check & read_valid & ~paired_burst;

  assign request = burst_record | missing_record;
  assign has_burst = burst_record;

  // Fill the record fields
  always_comb begin
    if (!read_valid) begin
      kind = 3'd4;
    end else if (paired_burst) begin
      kind = {2'b00, read_data[30]};
    end else begin
      kind = {2'b01, read_data[30]};
    end
  end

  assign bank = read_valid ? read_data[29:24] : 6'd0;
  assign row = read_valid ? read_data[23:9] : 15'd0;
  assign column = read_valid ? read_data[8:3] : 6'd0;
  assign flags = read_valid ? {read_second, read_data[2:0]} : 4'd0;

endmodule
