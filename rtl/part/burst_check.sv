// Beat parity and SEC-DED syndrome check of one PC
module burst_check (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         valid,
  input  logic [255:0] data,
  input  logic [7:0]   parity,
  input  logic [31:0]  ecc,
  output logic [1:0]   flags
);

  // Select the data bits of each Hamming check bit
  function automatic logic [63:0] check_mask(input logic [2:0] check_bit);
    logic [63:0] mask;
    int data_bit;
    mask = '0;
    data_bit = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[data_bit] = position[{2'b00, check_bit}];
        data_bit++;
      end
    end
    return mask;
  endfunction

  localparam logic [63:0] MASK_0 = check_mask(3'd0);
  localparam logic [63:0] MASK_1 = check_mask(3'd1);
  localparam logic [63:0] MASK_2 = check_mask(3'd2);
  localparam logic [63:0] MASK_3 = check_mask(3'd3);
  localparam logic [63:0] MASK_4 = check_mask(3'd4);
  localparam logic [63:0] MASK_5 = check_mask(3'd5);
  localparam logic [63:0] MASK_6 = check_mask(3'd6);

  logic [7:0]  beat_odd;
  logic [31:0] syndrome;
  logic [7:0]  beat_odd_q;
  logic [31:0] syndrome_q;
  logic        check_clk;

  // Check even parity per beat
  always_comb begin
    for (int beat = 0; beat < 8; beat++) begin
      beat_odd[beat] = ^{data[32*beat +: 32], parity[beat]};
    end
  end

  // Compare each word's check byte
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      logic [63:0] bits;
      logic [7:0]  computed;
      bits = data[64*word +: 64];
      computed[0] = ^(bits & MASK_0);
      computed[1] = ^(bits & MASK_1);
      computed[2] = ^(bits & MASK_2);
      computed[3] = ^(bits & MASK_3);
      computed[4] = ^(bits & MASK_4);
      computed[5] = ^(bits & MASK_5);
      computed[6] = ^(bits & MASK_6);
      computed[7] = ^{bits, computed[6:0]};
      syndrome[8*word +: 8] = computed ^ ecc[8*word +: 8];
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .enable  (valid),
    .scan_en (scan_en),
    .gclk    (check_clk)
  );

  always_ff @(posedge check_clk) begin
    beat_odd_q <= beat_odd;
    syndrome_q <= syndrome;
  end

  // Reduce to the two record flags
  always_ff @(posedge clk) begin
    flags[0] <= |beat_odd_q;
    flags[1] <= |syndrome_q;
  end

endmodule
