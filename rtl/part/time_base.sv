// Bus-clock time base
module time_base #(
  parameter int DEPTH = 24
) (
  input  logic                       clk,
  input  logic                       rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                tap_time,
  // verilator lint_on UNUSEDSIGNAL
  output logic [21:0]                time_now,
  output logic [7:0]                 time_last,
  output logic                       time_step,
  output logic                       slot_advance,
  output logic                       slot_check,
  output logic [DEPTH-1:0]           slot_last,
  output logic [$clog2(DEPTH)-1:0]   slot_last_index
);

  localparam int SLOT_BITS = $clog2(DEPTH);

  // Register the time and keep last cycle's
  always_ff @(posedge clk) begin
    time_now <= tap_time[21:0];
    time_last <= time_now[7:0];
  end

  // Find the first cycle of each time
  // The time moves by at most one a cycle, so bit 0 alone shows a change.
  assign time_step = time_now[0] ^ time_last[0];
  assign slot_advance = ~time_now[0] & time_last[0];
  assign slot_check = time_now[0] & ~time_last[0];

  // Track the slot of last cycle's time
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_last <= DEPTH'(1);
      slot_last_index <= '0;
    end else if (slot_advance) begin
      slot_last <= {slot_last[DEPTH-2:0], slot_last[DEPTH-1]};
      if (slot_last_index == SLOT_BITS'(DEPTH - 1)) begin
        slot_last_index <= '0;
      end else begin
        slot_last_index <= slot_last_index + 1'b1;
      end
    end
  end

endmodule
