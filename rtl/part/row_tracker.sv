// Open-row tracker of one PC
module row_tracker (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        activate,
  input  logic        precharge,
  input  logic        precharge_all,
  input  logic [5:0]  row_bank,
  input  logic [14:0] row_row,
  input  logic [31:0] row_time,
  input  logic        col_valid,
  input  logic        col_close,
  input  logic        col_write,
  input  logic [5:0]  col_bank,
  input  logic [5:0]  col_column,
  input  logic        col_parity_error,
  input  logic [31:0] col_time,
  input  logic [5:0]  rd_latency,
  input  logic [5:0]  wr_latency,
  input  logic [5:0]  trcd,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [5:0]  cmd_bank,
  output logic [14:0] cmd_row,
  output logic [5:0]  cmd_column,
  output logic [2:0]  cmd_flags,
  output logic [7:0]  lookup_due
);

  logic [63:0] open_q;
  logic [63:0] open_next;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] stored_word;
  // verilator lint_on UNUSEDSIGNAL
  logic        bypass_valid;
  logic [5:0]  bypass_bank;
  logic [14:0] bypass_row;
  logic [31:0] bypass_time;
  logic        bypass_clk;
  logic        lookup_valid;
  logic        lookup_write;
  logic        close_valid;
  logic [5:0]  close_bank;
  logic [5:0]  lookup_bank;
  logic [5:0]  lookup_column;
  logic        lookup_parity_error;
  logic [31:0] lookup_time;
  logic        lookup_clk;
  logic        bypass_hit;
  logic [14:0] open_row;
  logic [31:0] open_time;
  logic        bank_open;
  logic        cmd_open;
  logic [8:0]  since_low;
  logic        cmd_parity_error;
  logic [23:0] cmd_time_high;
  logic [23:0] cmd_open_high;
  logic        cmd_borrow;
  logic        cmd_low_zero;
  logic [5:0]  cmd_since;
  logic [23:0] since_high;
  logic        cmd_clk;

  // Keep row and activate time per bank
  sram_rf64x64 u_state (
    .clk        (clk),
    .read_en    (col_valid),
    .read_addr  (col_bank),
    .read_data  (stored_word),
    .write_en   (activate),
    .write_addr (row_bank),
    .write_data ({17'd0, row_row, row_time}),
    .write_mask ({17'd0, {47{1'b1}}})
  );

  // Hold the activate written at the lookup's read edge
  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= activate;
    end
  end

  clock_gate u_bypass_gate (
    .clk     (clk),
    .enable  (activate),
    .scan_en (scan_en),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_bank <= row_bank;
    bypass_row <= row_row;
    bypass_time <= row_time;
  end

  // Register the column command during the read
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= col_valid;
    end
  end

  clock_gate u_lookup_gate (
    .clk     (clk),
    .enable  (col_valid),
    .scan_en (scan_en),
    .gclk    (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_write <= col_write;
    lookup_bank <= col_bank;
    lookup_column <= col_column;
    lookup_parity_error <= col_parity_error;
    lookup_time <= col_time;
  end

  // Merge the stored word with a same-edge activate
  assign bypass_hit = bypass_valid && bypass_bank == lookup_bank;
  assign open_row = bypass_hit ? bypass_row : stored_word[46:32];
  assign open_time = bypass_hit ? bypass_time : stored_word[31:0];
  assign bank_open = open_q[lookup_bank];

  // Subtract the activate time's low byte during the lookup
  // The 32-bit subtract is split: the low byte follows the register file's
  // late read data, and the upper bytes are subtracted ahead of the slot write.
  assign since_low = {1'b0, lookup_time[7:0]} - {1'b0, open_time[7:0]};

  // Add the latency to the stamp
  assign lookup_due = lookup_time[7:0] + {2'b00, lookup_write ? wr_latency : rd_latency};

  // Register every auto-precharge, captured or not
  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= col_close;
    end
  end

  always_ff @(posedge clk) begin
    if (col_close) begin
      close_bank <= col_bank;
    end
  end

  // Update open flags, row command last
  // Auto-precharge closes the bank one cycle after its column command was
  // taken, behind a row command of that earlier cycle and ahead of this one's.
  always_comb begin
    open_next = open_q;
    if (close_valid) begin
      open_next[close_bank] = 1'b0;
    end
    if (precharge_all) begin
      open_next = '0;
    end
    if (precharge) begin
      open_next[row_bank] = 1'b0;
    end
    if (activate) begin
      open_next[row_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= '0;
    end else begin
      open_q <= open_next;
    end
  end

  // Register the looked-up command
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= lookup_valid;
    end
  end

  clock_gate u_cmd_gate (
    .clk     (clk),
    .enable  (lookup_valid),
    .scan_en (scan_en),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_write <= lookup_write;
    cmd_bank <= lookup_bank;
    cmd_column <= lookup_column;
    cmd_parity_error <= lookup_parity_error;
    cmd_open <= bank_open;
    cmd_row <= bank_open ? open_row : 15'd0;
    cmd_time_high <= lookup_time[31:8];
    cmd_open_high <= open_time[31:8];
    cmd_borrow <= since_low[8];
    cmd_low_zero <= since_low[7:6] == 2'd0;
    cmd_since <= since_low[5:0];
  end

  // Flag a column command too soon after the activate
  // A negative distance, with the activate later than the command, counts as
  // too soon.
  assign since_high = cmd_time_high - cmd_open_high - {23'd0, cmd_borrow};
  assign cmd_flags[0] = cmd_parity_error;
  assign cmd_flags[1] = ~cmd_open;
  assign cmd_flags[2] = cmd_open & (since_high[23] | ((since_high[22:0] == 23'd0) & cmd_low_zero & (cmd_since < trcd)));

endmodule
