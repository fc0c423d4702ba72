// Burst tap register of one PC
module burst_tap (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         tap_dq_valid,
  input  logic [255:0] tap_dq_data,
  input  logic [7:0]   tap_dq_par,
  input  logic [31:0]  tap_dq_ecc,
  output logic         valid,
  output logic [255:0] data,
  output logic [7:0]   parity,
  output logic [31:0]  ecc
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= tap_dq_valid;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .enable  (tap_dq_valid),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= tap_dq_data;
    parity <= tap_dq_par;
    ecc <= tap_dq_ecc;
  end

endmodule
