// Four-state power-on harness for tra_top
`timescale 1ns/1ps

`ifndef SCAN_CHAINS
`define SCAN_CHAINS 84
`endif

module tra_top_xprop;

  localparam real PERIOD = 0.740;
  localparam int  RD_LATENCY = 20;
  localparam int  REPORT_LIMIT = 20;

  // Cycles of the sequence, in core cycles
  int core_reset_cycles = 16;
  int ctrl_reset_cycles = 16;
  int reset_settle = 8;
  int ctrl_settle = 24;
  int idle_cycles = 64;
  int traffic_cycles = 256;
  int drain_cycles = 128;

  logic                      core_clk = 1'b0;
  logic                      core_rst_n;
  logic                      ctrl_rst_n;
  logic                      ctrl_clk_out;
  logic [31:0]               tap_dq_valid;
  logic [8191:0]             tap_dq_data;
  logic [255:0]              tap_dq_par;
  logic [1023:0]             tap_dq_ecc;
  logic [15:0]               tap_row_valid;
  logic [639:0]              tap_row_cmd;
  logic [15:0]               tap_row_par;
  logic [511:0]              tap_row_time;
  logic [15:0]               tap_col_valid;
  logic [255:0]              tap_col_cmd;
  logic [15:0]               tap_col_par;
  logic [511:0]              tap_col_time;
  logic [127:0]              tap_time;
  logic [15:0]               trace_data_valid;
  logic [4095:0]             trace_data;
  logic [15:0]               trace_data_epoch;
  logic [15:0]               trace_data_ready;
  logic [15:0]               trace_rec_valid;
  logic [1023:0]             trace_rec;
  logic [15:0]               trace_rec_ready;
  logic [15:0]               s_axil_awaddr;
  logic                      s_axil_awvalid;
  logic                      s_axil_awready;
  logic [31:0]               s_axil_wdata;
  logic [3:0]                s_axil_wstrb;
  logic                      s_axil_wvalid;
  logic                      s_axil_wready;
  logic [1:0]                s_axil_bresp;
  logic                      s_axil_bvalid;
  logic                      s_axil_bready;
  logic [15:0]               s_axil_araddr;
  logic                      s_axil_arvalid;
  logic                      s_axil_arready;
  logic [31:0]               s_axil_rdata;
  logic [1:0]                s_axil_rresp;
  logic                      s_axil_rvalid;
  logic                      s_axil_rready;
  logic [`SCAN_CHAINS-1:0]   scan_in;
  logic [`SCAN_CHAINS-1:0]   scan_out;
  logic                      scan_en;
  logic                      test_mode;

  tra_top dut (.*);

  always #(PERIOD / 2) core_clk = !core_clk;

  // Check state
  int  cycle;
  bit  check_core;
  bit  check_ctrl;
  bit  check_clock;
  bit  check_reset;
  int  fault_count;
  int  records_seen;
  int  bursts_seen;
  int  reads_seen;
  int  writes_seen;
  bit  ctrl_clock_seen;
  logic ctrl_clock_last;

  task automatic fault(string what, logic [63:0] value);
    fault_count++;
    if (fault_count <= REPORT_LIMIT) begin
      $display("xprop: cycle %0d: %s (%b)", cycle, what, value);
    end
  endtask

  // End the run on a handshake that never completes
  task automatic give_up(string what);
    $display("xprop: FAIL (%0d output samples unknown or not low in reset, then %s)", fault_count, what);
    $error("xprop failed");
    $finish;
  endtask

  // Sample every output half a cycle before the edge
  always @(negedge core_clk) begin
    cycle++;

    if (check_reset) begin
      if ($isunknown(trace_data_valid) || trace_data_valid != '0) begin
        fault("trace_data_valid is not low in core reset", 64'(trace_data_valid));
      end
      if ($isunknown(trace_rec_valid) || trace_rec_valid != '0) begin
        fault("trace_rec_valid is not low in core reset", 64'(trace_rec_valid));
      end
      if ($isunknown(trace_data_epoch)) begin
        fault("trace_data_epoch is unknown in reset", 64'(trace_data_epoch));
      end
    end

    if (check_core) begin
      if ($isunknown(trace_data_valid)) fault("trace_data_valid is unknown", 64'(trace_data_valid));
      if ($isunknown(trace_rec_valid)) fault("trace_rec_valid is unknown", 64'(trace_rec_valid));
      if ($isunknown(trace_data_epoch)) fault("trace_data_epoch is unknown", 64'(trace_data_epoch));
      for (int lane = 0; lane < 16; lane++) begin
        if (trace_data_valid[lane] === 1'b1) begin
          if ($isunknown(trace_data[256*lane +: 256])) begin
            fault($sformatf("trace_data lane %0d is unknown while valid", lane), trace_data[256*lane +: 64]);
          end
        end
        if (trace_rec_valid[lane] === 1'b1) begin
          if ($isunknown(trace_rec[64*lane +: 64])) begin
            fault($sformatf("trace_rec lane %0d is unknown while valid", lane), trace_rec[64*lane +: 64]);
          end
        end
      end
    end

    if (check_clock && $isunknown(ctrl_clk_out)) fault("ctrl_clk_out is unknown", 64'(ctrl_clk_out));

    if (check_ctrl) begin
      if ($isunknown(s_axil_awready)) fault("s_axil_awready is unknown", 64'(s_axil_awready));
      if ($isunknown(s_axil_wready)) fault("s_axil_wready is unknown", 64'(s_axil_wready));
      if ($isunknown(s_axil_arready)) fault("s_axil_arready is unknown", 64'(s_axil_arready));
      if ($isunknown(s_axil_bvalid)) fault("s_axil_bvalid is unknown", 64'(s_axil_bvalid));
      if ($isunknown(s_axil_rvalid)) fault("s_axil_rvalid is unknown", 64'(s_axil_rvalid));
      if ($isunknown(s_axil_bresp)) fault("s_axil_bresp is unknown", 64'(s_axil_bresp));
      if ($isunknown(s_axil_rresp)) fault("s_axil_rresp is unknown", 64'(s_axil_rresp));
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata)) begin
        fault("s_axil_rdata is unknown while rvalid", 64'(s_axil_rdata));
      end
      if (ctrl_clk_out !== ctrl_clock_last) ctrl_clock_seen = 1'b1;
    end
    ctrl_clock_last = ctrl_clk_out;
  end

  // Count transfers at the edge that takes them
  always @(posedge core_clk) begin
    if (check_core) begin
      bursts_seen += $countones(trace_data_valid & trace_data_ready);
      records_seen += $countones(trace_rec_valid & trace_rec_ready);
    end
  end

  // Idle taps: payload unknown while its valid is low
  task automatic idle_taps();
    tap_dq_valid = '0;
    tap_dq_data = 'x;
    tap_dq_par = 'x;
    tap_dq_ecc = 'x;
    tap_row_valid = '0;
    tap_row_cmd = 'x;
    tap_row_par = 'x;
    tap_row_time = 'x;
    tap_col_valid = '0;
    tap_col_cmd = 'x;
    tap_col_par = 'x;
    tap_col_time = 'x;
  endtask

  task automatic idle_axi();
    s_axil_awaddr = 'x;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 'x;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Bus-clock count, one a core cycle, starting below the wrap
  logic [31:0] bus_time = 32'hffff_ff00;

  always @(negedge core_clk) begin
    bus_time <= bus_time + 1;
  end

  assign tap_time = {4{bus_time}};

  // Step a number of core cycles, driving just after the falling edge
  task automatic core_cycles(int count);
    repeat (count) begin
      @(negedge core_clk);
      #(PERIOD / 8);
    end
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    int wait_edges;

    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (!(address_done && data_done)) begin
      bit take_address;
      bit take_data;
      if (wait_edges++ > 64) give_up($sformatf("write to 0x%04h not taken", address));
      while (ctrl_clk_out !== 1'b0) core_cycles(1);
      take_address = s_axil_awvalid && s_axil_awready === 1'b1;
      take_data = s_axil_wvalid && s_axil_wready === 1'b1;
      core_cycles(1);
      if (take_address) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 'x;
      end
      if (take_data) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = 'x;
        s_axil_wstrb = 'x;
      end
    end
    wait_edges = 0;
    forever begin
      bit done;
      if (wait_edges++ > 64) give_up($sformatf("no response to the write to 0x%04h", address));
      while (ctrl_clk_out !== 1'b0) core_cycles(1);
      done = s_axil_bvalid === 1'b1;
      core_cycles(1);
      if (done) break;
    end
    s_axil_bready = 1'b0;
    writes_seen++;
    $display("xprop: cycle %0d: wrote 0x%08h to 0x%04h", cycle, data, address);
  endtask

  task automatic axi_read(logic [15:0] address);
    int wait_edges;
    logic [31:0] data;

    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    forever begin
      bit taken;
      if (wait_edges++ > 64) give_up($sformatf("read of 0x%04h not taken", address));
      while (ctrl_clk_out !== 1'b0) core_cycles(1);
      taken = s_axil_arready === 1'b1;
      core_cycles(1);
      if (taken) break;
    end
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    wait_edges = 0;
    forever begin
      bit done;
      if (wait_edges++ > 64) give_up($sformatf("no response to the read of 0x%04h", address));
      while (ctrl_clk_out !== 1'b0) core_cycles(1);
      done = s_axil_rvalid === 1'b1;
      data = s_axil_rdata;
      core_cycles(1);
      if (done) break;
    end
    s_axil_rready = 1'b0;
    reads_seen++;
    $display("xprop: cycle %0d: read 0x%08h from 0x%04h", cycle, data, address);
  endtask

  // Traffic: activate, column read, burst at the read latency
  typedef struct {
    int due;
    int pc;
  } burst_t;

  burst_t pending[$];

  function automatic logic [39:0] row_command(int pc, int bank, int row);
    return {4'd1, 1'(pc % 2), 6'(bank), 15'(row), 14'd0};
  endfunction

  function automatic logic [15:0] col_command(int pc, int bank, int column);
    return {2'd1, 1'b0, 1'(pc % 2), 6'(bank), 6'(column)};
  endfunction

  task automatic drive_traffic(int cycles);
    for (int step = 0; step < cycles; step++) begin
      int channel = (step / 8) % 16;
      int pc = 2 * channel + (step / 128) % 2;

      idle_taps();
      if (step % 8 == 0 && step + RD_LATENCY + 8 < cycles) begin
        tap_row_valid[channel] = 1'b1;
        tap_row_cmd[40*channel +: 40] = row_command(pc, step % 64, step);
        tap_row_par[channel] = ^row_command(pc, step % 64, step);
        tap_row_time[32*channel +: 32] = bus_time;
      end
      if (step % 8 == 4 && step + RD_LATENCY + 4 < cycles) begin
        tap_col_valid[channel] = 1'b1;
        tap_col_cmd[16*channel +: 16] = col_command(pc, (step - 4) % 64, step % 64);
        tap_col_par[channel] = ^col_command(pc, (step - 4) % 64, step % 64);
        tap_col_time[32*channel +: 32] = bus_time;
        pending.push_back('{due: step + RD_LATENCY, pc: pc});
      end

      while (pending.size() > 0 && pending[0].due == step) begin
        burst_t burst = pending.pop_front();
        logic [255:0] data;
        for (int word = 0; word < 8; word++) data[32*word +: 32] = $urandom;
        tap_dq_valid[burst.pc] = 1'b1;
        tap_dq_data[256*burst.pc +: 256] = data;
        for (int beat = 0; beat < 8; beat++) tap_dq_par[8*burst.pc + beat] = ^data[32*beat +: 32];
        tap_dq_ecc[32*burst.pc +: 32] = $urandom;
      end

      // A lone burst, which no command expects
      if (step == cycles - 16 && !tap_dq_valid[5]) begin
        tap_dq_valid[5] = 1'b1;
        tap_dq_data[256*5 +: 256] = '0;
        tap_dq_par[8*5 +: 8] = '0;
        tap_dq_ecc[32*5 +: 32] = '0;
      end

      // Writer stalls now and then
      trace_data_ready = 16'($urandom) | 16'($urandom);
      trace_rec_ready = 16'($urandom) | 16'($urandom);
      core_cycles(1);
    end
    idle_taps();
  endtask

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ctrl_reset_cycles=%d", ctrl_reset_cycles));

    // Power on with both resets asserted and the writer not ready
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    trace_data_ready = '0;
    trace_rec_ready = '0;
    idle_taps();
    idle_axi();
    $display("xprop: power-on, core reset %0d cycles, control reset %0d cycles",
             core_reset_cycles, ctrl_reset_cycles);

    fork
      begin
        core_cycles(reset_settle);
        check_reset = 1'b1;
      end
      begin
        core_cycles(core_reset_cycles);
        core_rst_n = 1'b1;
        check_reset = 1'b0;
        check_core = 1'b1;
        $display("xprop: cycle %0d: core reset released", cycle);
      end
      begin
        core_cycles(ctrl_reset_cycles);
        ctrl_rst_n = 1'b1;
        check_clock = 1'b1;
        $display("xprop: cycle %0d: control reset released, ctrl_clk_out checked from here", cycle);
        core_cycles(ctrl_settle);
        check_ctrl = 1'b1;
        $display("xprop: cycle %0d: AXI outputs checked from here", cycle);
      end
    join

    // Idle, writer still not ready
    core_cycles(idle_cycles / 2);
    $display("xprop: cycle %0d: idle, writer ready", cycle);
    trace_data_ready = '1;
    trace_rec_ready = '1;
    core_cycles(idle_cycles / 2);
    if (!ctrl_clock_seen) begin
      fault("ctrl_clk_out is not running", 64'(ctrl_clk_out));
    end

    // Registers, then capture with traffic
    $display("xprop: cycle %0d: register access", cycle);
    axi_read(16'h0000);
    axi_write(16'h0004, 32'd1);
    axi_read(16'h0004);
    core_cycles(8);
    $display("xprop: cycle %0d: traffic for %0d cycles", cycle, traffic_cycles);
    drive_traffic(traffic_cycles);
    trace_data_ready = '1;
    trace_rec_ready = '1;
    core_cycles(drain_cycles);
    axi_read(16'h0104);
    axi_write(16'h0004, 32'd0);
    core_cycles(16);

    $display("xprop: %0d records and %0d bursts taken, %0d register reads, %0d writes",
             records_seen, bursts_seen, reads_seen, writes_seen);
    if (records_seen == 0 || bursts_seen == 0) begin
      $display("xprop: FAIL (traffic gave no records or no bursts, so data outputs went unchecked)");
      $error("xprop failed");
    end else if (fault_count > 0) begin
      $display("xprop: FAIL (%0d output samples unknown or not low in reset)", fault_count);
      $error("xprop failed");
    end else begin
      $display("xprop: PASS");
    end
    $finish;
  end

endmodule
