// Control and status registers
module csr #(
  parameter int PENDING_DEPTH = 24
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                counter_rst,
  input  logic [15:0]         s_axil_awaddr,
  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [31:0]         s_axil_wdata,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  output logic [1:0]          s_axil_bresp,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  input  logic [15:0]         s_axil_araddr,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  output logic [5:0]          read_index,
  input  logic [31:0]         counter_value,
  output logic                capture,
  output logic [5:0]          rd_latency,
  output logic [5:0]          wr_latency,
  output logic [5:0]          trcd,
  output logic                counter_write,
  output logic [5:0]          counter_index,
  output logic [31:0]         counter_data
);

  localparam logic [1:0]  OKAY = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;
  localparam logic [31:0] ID_VALUE = 32'h5452_0000 + 32'(PENDING_DEPTH);
  localparam logic [31:0] LATENCY_MIN = 32'd8;
  localparam logic [31:0] LATENCY_MAX = 32'(2 * PENDING_DEPTH - 1);

  logic        aw_full;
  logic [15:0] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic        ar_full;
  logic [15:0] ar_addr;
  logic        write_now;
  logic        read_now;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        write_ok;
  logic        write_counter;
  logic        counter_ok;
  logic        read_hit;
  logic [31:0] read_value;

  // Hold address and data until both are in
  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take = s_axil_wvalid && s_axil_wready;
  assign ar_take = s_axil_arvalid && s_axil_arready;
  assign write_now = aw_full && w_full && !s_axil_bvalid;
  assign read_now = ar_full && !s_axil_rvalid;

  assign aw_full_next = write_now ? 1'b0 : (aw_full || aw_take);
  assign w_full_next = write_now ? 1'b0 : (w_full || w_take);
  assign ar_full_next = read_now ? 1'b0 : (ar_full || ar_take);
  assign bvalid_next = write_now || (s_axil_bvalid && !s_axil_bready);
  assign rvalid_next = read_now || (s_axil_rvalid && !s_axil_rready);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      s_axil_bvalid <= bvalid_next;
      s_axil_rvalid <= rvalid_next;
      s_axil_awready <= !aw_full_next && !bvalid_next;
      s_axil_wready <= !w_full_next && !bvalid_next;
      s_axil_arready <= !ar_full_next && !rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr <= s_axil_awaddr;
    end
    if (w_take) begin
      w_data <= s_axil_wdata;
    end
    if (ar_take) begin
      ar_addr <= s_axil_araddr;
    end
  end

  // Check the write against the map and ranges
  // A counter write is refused while the counters are in the core reset,
  // which would clear it.
  assign write_counter = (aw_addr[15:8] == 8'h01) && (aw_addr[1:0] == 2'd0);
  assign counter_ok = write_counter && !counter_rst;

  always_comb begin
    case (aw_addr)
      16'h0004: write_ok = 1'b1;
      16'h0008: write_ok = (w_data >= LATENCY_MIN) && (w_data <= LATENCY_MAX);
      16'h000C: write_ok = (w_data >= LATENCY_MIN) && (w_data <= LATENCY_MAX);
      16'h0010: write_ok = (w_data <= 32'd63);
      default:  write_ok = counter_ok;
    endcase
  end

  // Apply the write
  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
      rd_latency <= 6'd20;
      wr_latency <= 6'd16;
      trcd <= 6'd12;
    end else if (write_now && write_ok) begin
      case (aw_addr)
        16'h0004: capture <= w_data[0];
        16'h0008: rd_latency <= w_data[5:0];
        16'h000C: wr_latency <= w_data[5:0];
        16'h0010: trcd <= w_data[5:0];
        default:  ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_bresp <= OKAY;
    end else if (write_now) begin
      s_axil_bresp <= write_ok ? OKAY : SLVERR;
    end
  end

  // Send a counter write to the core for one control cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_write <= 1'b0;
    end else begin
      counter_write <= write_now && counter_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now && counter_ok) begin
      counter_index <= aw_addr[7:2];
      counter_data <= w_data;
    end
  end

  // Read the register, values as before any write of this cycle
  assign read_index = ar_addr[7:2];

  always_comb begin
    read_hit = 1'b1;
    case (ar_addr)
      16'h0000: read_value = ID_VALUE;
      16'h0004: read_value = {31'd0, capture};
      16'h0008: read_value = {26'd0, rd_latency};
      16'h000C: read_value = {26'd0, wr_latency};
      16'h0010: read_value = {26'd0, trcd};
      default: begin
        read_hit = (ar_addr[15:8] == 8'h01) && (ar_addr[1:0] == 2'd0);
        read_value = read_hit ? counter_value : 32'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_rdata <= '0;
      s_axil_rresp <= OKAY;
    end else if (read_now) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_hit ? OKAY : SLVERR;
    end
  end

endmodule
