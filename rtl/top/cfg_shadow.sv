// Core copy of the configuration
module cfg_shadow (
  input  logic       clk,
  input  logic       ctrl_rst_req,
  input  logic       capture,
  input  logic [5:0] rd_latency,
  input  logic [5:0] wr_latency,
  input  logic [5:0] trcd,
  output logic       cfg_capture,
  output logic [5:0] cfg_rd_latency,
  output logic [5:0] cfg_wr_latency,
  output logic [5:0] cfg_trcd
);

  // Follow capture, load the rest as it rises
  always_ff @(posedge clk) begin
    if (ctrl_rst_req) begin
      cfg_capture <= 1'b0;
      cfg_rd_latency <= 6'd20;
      cfg_wr_latency <= 6'd16;
      cfg_trcd <= 6'd12;
    end else begin
      cfg_capture <= capture;
      if (capture && !cfg_capture) begin
        cfg_rd_latency <= rd_latency;
        cfg_wr_latency <= wr_latency;
        cfg_trcd <= trcd;
      end
    end
  end

endmodule
