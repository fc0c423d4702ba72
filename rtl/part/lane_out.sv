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

  logic [127:0] order_q;
  logic [6:0]   order_write;
  logic [6:0]   order_read;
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
  logic         load_out;
  logic         out_enable;
  logic         skid_enable;
  logic         out_clk;
  logic         skid_clk;

  // Queue the PC of every record with a burst
  assign push_count = {1'b0, order_push[0]} + {1'b0, order_push[1]};
  assign first_pc = ~order_push[0];

  always_ff @(posedge clk) begin
    if (order_push[0]) begin
      order_q[order_write] <= 1'b0;
    end
    if (order_push[1]) begin
      order_q[order_write + {6'd0, order_push[0]}] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      order_write <= order_write + {5'd0, push_count};
      order_read <= order_read + {6'd0, take};
      order_count <= order_count + {6'd0, push_count} - {7'd0, take};
    end
  end

  // Keep the next PC in a register
  assign order_left = order_count - {7'd0, take};

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_pc <= 1'b0;
    end else begin
      next_valid <= (order_left != 8'd0) | (push_count != 2'd0);
      if (order_left != 8'd0) begin
        next_pc <= take ? order_q[order_read + 7'd1] : order_q[order_read];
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
  // lane_ready reaches only the output and skid enables. The valid/ready rule
  // needs it at the edge of the transfer, and it leaves a register in the top.
  assign load_out = ~lane_valid | lane_ready;
  assign out_enable = load_out & (skid_valid | take);
  assign skid_enable = ~load_out & take;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      lane_valid <= ~load_out | skid_valid | take;
      skid_valid <= ~load_out & (skid_valid | take);
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_enable),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    lane_data <= skid_valid ? skid_data : up_data;
  end

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_enable),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= up_data;
  end

endmodule
