// Record order and output of one channel
module chan_order #(
  parameter logic [1:0] CHANNEL = 2'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  in_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] in_data_0,
  input  logic [63:0] in_data_1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]  in_has_burst,
  output logic [1:0]  order_push,
  output logic        rec_valid,
  output logic [63:0] rec_data
);

  localparam int WIDTH = 59;

  logic [WIDTH-1:0] incoming [2];
  logic [WIDTH-1:0] first_in;
  logic [WIDTH-1:0] held [2];
  logic [1:0]       held_count;
  logic             out_enable;
  logic [WIDTH-1:0] out_entry;
  logic [1:0]       held_load;
  logic [WIDTH-1:0] held_next [2];
  logic [1:0]       held_count_next;
  logic             out_clk;
  logic [21:0]      out_time;
  logic [36:0]      out_fields;

  // Send the PCs of bursts to the lane
  assign order_push = in_valid & in_has_burst;

  // Keep all but the constant epoch and channel bits
  assign incoming[0] = {in_data_0[63:42], in_data_0[36:0]};
  assign incoming[1] = {in_data_1[63:42], in_data_1[36:0]};
  assign first_in = in_valid[0] ? incoming[0] : incoming[1];

  // Emit the oldest record, PC 0 before PC 1
  // Each PC makes at most one record a slot, so no more than n + 2 records
  // arrive in n cycles and two held entries are enough.
  always_comb begin
    held_load = 2'b00;
    held_next[0] = first_in;
    held_next[1] = incoming[1];
    held_count_next = held_count;
    out_enable = 1'b1;
    out_entry = held[0];
    case (held_count)
      2'd0: begin
        out_enable = |in_valid;
        out_entry = first_in;
        held_next[0] = incoming[1];
        held_load[0] = &in_valid;
        held_count_next = {1'b0, &in_valid};
      end
      2'd1: begin
        held_load[0] = |in_valid;
        held_load[1] = &in_valid;
        held_count_next = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
      end
      default: begin
        held_next[0] = held[1];
        held_next[1] = first_in;
        held_load[0] = 1'b1;
        held_load[1] = |in_valid;
        held_count_next = {1'b0, |in_valid} + 2'd1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_count <= '0;
      rec_valid <= 1'b0;
    end else begin
      held_count <= held_count_next;
      rec_valid <= out_enable;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_held
    logic             held_clk;
    logic [WIDTH-1:0] held_data;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (held_load[entry]),
      .scan_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_data <= held_next[entry];
    end

    assign held[entry] = held_data;
  end

  // Output register
  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_enable),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_time <= out_entry[58:37];
    out_fields <= out_entry[36:0];
  end

  assign rec_data = {out_time, 1'b0, 2'b00, CHANNEL, out_fields};

endmodule
