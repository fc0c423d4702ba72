// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic meta_n;
  logic sync_n;

  // Sample and resample the reset
  always_ff @(posedge clk) begin
    meta_n <= rst_n_in;
    sync_n <= meta_n;
  end

  assign rst = ~sync_n;

endmodule
