// Data lane output of one channel
module lane_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   order_push,
  input  logic [1:0]   head_valid,
  input  logic [255:0] head_data_0,
  input  logic [255:0] head_data_1,
  output logic [1:0]   pop,
  input  logic         lane_ready,
  output logic         lane_valid,
  output logic [255:0] lane_data
);

  localparam int ORDER_DEPTH = 136;

  logic [ORDER_DEPTH-1:0] order_q;
  logic [7:0]   order_write;
  logic [7:0]   order_second;
  logic [7:0]   order_read;
  logic [7:0]   order_after;
  logic [7:0]   order_count;
  logic [7:0]   order_left;
  logic [1:0]   push_count;
  logic         first_pc;
  logic         next_valid;
  logic         next_pc;
  logic         take;
  logic [255:0] up_data;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         pending;
  logic         out_enable;
  logic         valid_stay;
  logic         out_empty;
  logic [255:0] out_next;
  logic [255:0] out_stay;
  logic         ready_n;
  logic [255:0] out_word_n;
  logic [255:0] lane_data_n;
  logic         out_clk;
  logic         skid_clk;

  // Step a queue index, wrapping at the depth
  function automatic logic [7:0] order_step(input logic [7:0] index, input logic [1:0] count);
    logic [8:0] sum;
    sum = {1'b0, index} + {7'd0, count};
    return (sum >= 9'(ORDER_DEPTH)) ? 8'(sum - 9'(ORDER_DEPTH)) : sum[7:0];
  endfunction

  // Queue the PC of every record with a burst
  // The queue holds a channel's burst credits and its two PCs' prefetches.
  assign push_count = {1'b0, order_push[0]} + {1'b0, order_push[1]};
  assign first_pc = ~order_push[0];
  assign order_second = order_step(order_write, 2'd1);

  always_ff @(posedge clk) begin
    if (order_push[0]) begin
      order_q[order_write] <= 1'b0;
    end
    if (order_push[1]) begin
      order_q[order_push[0] ? order_second : order_write] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= 8'd0;
      order_after <= 8'd1;
      order_count <= '0;
    end else begin
      order_write <= order_step(order_write, push_count);
      order_read <= order_step(order_read, {1'b0, take});
      order_after <= order_step(order_after, {1'b0, take});
      order_count <= order_count + {6'd0, push_count} - {7'd0, take};
    end
  end

  // Keep the next PC in a register
  // order_after follows order_read one entry ahead, to keep an adder off the
  // queue read.
  assign order_left = order_count - {7'd0, take};

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_pc <= 1'b0;
    end else begin
      next_valid <= (order_left != 8'd0) | (push_count != 2'd0);
      if (order_left != 8'd0) begin
        next_pc <= take ? order_q[order_after] : order_q[order_read];
      end else begin
        next_pc <= first_pc;
      end
    end
  end

  // Take the burst when its PC has it
  assign take = next_valid & head_valid[next_pc] & ~skid_valid;
  assign pop[0] = take & ~next_pc;
  assign pop[1] = take & next_pc;
  assign up_data = next_pc ? head_data_1 : head_data_0;

  // Output register with skid
  // lane_ready drives the last mux before each output flop rather than a clock
  // gate enable. The gate is clocked ahead of the register, which would leave
  // lane_ready no time after its input delay. The skid loads on every take,
  // since its word matters only while skid_valid is set. out_empty is a copy
  // of ~lane_valid for the hold muxes, so that the port's flop drives the port
  // alone.
  assign pending = skid_valid | take;
  assign out_enable = pending;
  assign valid_stay = ~out_empty | pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      out_empty <= 1'b1;
      skid_valid <= 1'b0;
    end else begin
      lane_valid <= lane_ready ? pending : valid_stay;
      out_empty <= lane_ready ? ~pending : ~valid_stay;
      skid_valid <= ~lane_ready & ~out_empty & pending;
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_enable),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // Hold the word while lane_valid is set and lane_ready is not
  // The last mux is a kit cell, so that synthesis cannot fold lane_ready into
  // the earlier selects: it reaches the register through one gate. The cell
  // inverts, so the register holds the word inverted, and the flop's QN output
  // then drives the port without a further inverter.
  assign out_next = skid_valid ? skid_data : up_data;
  assign out_stay = out_empty ? out_next : lane_data;
  assign ready_n = ~lane_ready;

  for (genvar index = 0; index < 256; index++) begin : g_hold
    AOI22xp5_ASAP7_75t_R u_mux (
      .A1 (lane_ready),
      .A2 (out_next[index]),
      .B1 (ready_n),
      .B2 (out_stay[index]),
      .Y  (out_word_n[index])
    );
  end

  always_ff @(posedge out_clk) begin
    lane_data_n <= out_word_n;
  end

  assign lane_data = ~lane_data_n;

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= up_data;
  end

endmodule
