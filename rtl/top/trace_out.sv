// Trace lane output slice
module trace_out #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             pin_valid,
  output logic [WIDTH-1:0] pin_data,
  input  logic             pin_ready
);

  logic             full;
  logic             accept;
  logic             send;
  logic             write_select;
  logic             read_select;
  logic [WIDTH-1:0] entry_data [2];

  // Keep the pin ready away from every clock gate and wide register
  // It moves only the read select and the two state flops. The entries are written from the
  // input side alone, and the pins show the entry that the read select names.
  assign in_ready = !full;
  assign accept = in_valid && !full;
  assign send = pin_valid && pin_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      full <= 1'b0;
      write_select <= 1'b0;
      read_select <= 1'b0;
    end else begin
      pin_valid <= full || accept || (pin_valid && !send);
      full <= (full || accept) && pin_valid && !send;
      write_select <= write_select ^ accept;
      read_select <= read_select ^ send;
    end
  end

  // Write the entries in turn
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = accept && (write_select == e[0]);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data[e] <= in_data;
    end
  end

  // Show the oldest entry
  assign pin_data = read_select ? entry_data[1] : entry_data[0];

endmodule
