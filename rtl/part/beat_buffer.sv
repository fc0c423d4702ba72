// Burst buffer and prefetch of one PC
module beat_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         burst_pending,
  input  logic         write,
  input  logic [255:0] write_data,
  input  logic         pop,
  output logic         read,
  output logic         head_valid,
  output logic [255:0] head_data
);

  logic [5:0]   write_addr;
  logic [5:0]   read_addr;
  logic [6:0]   stored;
  logic         in_flight;
  logic [255:0] read_data;
  logic [255:0] prefetch [2];
  logic [1:0]   prefetch_count;
  logic         prefetch_write;
  logic         prefetch_read;
  logic [1:0]   prefetch_load;

  // Read in cycles that no burst can claim
  // A paired burst, not the grant, blocks the read, to keep the credit check
  // off the address path. A burst that is then lost costs one read slot.
  assign read = ~burst_pending & (stored != 7'd0) & (({1'b0, prefetch_count} + {2'b00, in_flight} < 3'd2) | pop);

  sram_sp64x256 u_memory (
    .clk        (clk),
    .enable     (write | read),
    .write_en   (write),
    .addr       (write ? write_addr : read_addr),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= '0;
      read_addr <= '0;
      stored <= '0;
      in_flight <= 1'b0;
    end else begin
      write_addr <= write_addr + {5'd0, write};
      read_addr <= read_addr + {5'd0, read};
      stored <= stored + {6'd0, write} - {6'd0, read};
      in_flight <= read;
    end
  end

  // Catch read words in the prefetch
  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_count <= '0;
      prefetch_write <= 1'b0;
      prefetch_read <= 1'b0;
    end else begin
      prefetch_count <= prefetch_count + {1'b0, in_flight} - {1'b0, pop};
      prefetch_write <= prefetch_write ^ in_flight;
      prefetch_read <= prefetch_read ^ pop;
    end
  end

  assign prefetch_load[0] = in_flight & ~prefetch_write;
  assign prefetch_load[1] = in_flight & prefetch_write;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_clk;
    logic [255:0] entry_data;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (prefetch_load[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= read_data;
    end

    assign prefetch[entry] = entry_data;
  end

  assign head_valid = prefetch_count != 2'd0;
  assign head_data = prefetch[prefetch_read];

endmodule
