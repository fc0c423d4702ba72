// Row and column command decoder
module chan_decode (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tap_row_valid,
  input  logic [39:0] tap_row_cmd,
  input  logic        tap_row_par,
  input  logic [31:0] tap_row_time,
  input  logic        tap_col_valid,
  input  logic [15:0] tap_col_cmd,
  input  logic        tap_col_par,
  input  logic [31:0] tap_col_time,
  input  logic        capture,
  output logic [1:0]  row_activate,
  output logic [1:0]  row_precharge,
  output logic [1:0]  row_precharge_all,
  output logic [5:0]  row_bank,
  output logic [14:0] row_row,
  output logic [31:0] row_time,
  output logic        row_parity_error,
  output logic [1:0]  col_valid,
  output logic [1:0]  col_close,
  output logic        col_write,
  output logic [5:0]  col_bank,
  output logic [5:0]  col_column,
  output logic        col_parity_error,
  output logic [31:0] col_time
);

  logic        row_valid_q;
  logic [39:0] row_cmd_q;
  logic        row_par_q;
  logic        col_valid_q;
  logic [15:0] col_cmd_q;
  logic        col_par_q;
  logic        row_clk;
  logic        col_clk;
  logic        row_good;
  logic [3:0]  row_opcode;
  logic [1:0]  row_pc;
  logic [1:0]  col_opcode;
  logic        col_access;
  logic        col_taken;
  logic [1:0]  col_pc;

  // Register the tap valids
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid_q <= 1'b0;
      col_valid_q <= 1'b0;
    end else begin
      row_valid_q <= tap_row_valid;
      col_valid_q <= tap_col_valid;
    end
  end

  // Register the tap words
  clock_gate u_row_gate (
    .clk     (clk),
    .enable  (tap_row_valid),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_cmd_q <= tap_row_cmd;
    row_par_q <= tap_row_par;
    row_time <= tap_row_time;
  end

  clock_gate u_col_gate (
    .clk     (clk),
    .enable  (tap_col_valid),
    .scan_en (scan_en),
    .gclk    (col_clk)
  );

  always_ff @(posedge col_clk) begin
    col_cmd_q <= tap_col_cmd;
    col_par_q <= tap_col_par;
    col_time <= tap_col_time;
  end

  // Check and decode the row command
  assign row_good = ~^{row_cmd_q, row_par_q};
  assign row_parity_error = row_valid_q & ~row_good;
  assign row_opcode = row_cmd_q[39:36];
  assign row_pc = row_cmd_q[35] ? 2'b10 : 2'b01;
  assign row_bank = row_cmd_q[34:29];
  assign row_row = row_cmd_q[28:14];

  // Steer it to its PC
  assign row_activate = (row_valid_q && row_good && row_opcode == 4'd1) ? row_pc : 2'b00;
  assign row_precharge = (row_valid_q && row_good && row_opcode == 4'd2) ? row_pc : 2'b00;
  assign row_precharge_all = (row_valid_q && row_good && row_opcode == 4'd3) ? row_pc : 2'b00;

  // Decode the column command
  assign col_opcode = col_cmd_q[15:14];
  assign col_access = col_valid_q & (col_opcode == 2'd1 || col_opcode == 2'd2);
  assign col_taken = col_access & capture;
  assign col_pc = col_cmd_q[12] ? 2'b10 : 2'b01;
  assign col_valid = col_taken ? col_pc : 2'b00;

  // Close the bank of an auto-precharge whether or not capture is on
  assign col_close = (col_access && col_cmd_q[13]) ? col_pc : 2'b00;
  assign col_write = col_opcode[1];
  assign col_bank = col_cmd_q[11:6];
  assign col_column = col_cmd_q[5:0];
  assign col_parity_error = ^{col_cmd_q, col_par_q};

endmodule
