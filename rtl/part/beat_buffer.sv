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

  // Four prefetch words
  // At full load the memory can read only in the one cycle of each slot
  // without a write, while the lane takes the two PCs' words in record order.
  // Four words absorb that jitter, so a buffer with a backlog never skips a
  // read, which it could not make up while the load lasts.
  localparam int PREFETCH = 4;

  logic [5:0]   write_addr;
  logic [5:0]   read_addr;
  logic [6:0]   stored;
  logic         in_flight;
  logic [255:0] read_data;
  logic [255:0] prefetch [PREFETCH];
  logic [2:0]   prefetch_count;
  logic [1:0]   prefetch_write;
  logic [1:0]   prefetch_read;
  logic [3:0]   prefetch_load;

  // Read in cycles that no burst can claim
  // A paired burst, not the grant, blocks the read, to keep the credit check
  // off the address path. A burst that is then lost costs one read slot.
  assign read = ~burst_pending & (stored != 7'd0) & ((prefetch_count + {2'b00, in_flight} < 3'(PREFETCH)) | pop);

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
      prefetch_write <= '0;
      prefetch_read <= '0;
    end else begin
      prefetch_count <= prefetch_count + {2'b00, in_flight} - {2'b00, pop};
      prefetch_write <= prefetch_write + {1'b0, in_flight};
      prefetch_read <= prefetch_read + {1'b0, pop};
    end
  end

  for (genvar entry = 0; entry < PREFETCH; entry++) begin : g_entry
    logic         entry_clk;
    logic [255:0] entry_data;

    assign prefetch_load[entry] = in_flight & (prefetch_write == 2'(entry));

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

  assign head_valid = prefetch_count != 3'd0;
  assign head_data = prefetch[prefetch_read];

endmodule
