// Record and burst credits of one channel
module credit_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] rec_credit,
  input  logic [1:0] request,
  input  logic [1:0] has_burst,
  input  logic [1:0] burst_return,
  output logic [1:0] grant,
  output logic [1:0] lost
);

  localparam logic [4:0] RECORD_CREDITS = 5'd14;

  logic [1:0] returned;
  logic [4:0] records;
  logic [6:0] bursts [2];
  logic [1:0] burst_free;
  logic       record_first;
  logic       record_second;

  // Register the returned record credits
  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= '0;
    end else begin
      returned <= rec_credit;
    end
  end

  // Grant PC 0 first
  assign record_first = records != 5'd0;
  assign record_second = records > 5'd1;
  assign burst_free[0] = bursts[0] != 7'd0;
  assign burst_free[1] = bursts[1] != 7'd0;

  assign grant[0] = request[0] & record_first & (~has_burst[0] | burst_free[0]);
  assign grant[1] = request[1] & (grant[0] ? record_second : record_first) & (~has_burst[1] | burst_free[1]);
  assign lost = request & ~grant;

  // Count the credits
  // A burst credit comes back when the buffer moves the burst into its
  // prefetch, so the credits cover the 64 words of the memory alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      records <= RECORD_CREDITS;
    end else begin
      records <= records + {3'd0, returned} - {4'd0, grant[0]} - {4'd0, grant[1]};
    end
  end

  for (genvar pc = 0; pc < 2; pc++) begin : g_pc
    always_ff @(posedge clk) begin
      if (rst) begin
        bursts[pc] <= 7'd64;
      end else begin
        bursts[pc] <= bursts[pc] + {6'd0, burst_return[pc]} - {6'd0, grant[pc] & has_burst[pc]};
      end
    end
  end

endmodule
