// Core-side reset sequencing and epoch
module reset_control (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ctrl_rst_n,
  output logic core_rst,
  output logic ctrl_rst_req,
  output logic div_stop,
  output logic epoch
);

  logic        ctrl_req_raw;
  logic [10:0] request_history;
  logic        core_rst_last;

  // Synchronize both resets to the core clock
  reset_sync u_core_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  reset_sync u_ctrl_request_sync (
    .clk      (core_clk),
    .rst_n_in (ctrl_rst_n),
    .rst      (ctrl_req_raw)
  );

  // Shift in the request, no reset so that it clears X at power-on
  always_ff @(posedge core_clk) begin
    request_history <= {request_history[9:0], ctrl_req_raw};
  end

  // Stop the divider after 12 cycles, hold the request 8 cycles past release
  always_ff @(posedge core_clk) begin
    div_stop <= ctrl_req_raw && (&request_history[10:0]);
    ctrl_rst_req <= ctrl_req_raw || (|request_history[6:0]);
  end

  // Toggle the epoch as each core reset ends
  always_ff @(posedge core_clk) begin
    core_rst_last <= core_rst;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst && ctrl_rst_req) begin
      epoch <= 1'b0;
    end else if (core_rst_last && !core_rst) begin
      epoch <= !epoch;
    end
  end

endmodule
