// Capture start-up and drain control
module capture_ctrl #(
  parameter int DEPTH = 24
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       cfg_capture,
  input  logic [5:0] cfg_rd_latency,
  input  logic [5:0] cfg_wr_latency,
  input  logic [5:0] cfg_trcd,
  input  logic       slot_advance,
  input  logic       time_step,
  output logic       capture,
  output logic [5:0] rd_latency,
  output logic [5:0] wr_latency,
  output logic [5:0] trcd,
  output logic       pair_active,
  output logic       lone_burst_lost
);

  localparam logic [6:0] WINDOW = 7'(2 * DEPTH);

  logic       capture_last;
  logic [5:0] rd_latency_in;
  logic [5:0] wr_latency_in;
  logic [5:0] trcd_in;
  logic       capture_rise;
  logic       capture_fall;
  logic       running;
  logic       draining;
  logic       running_now;
  logic       draining_now;
  logic [6:0] window;
  logic [6:0] window_now;
  logic       window_open;
  logic [6:0] startup;
  logic [6:0] startup_now;
  logic       startup_open;
  logic [6:0] elapsed;
  logic [6:0] elapsed_now;
  logic [5:0] min_latency;
  logic       stop_reached;

  // Register the configuration inputs
  always_ff @(posedge clk) begin
    capture <= cfg_capture;
    rd_latency_in <= cfg_rd_latency;
    wr_latency_in <= cfg_wr_latency;
    trcd_in <= cfg_trcd;
  end

  // Detect capture edges
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_last <= 1'b0;
    end else begin
      capture_last <= capture;
    end
  end

  assign capture_rise = capture & ~capture_last;
  assign capture_fall = ~capture & capture_last;

  // Load the working configuration at each enable
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_latency <= 6'd20;
      wr_latency <= 6'd16;
      trcd <= 6'd12;
    end else if (capture_rise) begin
      rd_latency <= rd_latency_in;
      wr_latency <= wr_latency_in;
      trcd <= trcd_in;
    end
  end

  // Count the window in slots
  always_comb begin
    if (capture_rise || capture_fall) begin
      window_now = WINDOW;
    end else if (slot_advance && window != 7'd0) begin
      window_now = window - 7'd1;
    end else begin
      window_now = window;
    end
  end

  assign window_open = window_now != 7'd0;

  // Count the start-up window on through a disable
  // The commands of bursts early in the window can precede the enable, and a
  // disable does not change that.
  always_comb begin
    if (capture_rise) begin
      startup_now = WINDOW;
    end else if (slot_advance && startup != 7'd0) begin
      startup_now = startup - 7'd1;
    end else begin
      startup_now = startup;
    end
  end

  assign startup_open = startup_now != 7'd0;
  assign running_now = capture_rise | (running & ~capture_fall);
  assign draining_now = capture_fall | (draining & ~capture_rise);

  // Count bus clocks since the disable
  always_comb begin
    if (capture_fall) begin
      elapsed_now = 7'd0;
    end else if (time_step && !elapsed[6]) begin
      elapsed_now = elapsed + 7'd1;
    end else begin
      elapsed_now = elapsed;
    end
  end

  assign min_latency = (rd_latency < wr_latency) ? rd_latency : wr_latency;

  // Decide how a burst without command ends
  // A command presented after the disable can be stamped two bus clocks earlier, so its burst
  // may arrive from min_latency - 2 on.
  assign pair_active = running_now | (draining_now & window_open);
  assign stop_reached = (elapsed_now + 7'd2) >= {1'b0, min_latency};
  assign lone_burst_lost = ((running_now | draining_now) & startup_open) | (draining_now & stop_reached);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      draining <= 1'b0;
      window <= '0;
      startup <= '0;
      elapsed <= '0;
    end else begin
      running <= running_now;
      draining <= draining_now & window_open;
      window <= window_now;
      startup <= startup_now;
      elapsed <= elapsed_now;
    end
  end

endmodule
