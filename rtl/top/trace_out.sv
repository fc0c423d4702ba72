// Trace lane output register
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

  localparam int GROUP_WIDTH = 16;
  localparam int GROUPS = (WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;

  logic advance;
  logic out_load;

  // The pin ready moves the output register directly, so no entry is sent twice
  assign advance = !pin_valid || pin_ready;

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;

  // Take input only while the skid register is empty
  assign in_ready = !skid_valid;
  assign accept = in_valid && !skid_valid;
  assign out_load = advance && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      pin_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // Gate the skid and output registers in groups of 16 bits
  // One gate for a whole lane sat above a subtree about 110 ps ahead of its registers, and a pin
  // ready arriving 400 ps into the cycle could not meet the gate's enable setup. A gate that
  // clocks 16 registers directly is nearly as late as they are.
  // The skid register takes every accepted entry, so that its gates do not wait for the pin ready.
  // It is read only while skid_valid is set, and that is set only in a cycle in which it loads.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * GROUP_WIDTH;
    localparam int HIGH = (LOW + GROUP_WIDTH < WIDTH) ? LOW + GROUP_WIDTH : WIDTH;
    logic skid_clk;
    logic out_clk;

    clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (accept),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data[HIGH-1:LOW] <= in_data[HIGH-1:LOW];
    end

    // Load the output register
    clock_gate u_out_gate (
      .clk     (clk),
      .enable  (out_load),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      pin_data[HIGH-1:LOW] <= skid_valid ? skid_data[HIGH-1:LOW] : in_data[HIGH-1:LOW];
    end
  end

endmodule
