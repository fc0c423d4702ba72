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

  logic advance;
  logic out_load;
  logic out_clk;

  // The pin ready moves the output register directly, so no entry is sent twice
  assign advance = !pin_valid || pin_ready;

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             skid_load;
  logic             skid_clk;

  // Take input only while the skid register is empty
  assign in_ready = !skid_valid;
  assign accept = in_valid && !skid_valid;
  assign out_load = advance && (skid_valid || accept);
  assign skid_load = !advance && accept;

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

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  always_ff @(posedge out_clk) begin
    pin_data <= skid_valid ? skid_data : in_data;
  end

  // Load the output register
  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

endmodule
