// Divide-by-two clock
module clock_divider (
  input  logic clk,
  input  logic stop,
  output logic clk_half
);

  logic phase;

  // Toggle, parking low while stopped
  always_ff @(posedge clk) begin
    if (stop) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign clk_half = phase;

endmodule
