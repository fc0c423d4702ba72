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

  // Select the data bits of each check bit
  // Check bit 7 also covers check bits 0 to 6, so it takes the data bits
  // whose position has an even number of ones.
  function automatic logic [63:0] check_mask(input int check_bit);
    logic [63:0] mask;
    int data_bit;
    mask = '0;
    data_bit = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (check_bit == 7) begin
          mask[data_bit] = ~^position[6:0];
        end else begin
          mask[data_bit] = position[check_bit];
        end
        data_bit++;
      end
    end
    return mask;
  endfunction

  // Split a check bit's data bits into two halves of equal count
  function automatic logic [63:0] half_mask(input int check_bit, input bit upper);
    logic [63:0] mask;
    logic [63:0] half;
    int total;
    int seen;
    mask = check_mask(check_bit);
    total = 0;
    for (int index = 0; index < 64; index++) begin
      total += int'(mask[index]);
    end
    half = '0;
    seen = 0;
    for (int index = 0; index < 64; index++) begin
      if (mask[index]) begin
        half[index] = upper ? (seen >= total / 2) : (seen < total / 2);
        seen++;
      end
    end
    return half;
  endfunction

  localparam logic [7:0][63:0] MASKS_LOW = {
    half_mask(7, 1'b0), half_mask(6, 1'b0), half_mask(5, 1'b0), half_mask(4, 1'b0),
    half_mask(3, 1'b0), half_mask(2, 1'b0), half_mask(1, 1'b0), half_mask(0, 1'b0)
  };
  localparam logic [7:0][63:0] MASKS_HIGH = {
    half_mask(7, 1'b1), half_mask(6, 1'b1), half_mask(5, 1'b1), half_mask(4, 1'b1),
    half_mask(3, 1'b1), half_mask(2, 1'b1), half_mask(1, 1'b1), half_mask(0, 1'b1)
  };

  logic [7:0]  beat_low;
  logic [7:0]  beat_high;
  logic [31:0] syndrome_low;
  logic [31:0] syndrome_high;
  logic [7:0]  beat_low_q;
  logic [7:0]  beat_high_q;
  logic [31:0] syndrome_low_q;
  logic [31:0] syndrome_high_q;
  logic        check_clk;

  // Sum each beat's parity over its two halves
  // The parity and syndrome sums are split over the two cycles of the check,
  // since a whole check bit in one cycle is ten XOR levels from the tap
  // register.
  always_comb begin
    for (int beat = 0; beat < 8; beat++) begin
      beat_low[beat] = ^data[32*beat +: 16];
      beat_high[beat] = ^{data[32*beat + 16 +: 16], parity[beat]};
    end
  end

  // Sum each check bit over the two halves of its data bits, with the check byte
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      for (int check = 0; check < 8; check++) begin
        syndrome_low[8*word + check] = ^(data[64*word +: 64] & MASKS_LOW[check]);
        syndrome_high[8*word + check] = ^{data[64*word +: 64] & MASKS_HIGH[check], ecc[8*word + check]};
      end
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .enable  (valid),
    .scan_en (scan_en),
    .gclk    (check_clk)
  );

  always_ff @(posedge check_clk) begin
    beat_low_q <= beat_low;
    beat_high_q <= beat_high;
    syndrome_low_q <= syndrome_low;
    syndrome_high_q <= syndrome_high;
  end

  // Join the halves and reduce to the two record flags
  always_ff @(posedge clk) begin
    flags[0] <= |(beat_low_q ^ beat_high_q);
    flags[1] <= |(syndrome_low_q ^ syndrome_high_q);
  end

endmodule
