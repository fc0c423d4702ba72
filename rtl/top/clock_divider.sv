// Divide-by-two clock
module clock_divider (
  input  logic clk,
  input  logic stop,
  output logic clk_half
);

  logic phase_n;

  // Toggle, parking the output low while stopped. The kit flop stores the
  // inverse of the clock, so its QN drives the clock mux without a gate.
  assign phase_n = stop || clk_half;

  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK (clk),
    .D   (phase_n),
    .QN  (clk_half)
  );

endmodule
