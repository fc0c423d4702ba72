// Record lane staging
module rec_stage #(
  parameter int WIDTH = 63,
  parameter int IN_FLIGHT = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic        room,
  output logic        out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic        out_ready
);

  // Room counts the RAM and the pair half, not the read word: a write wins
  // over the read of the cycle in which the read word's last record leaves,
  // so that record gives no room to the RAM.
  localparam int CAPACITY = 512 + 1;

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   words;
  logic         pair_valid;
  logic [WIDTH-1:0] pair_data;
  logic         pair_clk;
  logic [1:0]   read_count;
  logic         read_upper;
  // The two top bits of each RAM word are spare
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] read_word;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]   held;
  logic [2:0]   room_after;
  logic         from_read;
  logic         from_pair;
  logic         from_input;
  logic         take;
  logic         bypass;
  logic         pair_taken;
  logic         write_word;
  logic         pair_load;
  logic         read_word_now;
  logic         ram_enable;
  logic [7:0]   ram_addr;

  // Pick the oldest record for the output
  assign from_read = (read_count != 2'd0);
  assign from_pair = !from_read && (words == 9'd0) && pair_valid;
  assign from_input = !from_read && (words == 9'd0) && !pair_valid && in_valid;

  assign out_valid = from_read || from_pair || from_input;
  assign take = out_valid && out_ready;

  always_comb begin
    if (from_read) begin
      out_data = read_upper ? read_word[2*WIDTH-1:WIDTH] : read_word[WIDTH-1:0];
    end else if (from_pair) begin
      out_data = pair_data;
    end else begin
      out_data = in_data;
    end
  end

  // Place the input record
  assign bypass = from_input && out_ready;
  assign pair_taken = from_pair && out_ready;
  assign write_word = in_valid && !bypass && pair_valid && !pair_taken;
  assign pair_load = in_valid && !bypass && !write_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else if (pair_load) begin
      pair_valid <= 1'b1;
    end else if (write_word || pair_taken) begin
      pair_valid <= 1'b0;
    end
  end

  clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (pair_load),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_data <= in_data;
  end

  // Read a word once the held pair is used up, writes first
  assign read_word_now = (words != 9'd0) && !write_word && (!from_read || (read_count == 2'd1 && take));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= 2'd0;
      read_upper <= 1'b0;
    end else if (read_word_now) begin
      read_count <= 2'd2;
      read_upper <= 1'b0;
    end else if (from_read && take) begin
      read_count <= read_count - 2'd1;
      read_upper <= 1'b1;
    end
  end

  // Move the RAM pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      words <= '0;
    end else begin
      if (write_word) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_word_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
      words <= words + 9'(write_word) - 9'(read_word_now);
    end
  end

  assign ram_enable = write_word || read_word_now;
  assign ram_addr = write_word ? write_pointer : read_pointer;

  sram_sp256x128 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write_en   (write_word),
    .addr       (ram_addr),
    .write_data ({(128 - 2 * WIDTH)'(0), in_data, pair_data}),
    .read_data  (read_word)
  );

  // The RAM must never be written while full
  always_ff @(posedge clk) begin
    if (!rst && write_word) begin
      assert (words != 9'd256);
    end
  end

  // Count held records and report room for the records in flight
  // Room is registered from the next count, so that the long wire to the
  // merge starts at a flop and the merge sees it no later than before. The
  // three possible counts are compared first, so that take only selects.
  assign room_after[0] = (held <= 10'(CAPACITY - IN_FLIGHT + 1));
  assign room_after[1] = (held <= 10'(CAPACITY - IN_FLIGHT));
  assign room_after[2] = (held <= 10'(CAPACITY - IN_FLIGHT - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      room <= 1'b1;
    end else begin
      held <= held + 10'(in_valid) - 10'(take);
      if (in_valid && !take) begin
        room <= room_after[2];
      end else if (take && !in_valid) begin
        room <= room_after[0];
      end else begin
        room <= room_after[1];
      end
    end
  end

endmodule
