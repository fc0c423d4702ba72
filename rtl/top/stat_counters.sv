// Loss and error counters
module stat_counters #(
  parameter int LOW_BITS = 6
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              ctrl_rst_req,
  input  logic              scan_en,
  input  logic [63:0][1:0]  increment,
  input  logic              counter_write,
  input  logic [5:0]        counter_index,
  input  logic [31:0]       counter_data,
  input  logic [5:0]        read_index,
  output logic [31:0]       read_value
);

  logic [63:0][1:0]            increment_q;
  logic                        write_armed;
  logic                        write_strobe;
  logic [63:0][LOW_BITS-1:0]   low;
  logic [63:0]                 carry;
  logic [63:0][31:LOW_BITS]    high;

  // Register the partition increments
  always_ff @(posedge clk) begin
    if (rst) begin
      increment_q <= '0;
    end else begin
      increment_q <= increment;
    end
  end

  // Turn the two-cycle control pulse into one core strobe
  // The strobe is armed from flops only, so the control reset request reaches
  // it one cycle late. The control domain is still running in that cycle.
  always_ff @(posedge clk) begin
    write_armed <= !counter_write && !ctrl_rst_req;
  end

  assign write_strobe = counter_write && write_armed;

  // Count in a low part and carry into the high part one cycle later
  // A counter's value is {high, low} plus the pending carry at the low
  // part's weight. The read adds the carry, so it never sees a torn value.
  for (genvar i = 0; i < 64; i++) begin : g_counter
    logic                write_here;
    logic [LOW_BITS-1:0] low_start;
    logic [LOW_BITS:0]   low_sum;
    logic                high_enable;
    logic                high_clk;
    logic [31:LOW_BITS]  high_count;

    assign write_here = write_strobe && (counter_index == 6'(i));
    assign low_start = write_here ? counter_data[LOW_BITS-1:0] : low[i];
    assign low_sum = {1'b0, low_start} + (LOW_BITS + 1)'(increment_q[i]);

    always_ff @(posedge clk) begin
      if (rst) begin
        low[i] <= '0;
        carry[i] <= 1'b0;
      end else begin
        low[i] <= low_sum[LOW_BITS-1:0];
        carry[i] <= low_sum[LOW_BITS];
      end
    end

    // A write drops the pending carry, since the written value replaces it
    assign high_enable = rst || write_here || carry[i];

    clock_gate u_gate (
      .clk     (clk),
      .enable  (high_enable),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (rst) begin
        high_count <= '0;
      end else if (write_here) begin
        high_count <= counter_data[31:LOW_BITS];
      end else begin
        high_count <= high_count + 1'b1;
      end
    end

    assign high[i] = high_count;
  end

  // Read one counter, pending carry included
  assign read_value = {high[read_index] + (32 - LOW_BITS)'(carry[read_index]), low[read_index]};

endmodule
