// Record build of one PC
module rec_build #(
  parameter logic [1:0] CHANNEL = 2'd0,
  parameter logic       PC = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        born,
  input  logic [2:0]  kind,
  input  logic [5:0]  bank,
  input  logic [14:0] row,
  input  logic [5:0]  column,
  input  logic [3:0]  flags,
  input  logic [21:0] time_now,
  input  logic [1:0]  check_flags,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        rec_has_burst
);

  localparam int WIDTH = 56;

  logic [WIDTH-1:0] birth;
  logic             first_valid;
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  logic             first_clk;
  logic             second_clk;
  logic [2:0]       second_kind;
  logic [1:0]       data_flags;

  assign birth = {time_now, kind, bank, row, column, flags};

  // Wait two cycles for the check flags
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      first_valid <= born;
      rec_valid <= first_valid;
    end
  end

  clock_gate u_first_gate (
    .clk     (clk),
    .enable  (born),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first <= birth;
  end

  clock_gate u_second_gate (
    .clk     (clk),
    .enable  (first_valid),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second <= first;
  end

  // Join the flags and format the record
  assign second_kind = second[33:31];
  assign rec_has_burst = ~second_kind[1];
  assign data_flags = rec_has_burst ? check_flags : 2'b00;

  assign rec_data = {
    second[55:34],
    1'b0,
    2'b00,
    CHANNEL,
    PC,
    second_kind,
    second[30:25],
    second[24:10],
    second[9:4],
    second[3],
    data_flags,
    second[2:0]
  };

endmodule
