// Loss and error counters
module stat_counters (
  input  logic              clk,
  input  logic              rst,
  input  logic              ctrl_rst_req,
  input  logic [63:0][1:0]  increment,
  input  logic              counter_write,
  input  logic [5:0]        counter_index,
  input  logic [31:0]       counter_data,
  output logic [63:0][31:0] counter
);

  logic [63:0][1:0] increment_q;
  logic             write_seen;
  logic             write_strobe;

  // Register the partition increments
  always_ff @(posedge clk) begin
    if (rst) begin
      increment_q <= '0;
    end else begin
      increment_q <= increment;
    end
  end

  // Turn the two-cycle control pulse into one core strobe
  always_ff @(posedge clk) begin
    write_seen <= counter_write;
  end

  assign write_strobe = counter_write && !write_seen && !ctrl_rst_req;

  // Count, adding this cycle's increments to a written value
  for (genvar i = 0; i < 64; i++) begin : g_counter
    logic [31:0] start;

    assign start = (write_strobe && counter_index == 6'(i)) ? counter_data : counter[i];

    always_ff @(posedge clk) begin
      if (rst) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= start + 32'(increment_q[i]);
      end
    end
  end

endmodule
