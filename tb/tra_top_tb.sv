// Arklow-TRA top-level testbench
`timescale 1ns/1ps

module tra_top_tb;

  localparam int CHANNELS = 16;
  localparam int PCS = 32;
  localparam int LANES = 16;
  localparam int LATENCY_LIMIT = 16;
  localparam int LANE_DEPTH = 512;

  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CTRL = 16'h0004;
  localparam bit [15:0] ADDR_RD_LATENCY = 16'h0008;
  localparam bit [15:0] ADDR_WR_LATENCY = 16'h000C;
  localparam bit [15:0] ADDR_TRCD = 16'h0010;

  localparam int COUNT_LOSS = 0;
  localparam int COUNT_START_LOSS = 1;
  localparam int COUNT_DROP = 2;
  localparam int COUNT_ROW_PARITY = 3;

  localparam bit [1:0] CAP_NO = 2'd0;
  localparam bit [1:0] CAP_YES = 2'd1;
  localparam bit [1:0] CAP_MAYBE = 2'd2;

  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  localparam int MAX_WINDOWS = 24;
  localparam int PENDING_DEPTH = 12;
  localparam int PARTITIONS = 4;

  // Ports
  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          ctrl_rst_n = 1'b0;
  wire           ctrl_clk_out;
  logic [31:0]   tap_dq_valid = '0;
  logic [8191:0] tap_dq_data = '0;
  logic [255:0]  tap_dq_par = '0;
  logic [1023:0] tap_dq_ecc = '0;
  logic [15:0]   tap_row_valid = '0;
  logic [639:0]  tap_row_cmd = '0;
  logic [15:0]   tap_row_par = '0;
  logic [511:0]  tap_row_time = '0;
  logic [15:0]   tap_col_valid = '0;
  logic [255:0]  tap_col_cmd = '0;
  logic [15:0]   tap_col_par = '0;
  logic [511:0]  tap_col_time = '0;
  logic [127:0]  tap_time = '0;
  wire  [15:0]   trace_data_valid;
  wire  [4095:0] trace_data;
  wire  [15:0]   trace_data_epoch;
  logic [15:0]   trace_data_ready = '1;
  wire  [15:0]   trace_rec_valid;
  wire  [1023:0] trace_rec;
  logic [15:0]   trace_rec_ready = '1;
  logic [15:0]   s_axil_awaddr = '0;
  logic          s_axil_awvalid = 1'b0;
  wire           s_axil_awready;
  logic [31:0]   s_axil_wdata = '0;
  logic [3:0]    s_axil_wstrb = '0;
  logic          s_axil_wvalid = 1'b0;
  wire           s_axil_wready;
  wire  [1:0]    s_axil_bresp;
  wire           s_axil_bvalid;
  logic          s_axil_bready = 1'b0;
  logic [15:0]   s_axil_araddr = '0;
  logic          s_axil_arvalid = 1'b0;
  wire           s_axil_arready;
  wire  [31:0]   s_axil_rdata;
  wire  [1:0]    s_axil_rresp;
  wire           s_axil_rvalid;
  logic          s_axil_rready = 1'b0;
  logic [83:0]   scan_in = '0;
  wire  [83:0]   scan_out;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;

  tra_top dut (.*);

  // Run state
  string test_name = "workload";
  int    cycle = 0;
  int    watchdog_cycles = 40000;
  int    errors = 0;
  int    max_errors = 40;

  // Clock
  real half_period_ns = 0.37035;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) half_period_ns = period_ns / 2.0;
    forever #(half_period_ns) core_clk = ~core_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", cycle));
      finish_run();
    end
  end

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) $display("[%0d] ERROR %s", cycle, message);
    if (errors == max_errors) $display("[%0d] further errors not printed", cycle);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ECC masks of the (72,64) code
  bit [63:0] ecc_mask [7];

  initial begin
    int position;
    for (int j = 0; j < 7; j++) ecc_mask[j] = '0;
    position = 3;
    for (int i = 0; i < 64; i++) begin
      while ((position & (position - 1)) == 0) position++;
      for (int j = 0; j < 7; j++) if (position[j]) ecc_mask[j][i] = 1'b1;
      position++;
    end
  end

  function automatic bit [7:0] ecc_of(bit [63:0] word);
    bit [7:0] check;
    for (int j = 0; j < 7; j++) check[j] = ^(word & ecc_mask[j]);
    check[7] = (^word) ^ (^check[6:0]);
    return check;
  endfunction

  // Stimulus settings
  bit [31:0] tap_now;
  bit        new_clock;
  int        ratio_m = 1;
  int        ratio_n = 1;
  int        ratio_phase = 0;
  bit        traffic_on = 0;
  int        issue_pct = 100;
  bit        pc_write [PCS];
  bit        pc_parity [PCS];
  bit        pc_mixed = 0;
  int        skew_pct = 0;
  int        row_pct = 0;
  int        bank_span = 8;
  int        ap_pct = 0;
  int        bad_col_parity_pct = 0;
  int        bad_row_parity_pct = 0;
  bit [15:0] bad_row_channels = '0;
  int        bad_data_parity_pct = 0;
  int        bad_ecc_pct = 0;
  int        dup_command_pct = 0;
  int        dup_burst_pct = 0;
  int        dup_burst_forced = 0;
  bit [15:0] channel_held = '0;
  int        orphan_pct = 0;
  int        no_burst_pct = 0;
  bit [15:0] rec_stall = '0;
  bit [15:0] data_stall = '0;
  int        rec_backpressure_pct = 0;
  int        data_backpressure_pct = 0;
  int        plan_rl = 20;
  int        plan_wl = 16;
  int        dropped_commands = 0;

  // Reset requests, applied at the falling edge
  bit        core_reset_request = 0;
  bit        ctrl_reset_request = 0;
  int        core_assert_cycle = -100;
  int        core_release_cycle = -100;
  int        ctrl_assert_cycle = -100;
  int        ctrl_release_cycle = -100;
  bit        live = 0;
  bit        live_pending = 0;

  // Capture state as the bench knows it
  bit [1:0]  command_capture = CAP_NO;
  bit [1:0]  burst_capture = CAP_NO;
  int        window_id = 0;
  bit        window_enable [MAX_WINDOWS];
  bit [31:0] window_open_tap [MAX_WINDOWS];
  bit [31:0] window_close_tap [MAX_WINDOWS];
  int        window_close_cycle [MAX_WINDOWS];
  int        window_min_latency [MAX_WINDOWS];
  bit        startup_active = 0;
  bit [31:0] startup_from = 0;
  bit        stopping_active = 0;
  int        stopping_window = 0;

  // Configuration mirror and the core's copy
  int        csr_rl = 20;
  int        csr_wl = 16;
  int        csr_trcd = 12;
  bit        csr_capture = 0;
  int        core_rl = 20;
  int        core_wl = 16;
  int        core_trcd = 12;

  // Front end queues
  typedef struct {
    int        pc;
    bit        write;
    bit        auto_precharge;
    bit [5:0]  bank;
    bit [5:0]  column;
    bit        bad_parity;
    bit [31:0] stamp;
  } command_t;

  // Directed commands, keyed by channel and the tap time at which they are presented
  command_t  directed_columns [bit [35:0]];
  bit [39:0] directed_rows [bit [35:0]];
  bit        probe_on = 0;
  bit        probe_keys [bit [35:0]];
  int        probe_stop_losses = 0;
  int        stop_bracket [PARTITIONS] = '{default: -1};
  int        stop_edge_loss [PARTITIONS] = '{default: 0};
  int        stop_edge_kind4 [PARTITIONS] = '{default: 0};
  bit [15:0] probe_channels = 16'h0001;
  int        paired_drops = 0;
  int        startup_drops = 0;

  command_t  command_queue [CHANNELS][$];
  bit [1:0]  burst_plan [bit [36:0]];
  bit        slot_used [bit [35:0]];
  int        clock_cycle [bit [31:0]];

  // Open-row tracker model
  bit        bank_open [PCS][64];
  bit [14:0] bank_row [PCS][64];
  bit [31:0] bank_act [PCS][64];

  // Expected transactions, one entry per PC and slot
  typedef struct {
    bit         has_command;
    bit         write;
    bit [1:0]   command_capture;
    int         command_window;
    bit         duplicate;
    bit [5:0]   bank;
    bit [5:0]   column;
    bit [14:0]  row;
    bit [2:0]   command_flags;
    bit [31:0]  command_tap;
    int         command_cycle;
    bit         has_burst;
    bit [1:0]   burst_capture;
    int         burst_window;
    bit         burst_startup;
    bit         burst_stopping;
    int         burst_stop_window;
    bit [31:0]  burst_time;
    int         burst_cycle;
    bit [255:0] burst_data;
    bit [1:0]   burst_flags;
    bit         received;
    bit [2:0]   received_kind;
    bit [63:0]  received_record;
  } entry_t;

  entry_t    entries [bit [35:0]];
  int        expected_drop [CHANNELS] = '{default: 0};
  int        expected_row_parity [CHANNELS] = '{default: 0};
  bit [31:0] counter_base [4 * CHANNELS] = '{default: 0};

  // Writer model
  typedef struct {
    bit [63:0] record;
    int        first_cycle;
    int        transfer_cycle;
  } lane_record_t;

  typedef struct {
    bit [255:0] data;
    bit [35:0]  key;
  } burst_t;

  lane_record_t lane_fifo [LANES][$];
  burst_t    record_bursts [CHANNELS][$];
  burst_t    lane_bursts [CHANNELS][$];
  int        rotation = 0;
  bit        epoch_seen = 0;
  int        epoch_changes = 0;
  int        epoch_changes_at_release = 0;
  bit        have_previous = 0;
  bit [31:0] previous_time;
  bit        previous_pc;
  bit [3:0]  previous_channel;
  bit        previous_marker;
  int        markers = 0;
  bit [31:0] last_marker_time;
  int        records_in_epoch = 0;

  // Output monitors
  bit        rec_valid_before [LANES] = '{default: 0};
  bit        rec_ready_before [LANES] = '{default: 0};
  bit [63:0] rec_before [LANES];
  int        rec_first_cycle [LANES] = '{default: 0};
  bit        data_valid_before [CHANNELS] = '{default: 0};
  bit        data_ready_before [CHANNELS] = '{default: 0};
  bit [255:0] data_before [CHANNELS];
  int        lane_delivered [LANES] = '{default: 0};
  int        last_transfer_cycle = 0;
  bit        ctrl_clock_before = 0;
  bit        ctrl_clock_stopped_in_reset = 0;
  int        ctrl_clock_toggles = 0;

  // Figures
  bit        latency_check = 1;
  int        max_latency = 0;
  int        pairs_window_start = 32'h7fffffff;
  int        pairs_window_end = 32'h7fffffff;
  int        pairs_in_window = 0;
  int        burst_records_in_window = 0;
  int        data_ready_low [CHANNELS] = '{default: 0};
  int        records_total = 0;

  // Audit results
  int        audit_lost [CHANNELS];
  int        audit_start_loss_min [CHANNELS];
  int        audit_start_loss_max [CHANNELS];

  // AXI bookkeeping
  int        last_read_accept_cycle = 0;
  int        last_write_accept_cycle = 0;

  // One generator for the whole bench, so that +seed reaches every process
  int random_state = 1;

  function automatic bit [31:0] random_word();
    return $random(random_state);
  endfunction

  function automatic int random_range(int high, int low);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int pct);
    return pct > 0 && (random_word() % 100) < pct;
  endfunction

  function automatic bit [35:0] entry_key(int pc, bit [31:0] time_value);
    return {5'(pc), time_value[31:1]};
  endfunction

  function automatic bit earlier(bit [31:0] a, bit [31:0] b);
    return $signed(b - a) > 0;
  endfunction

  function automatic int min_latency();
    return core_rl < core_wl ? core_rl : core_wl;
  endfunction

  //--------------------------------------------------------------------------
  // Model updates
  //--------------------------------------------------------------------------

  function automatic void clear_model();
    entries.delete();
    for (int p = 0; p < PCS; p++)
      for (int b = 0; b < 64; b++) begin
        bank_open[p][b] = 0;
        bank_row[p][b] = 0;
        bank_act[p][b] = 0;
      end
    for (int c = 0; c < CHANNELS; c++) begin
      expected_drop[c] = 0;
      expected_row_parity[c] = 0;
    end
    for (int i = 0; i < 4 * CHANNELS; i++) counter_base[i] = 0;
  endfunction

  function automatic void apply_row(int channel, bit [39:0] command, bit [31:0] stamp);
    int pc;
    bit [5:0] bank;
    pc = 2 * channel + command[35];
    bank = command[34:29];
    case (command[39:36])
      4'd1: begin
        bank_open[pc][bank] = 1;
        bank_row[pc][bank] = command[28:14];
        bank_act[pc][bank] = stamp;
      end
      4'd2: bank_open[pc][bank] = 0;
      4'd3: for (int b = 0; b < 64; b++) bank_open[pc][b] = 0;
      default: ;
    endcase
  endfunction

  function automatic void model_command(command_t command);
    bit [35:0] key;
    entry_t    entry;
    bit        open;
    int        latency;
    latency = command.write ? core_wl : core_rl;
    key = entry_key(command.pc, command.stamp + 32'(latency));
    open = bank_open[command.pc][command.bank];
    if (entries.exists(key)) entry = entries[key];
    else entry = '{default: '0};
    if (entry.has_command) begin
      entry.duplicate = 1;
    end else begin
      entry.has_command = 1;
      entry.write = command.write;
      entry.command_capture = command_capture;
      entry.command_window = window_id;
      entry.bank = command.bank;
      entry.column = command.column;
      entry.row = open ? bank_row[command.pc][command.bank] : 15'd0;
      entry.command_flags[0] = command.bad_parity;
      entry.command_flags[1] = !open;
      entry.command_flags[2] = open && ($signed(command.stamp - bank_act[command.pc][command.bank]) < core_trcd);
      entry.command_tap = tap_now;
      entry.command_cycle = cycle;
    end
    entries[key] = entry;
    if (command.auto_precharge && command_capture == CAP_YES) bank_open[command.pc][command.bank] = 0;
  endfunction

  function automatic void model_burst(int pc, bit [31:0] time_value, bit [255:0] data, bit [1:0] flags);
    bit [35:0] key;
    entry_t    entry;
    key = entry_key(pc, time_value);
    if (entries.exists(key)) entry = entries[key];
    else entry = '{default: '0};
    if (entry.has_burst) begin
      fail($sformatf("bench planned two bursts in one slot on PC %0d", pc));
      return;
    end
    entry.has_burst = 1;
    entry.burst_capture = burst_capture;
    entry.burst_window = window_id;
    entry.burst_startup = startup_active && ($signed(time_value - startup_from) < 4 * PENDING_DEPTH);
    entry.burst_stopping = stopping_active;
    entry.burst_stop_window = stopping_window;
    entry.burst_time = time_value;
    entry.burst_cycle = cycle;
    entry.burst_data = data;
    entry.burst_flags = flags;
    entries[key] = entry;
  endfunction

  //--------------------------------------------------------------------------
  // Tap driver, one core cycle per falling edge
  //--------------------------------------------------------------------------

  function automatic void generate_commands();
    command_t  command;
    int        latency;
    bit [31:0] burst_time;
    bit [35:0] slot_key;
    for (int pc = 0; pc < PCS; pc++) begin
      if (channel_held[pc / 2] || tap_now[0] != pc_parity[pc] || !chance(issue_pct)) continue;
      command.pc = pc;
      command.write = pc_mixed ? random_range(1, 0) : pc_write[pc];
      command.auto_precharge = chance(ap_pct);
      command.bank = 6'(random_range(bank_span - 1, 0));
      command.column = 6'(random_word());
      command.bad_parity = chance(bad_col_parity_pct);
      command.stamp = tap_now;
      latency = command.write ? plan_wl : plan_rl;
      burst_time = tap_now + 32'(latency);
      slot_key = entry_key(pc, burst_time);
      if (slot_used.exists(slot_key)) continue;
      slot_used[slot_key] = 1;
      command_queue[pc / 2].push_back(command);
      if (!chance(no_burst_pct)) begin
        burst_plan[{5'(pc), burst_time}] = 2'd1;
        if (!burst_time[0] && (dup_burst_forced > 0 || chance(dup_burst_pct))) begin
          burst_plan[{5'(pc), burst_time + 32'd1}] = 2'd2;
          if (dup_burst_forced > 0) dup_burst_forced--;
        end
      end
      if (chance(dup_command_pct)) begin
        command.bank = 6'(random_range(bank_span - 1, 0));
        command.column = 6'(random_word());
        command.auto_precharge = 0;
        command_queue[pc / 2].push_back(command);
      end
    end
  endfunction

  // Reads on PC 0 of each probed channel in every other clock, stamped one clock back, each with
  // its burst. Even channels take even clocks and odd channels odd ones, so that the commands of a
  // partition bracket t to one clock.
  function automatic void generate_probe();
    command_t  command;
    bit [31:0] burst_time;
    int        pc;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!probe_channels[c] || tap_now[0] != c[0]) continue;
      pc = 2 * c;
      command = '{default: '0};
      command.pc = pc;
      command.column = 6'(random_word());
      command.bank = 6'd20;
      command.stamp = tap_now - 32'd1;
      burst_time = command.stamp + 32'(plan_rl);
      if (slot_used.exists(entry_key(pc, burst_time))) continue;
      slot_used[entry_key(pc, burst_time)] = 1;
      burst_plan[{5'(pc), burst_time}] = 2'd1;
      probe_keys[entry_key(pc, burst_time)] = 1;
      directed_columns[{4'(c), tap_now}] = command;
    end
  endfunction

  // Bursts without command on PC 1 of each probed channel, one in every slot from tap time t on,
  // in alternate halves of the slot, the other way round on odd channels
  function automatic void place_stop_orphans(bit [31:0] t, int slots);
    bit [31:0] burst_time;
    int        pc;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!probe_channels[c]) continue;
      pc = 2 * c + 1;
      for (int j = 0; j < slots; j++) begin
        burst_time = {t[31:1] + 31'(j), 1'((j + c) % 2)};
        if (slot_used.exists(entry_key(pc, burst_time))) continue;
        slot_used[entry_key(pc, burst_time)] = 1;
        burst_plan[{5'(pc), burst_time}] = 2'd1;
      end
    end
  endfunction

  // Place a column command at tap time t, stamped t, with its burst
  function automatic void place_column(int pc, bit write, bit auto_precharge, bit [5:0] bank, bit [31:0] t);
    command_t  command;
    bit [31:0] burst_time;
    command = '{default: '0};
    command.pc = pc;
    command.write = write;
    command.auto_precharge = auto_precharge;
    command.bank = bank;
    command.column = 6'(random_word());
    command.stamp = t;
    burst_time = t + 32'(write ? plan_wl : plan_rl);
    if (slot_used.exists(entry_key(pc, burst_time)) || directed_columns.exists({4'(pc / 2), t}))
      fail($sformatf("bench could not place a column command for PC %0d at %h", pc, t));
    slot_used[entry_key(pc, burst_time)] = 1;
    burst_plan[{5'(pc), burst_time}] = 2'd1;
    directed_columns[{4'(pc / 2), t}] = command;
  endfunction

  // Place a burst without command at tap time t
  function automatic void place_burst(int pc, bit [31:0] t);
    if (slot_used.exists(entry_key(pc, t)))
      fail($sformatf("bench could not place a burst for PC %0d at %h", pc, t));
    slot_used[entry_key(pc, t)] = 1;
    burst_plan[{5'(pc), t}] = 2'd1;
  endfunction

  function automatic void place_activate(int pc, bit [5:0] bank, bit [14:0] row, bit [31:0] t);
    bit [39:0] command;
    command = {4'd1, 1'(pc % 2), bank, row, 14'(random_word())};
    directed_rows[{4'(pc / 2), t}] = command;
  endfunction

  function automatic void drive_rows();
    bit [39:0] command;
    bit [31:0] stamp;
    bit        bad;
    int        pick;
    tap_row_valid = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      bad = bad_row_channels[c];
      if (new_clock && directed_rows.exists({4'(c), tap_now})) begin
        command = directed_rows[{4'(c), tap_now}];
        directed_rows.delete({4'(c), tap_now});
        tap_row_valid[c] = 1'b1;
        tap_row_cmd[40*c +: 40] = command;
        tap_row_par[c] = ^command;
        tap_row_time[32*c +: 32] = tap_now;
        if (live) apply_row(c, command, tap_now);
        continue;
      end
      if (!new_clock || channel_held[c] || !(bad || chance(row_pct))) continue;
      pick = random_word() % 100;
      command = {random_word(), random_word()};
      command[39:36] = pick < 70 ? 4'd1 : pick < 88 ? 4'd2 : pick < 93 ? 4'd3 : 4'(random_range(15, 4));
      command[34:29] = 6'(random_range(bank_span - 1, 0));
      bad = bad || chance(bad_row_parity_pct);
      stamp = tap_now - 32'(skew_pct > 0 ? random_range(2, 0) : 0);
      tap_row_valid[c] = 1'b1;
      tap_row_cmd[40*c +: 40] = command;
      tap_row_par[c] = (^command) ^ bad;
      tap_row_time[32*c +: 32] = stamp;
      if (live) begin
        if (bad) expected_row_parity[c]++;
        else apply_row(c, command, stamp);
      end
    end
  endfunction

  function automatic void drive_columns();
    command_t command;
    int       age;
    bit [15:0] word;
    tap_col_valid = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      while (command_queue[c].size() > 0 && (tap_now - command_queue[c][0].stamp) > 2) begin
        void'(command_queue[c].pop_front());
        dropped_commands++;
      end
      if (new_clock && directed_columns.exists({4'(c), tap_now})) begin
        command = directed_columns[{4'(c), tap_now}];
        directed_columns.delete({4'(c), tap_now});
      end else begin
        if (command_queue[c].size() == 0) continue;
        command = command_queue[c][0];
        age = tap_now - command.stamp;
        if (age < 2 && command_queue[c].size() == 1 && chance(skew_pct)) continue;
        void'(command_queue[c].pop_front());
      end
      word = {command.write ? 2'd2 : 2'd1, command.auto_precharge, 1'(command.pc % 2), command.bank, command.column};
      tap_col_valid[c] = 1'b1;
      tap_col_cmd[16*c +: 16] = word;
      tap_col_par[c] = (^word) ^ command.bad_parity;
      tap_col_time[32*c +: 32] = command.stamp;
      if (live && command_capture != CAP_NO) model_command(command);

      // Close the bank on auto-precharge also while capture is off
      if (live && command_capture == CAP_NO && command.auto_precharge) bank_open[command.pc][command.bank] = 0;
    end
  endfunction

  function automatic void drive_bursts();
    bit [36:0]  plan_key;
    bit [35:0]  slot_key;
    bit [255:0] data;
    bit [7:0]   parity;
    bit [31:0]  ecc;
    bit [1:0]   flags;
    bit [1:0]   kind;
    int         bit_index;
    tap_dq_valid = '0;
    if (!new_clock) return;
    for (int pc = 0; pc < PCS; pc++) begin
      plan_key = {5'(pc), tap_now};
      kind = 0;
      if (burst_plan.exists(plan_key)) begin
        kind = burst_plan[plan_key];
        burst_plan.delete(plan_key);
      end else if (orphan_pct > 0 && traffic_on) begin
        slot_key = entry_key(pc, tap_now);
        if (!slot_used.exists(slot_key) && chance(orphan_pct)) begin
          slot_used[slot_key] = 1;
          kind = 1;
        end
      end
      if (kind == 0) continue;
      for (int w = 0; w < 8; w++) data[32*w +: 32] = random_word();
      for (int i = 0; i < 8; i++) parity[i] = ^data[32*i +: 32];
      for (int w = 0; w < 4; w++) ecc[8*w +: 8] = ecc_of(data[64*w +: 64]);
      bit_index = random_range(7, 0);
      if (chance(bad_data_parity_pct)) parity[bit_index] ^= 1'b1;
      bit_index = random_range(31, 0);
      if (chance(bad_ecc_pct)) ecc[bit_index] ^= 1'b1;
      flags = '0;
      for (int i = 0; i < 8; i++) if (parity[i] != ^data[32*i +: 32]) flags[0] = 1;
      for (int w = 0; w < 4; w++) if (ecc[8*w +: 8] != ecc_of(data[64*w +: 64])) flags[1] = 1;
      tap_dq_valid[pc] = 1'b1;
      tap_dq_data[256*pc +: 256] = data;
      tap_dq_par[8*pc +: 8] = parity;
      tap_dq_ecc[32*pc +: 32] = ecc;
      if (!live || burst_capture == CAP_NO) continue;
      if (kind == 2) begin
        if (burst_capture != CAP_YES) fail("bench placed a second burst where capture is uncertain");
        expected_drop[pc / 2]++;
        slot_key = entry_key(pc, tap_now);
        if (entries.exists(slot_key) && entries[slot_key].has_command) paired_drops++;
        if (startup_active && $signed(tap_now - startup_from) < 4 * PENDING_DEPTH) startup_drops++;
      end else begin
        model_burst(pc, tap_now, data, flags);
      end
    end
  endfunction

  function automatic void drive_inputs();
    // Apply reset requests
    if (core_reset_request == core_rst_n) begin
      core_rst_n = !core_reset_request;
      if (core_reset_request) begin
        live = 0;
        live_pending = 0;
        core_assert_cycle = cycle;
      end else begin
        live_pending = 1;
        core_release_cycle = cycle;
        epoch_changes_at_release = epoch_changes;
      end
    end
    if (ctrl_reset_request == ctrl_rst_n) begin
      ctrl_rst_n = !ctrl_reset_request;
      if (ctrl_reset_request) ctrl_assert_cycle = cycle;
      else ctrl_release_cycle = cycle;
    end

    // Advance the bus clock
    ratio_phase = (ratio_phase + 1) % ratio_m;
    new_clock = ratio_phase < ratio_n;
    if (new_clock) begin
      tap_now++;
      clock_cycle[tap_now] = cycle;
    end
    tap_time = {4{tap_now}};

    // Let taps in at the second edge after the release is sampled
    if (live_pending && cycle == core_release_cycle + 2) begin
      clear_model();
      live = 1;
      live_pending = 0;
      startup_active = command_capture == CAP_YES;
      startup_from = tap_now;
    end

    drive_rows();
    if (new_clock && traffic_on) generate_commands();
    if (new_clock && probe_on) generate_probe();
    drive_columns();
    drive_bursts();
  endfunction

  //--------------------------------------------------------------------------
  // Writer model and record checks
  //--------------------------------------------------------------------------

  function automatic void writer_new_epoch();
    for (int k = 0; k < LANES; k++) lane_fifo[k].delete();
    for (int c = 0; c < CHANNELS; c++) begin
      record_bursts[c].delete();
      lane_bursts[c].delete();
    end
    rotation = 0;
    have_previous = 0;
    records_in_epoch = 0;
  endfunction

  function automatic void check_record(lane_record_t item);
    bit [63:0]  record;
    bit [21:0]  stamp;
    bit [3:0]   channel;
    bit         pc_bit;
    bit [2:0]   kind;
    bit [31:0]  full_time;
    bit [21:0]  delta;
    bit [35:0]  key;
    entry_t     entry;
    bit [63:0]  expected;
    bit         allowed;
    int         pc;
    int         source_cycle;
    int         latency;
    record = item.record;
    stamp = record[63:42];
    channel = record[40:37];
    pc_bit = record[36];
    kind = record[35:33];
    pc = 2 * channel + pc_bit;
    records_total++;
    records_in_epoch++;

    if (record[41] != epoch_seen)
      fail($sformatf("record %h carries epoch %0d in epoch %0d", record, record[41], epoch_seen));

    // Extend the time field
    if (have_previous) begin
      delta = stamp - previous_time[21:0];
      full_time = previous_time + 32'(delta);
      if (delta >= 22'h200000)
        fail($sformatf("record %h is %0d bus clocks after the previous entry (time %h)", record, delta, previous_time));
    end else begin
      delta = tap_now[21:0] - stamp;
      full_time = tap_now - 32'(delta);
    end

    if (kind == 3'd7) begin
      if (record[40:36] != 5'd0 || record[32:0] != 33'd0)
        fail($sformatf("time marker %h has fields other than time and epoch", record));
      if (have_previous && (full_time[31:20] == previous_time[31:20]))
        fail($sformatf("time marker at %h crosses no multiple of 2^20 since %h", full_time, previous_time));
      markers++;
      last_marker_time = full_time;
      previous_time = full_time;
      previous_marker = 1;
      have_previous = 1;
      return;
    end

    // Check the stream order
    if (have_previous && !previous_marker && delta == 0) begin
      if (pc_bit < previous_pc || (pc_bit == previous_pc && channel <= previous_channel))
        fail($sformatf("record %h (time %h PC %0d channel %0d) out of order after PC %0d channel %0d",
                       record, full_time, pc_bit, channel, previous_pc, previous_channel));
    end
    previous_time = full_time;
    previous_pc = pc_bit;
    previous_channel = channel;
    previous_marker = 0;
    have_previous = 1;

    // Match the expected transaction
    key = entry_key(pc, full_time);
    if (!entries.exists(key)) begin
      fail($sformatf("unexpected record %h: channel %0d PC %0d kind %0d time %h", record, channel, pc_bit, kind, full_time));
      return;
    end
    entry = entries[key];
    if (entry.received) begin
      fail($sformatf("second record %h for channel %0d PC %0d slot of time %h", record, channel, pc_bit, full_time));
      return;
    end
    entry.received = 1;
    entry.received_kind = kind;
    entry.received_record = record;
    entries[key] = entry;

    expected = '0;
    expected[63:42] = stamp;
    expected[41] = epoch_seen;
    expected[40:37] = channel;
    expected[36] = pc_bit;
    expected[35:33] = kind;
    allowed = 0;
    case (kind)
      3'd0, 3'd1: begin
        allowed = entry.has_command && entry.has_burst && entry.write == kind[0]
                  && entry.command_capture != CAP_NO && entry.burst_capture != CAP_NO;
        expected[63:42] = entry.burst_time[21:0];
        expected[32:27] = entry.bank;
        expected[26:12] = entry.row;
        expected[11:6] = entry.column;
        expected[2:0] = entry.command_flags;
        expected[4:3] = entry.burst_flags;
        expected[5] = entry.duplicate;
      end
      3'd2, 3'd3: begin
        allowed = entry.has_command && entry.write == kind[0] && entry.command_capture != CAP_NO
                  && !(entry.has_burst && entry.burst_capture == CAP_YES && entry.command_capture == CAP_YES);
        expected[63:42] = {full_time[21:1], 1'b1};
        expected[32:27] = entry.bank;
        expected[26:12] = entry.row;
        expected[11:6] = entry.column;
        expected[2:0] = entry.command_flags;
        expected[5] = entry.duplicate;
      end
      3'd4: begin
        allowed = entry.has_burst && entry.burst_capture != CAP_NO
                  && !(entry.has_command && entry.command_capture == CAP_YES);
        expected[63:42] = entry.burst_time[21:0];
        expected[4:3] = entry.burst_flags;
      end
      default: allowed = 0;
    endcase
    if (!allowed) begin
      fail($sformatf("record %h of kind %0d does not fit channel %0d PC %0d slot %h (command %0d burst %0d)",
                     record, kind, channel, pc_bit, full_time, entry.has_command, entry.has_burst));
      return;
    end
    if (record != expected)
      fail($sformatf("record %h differs from expected %h (channel %0d PC %0d kind %0d)", record, expected, channel, pc_bit, kind));

    // Latency from the tap pins
    if (kind == 3'd2 || kind == 3'd3) begin
      source_cycle = clock_cycle.exists({full_time[31:1], 1'b1}) ? clock_cycle[{full_time[31:1], 1'b1}] : item.first_cycle;
    end else begin
      source_cycle = entry.burst_cycle;
    end
    latency = item.first_cycle - source_cycle;
    if (latency_check) begin
      if (latency > max_latency) max_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("record %h left %0d cycles after its source (limit %0d)", record, latency, LATENCY_LIMIT));
    end

    if (kind <= 3'd1 && item.transfer_cycle >= pairs_window_start && item.transfer_cycle < pairs_window_end)
      pairs_in_window++;
    if ((kind <= 3'd1 || kind == 3'd4) && item.transfer_cycle >= pairs_window_start && item.transfer_cycle < pairs_window_end)
      burst_records_in_window++;

    if (kind == 3'd0 || kind == 3'd1 || kind == 3'd4) record_bursts[channel].push_back('{entry.burst_data, key});
  endfunction

  function automatic void match_bursts();
    burst_t from_record;
    burst_t from_lane;
    for (int c = 0; c < CHANNELS; c++) begin
      while (record_bursts[c].size() > 0 && lane_bursts[c].size() > 0) begin
        from_record = record_bursts[c].pop_front();
        from_lane = lane_bursts[c].pop_front();
        if (from_record.data != from_lane.data)
          fail($sformatf("data lane %0d burst does not match its record (PC %0d, slot of %h)",
                         c, from_record.key[31], {from_record.key[30:0], 1'b0}));
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Output sampling, one core cycle per falling edge
  //--------------------------------------------------------------------------

  function automatic void sample_outputs();
    bit        epoch_bit;
    bit        reset_since;
    bit [15:0] rec_ready_now;
    bit [15:0] data_ready_now;
    bit [63:0] record;
    bit [255:0] data;
    lane_record_t item;

    // Epoch
    epoch_bit = trace_data_epoch[0];
    if (cycle >= 8 && trace_data_epoch != {16{epoch_bit}})
      fail($sformatf("trace_data_epoch bits differ: %h", trace_data_epoch));
    if (cycle == 8 && epoch_bit != 0) fail("epoch is not 0 while both resets are asserted");
    if (cycle > 8 && epoch_bit != epoch_seen) begin
      epoch_changes++;
      // The epoch goes to 0 while both resets are asserted, as at the power-on of each chained test
      if (!(cycle >= core_release_cycle + 1 && cycle <= core_release_cycle + 4) &&
          !(epoch_bit == 0 && !core_rst_n && !ctrl_rst_n))
        fail($sformatf("epoch changed outside the end of a core reset (release at %0d)", core_release_cycle));
      writer_new_epoch();
    end
    if (cycle > 8) epoch_seen = epoch_bit;
    if (cycle == core_release_cycle + 4 && core_rst_n && epoch_changes == epoch_changes_at_release)
      fail("epoch did not toggle when the core reset ended");

    // Control clock
    if (cycle > 40) begin
      if (ctrl_clk_out == ctrl_clock_before) begin
        if (ctrl_clk_out) fail("ctrl_clk_out held high for more than one core cycle");
        if (!ctrl_rst_n && cycle - ctrl_assert_cycle > 2) ctrl_clock_stopped_in_reset = 1;
        if (ctrl_rst_n && cycle - ctrl_release_cycle > 10) fail("ctrl_clk_out stopped outside a control reset");
      end else begin
        ctrl_clock_toggles++;
      end
    end
    ctrl_clock_before = ctrl_clk_out;

    // AXI readies under control reset
    // The control clock is held at power-on, so only a later control reset is judged here
    if (!ctrl_rst_n && ctrl_assert_cycle >= 0 && cycle - ctrl_assert_cycle >= 8
        && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("AXI ready high while the control reset is asserted");

    // Trace valids under core reset
    if (!core_rst_n && cycle - core_assert_cycle >= 6 && cycle >= 6 && (trace_rec_valid != 0 || trace_data_valid != 0))
      fail("trace valid high while the core reset is asserted");

    reset_since = cycle - core_assert_cycle <= 1 || !core_rst_n;

    // Record lanes
    for (int k = 0; k < LANES; k++) begin
      rec_ready_now[k] = !rec_stall[k] && !chance(rec_backpressure_pct);
      record = trace_rec[64*k +: 64];
      if (rec_valid_before[k] && !rec_ready_before[k] && !reset_since && core_rst_n) begin
        if (!trace_rec_valid[k]) fail($sformatf("record lane %0d dropped valid before the transfer", k));
        else if (record != rec_before[k]) fail($sformatf("record lane %0d changed data before the transfer", k));
      end
      if (trace_rec_valid[k] && !(rec_valid_before[k] && !rec_ready_before[k])) rec_first_cycle[k] = cycle;
      if (trace_rec_valid[k] && rec_ready_now[k] && core_rst_n) begin
        item.record = record;
        item.first_cycle = rec_first_cycle[k];
        item.transfer_cycle = cycle;
        lane_fifo[k].push_back(item);
        lane_delivered[k]++;
        last_transfer_cycle = cycle;
      end
      rec_valid_before[k] = trace_rec_valid[k];
      rec_ready_before[k] = rec_ready_now[k];
      rec_before[k] = record;
    end
    trace_rec_ready = rec_ready_now;

    // Data lanes
    for (int c = 0; c < CHANNELS; c++) begin
      data_ready_now[c] = !data_stall[c] && !chance(data_backpressure_pct);
      if (!data_ready_now[c]) data_ready_low[c]++;
      data = trace_data[256*c +: 256];
      if (data_valid_before[c] && !data_ready_before[c] && !reset_since && core_rst_n) begin
        if (!trace_data_valid[c]) fail($sformatf("data lane %0d dropped valid before the transfer", c));
        else if (data != data_before[c]) fail($sformatf("data lane %0d changed data before the transfer", c));
      end
      if (trace_data_valid[c] && data_ready_now[c] && core_rst_n) begin
        lane_bursts[c].push_back('{data, 36'd0});
        last_transfer_cycle = cycle;
      end
      data_valid_before[c] = trace_data_valid[c];
      data_ready_before[c] = data_ready_now[c];
      data_before[c] = data;
    end
    trace_data_ready = data_ready_now;

    // Read the record lanes in rotation
    while (lane_fifo[rotation].size() > 0) begin
      item = lane_fifo[rotation].pop_front();
      check_record(item);
      rotation = (rotation + 1) % LANES;
    end
    match_bursts();
  endfunction

  // Drive and sample at the falling edge, so that inputs are stable at the design's rising edge
  // and outputs are read after they settle, with no race against generated clocks.
  always @(negedge core_clk) begin
    sample_outputs();
    drive_inputs();
  end

  //--------------------------------------------------------------------------
  // Audit of one epoch after the traffic has drained
  //--------------------------------------------------------------------------

  function automatic void audit(bit loss_allowed, bit check_pc0_priority);
    int        first_taken [MAX_WINDOWS][CHANNELS];
    int        last_taken [MAX_WINDOWS][CHANNELS];
    int        first_refused [MAX_WINDOWS][CHANNELS];
    int        last_refused [MAX_WINDOWS][CHANNELS];
    bit [31:0] tap_last_taken [MAX_WINDOWS][CHANNELS];
    bit [31:0] tap_first_refused [MAX_WINDOWS][CHANNELS];
    int        boundary [MAX_WINDOWS][CHANNELS];
    entry_t    entry;
    entry_t    partner;
    int        channel;
    int        w;
    bit        taken;
    bit [1:0]  captured;
    bit        expect_record;
    bit [2:0]  expect_kind;
    bit        may_start_loss;
    bit        must_start_loss;
    bit        may_kind4;
    bit [31:0] tap_low;
    bit [31:0] tap_high;
    int        late_low;
    int        late_high;
    int        slots_low;
    int        slots_high;
    int        stranded;
    int        first;
    bit [31:0] partition_low;
    bit [31:0] partition_high;

    for (int i = 0; i < MAX_WINDOWS; i++)
      for (int c = 0; c < CHANNELS; c++) begin
        first_taken[i][c] = 32'h7fffffff;
        last_taken[i][c] = -32'h7fffffff;
        first_refused[i][c] = 32'h7fffffff;
        last_refused[i][c] = -32'h7fffffff;
      end
    for (int c = 0; c < CHANNELS; c++) begin
      audit_lost[c] = 0;
      audit_start_loss_min[c] = 0;
      audit_start_loss_max[c] = 0;
    end

    // Find where capture changed, per channel, from the records. The delay from a CTRL write to
    // the core is not specified, so the change point is taken from the commands that gave records.
    // Bursts within 4 cycles of it may fall either side, because the command and burst paths can
    // sample capture at different pipeline stages.
    foreach (entries[key]) begin
      entry = entries[key];
      if (!entry.has_command || entry.command_capture != CAP_MAYBE) continue;
      channel = key[35:31] / 2;
      w = entry.command_window;
      if (entry.received && entry.received_kind <= 3) begin
        if (entry.command_cycle < first_taken[w][channel]) first_taken[w][channel] = entry.command_cycle;
        if (entry.command_cycle > last_taken[w][channel]) begin
          last_taken[w][channel] = entry.command_cycle;
          tap_last_taken[w][channel] = entry.command_tap;
        end
      end else if (entry.received && entry.received_kind == 4) begin
        if (entry.command_cycle < first_refused[w][channel]) first_refused[w][channel] = entry.command_cycle;
        if (entry.command_cycle > last_refused[w][channel]) last_refused[w][channel] = entry.command_cycle;
      end
    end
    for (int i = 1; i <= window_id && i < MAX_WINDOWS; i++)
      for (int c = 0; c < CHANNELS; c++) begin
        if (window_enable[i]) begin
          if (last_refused[i][c] >= first_taken[i][c])
            fail($sformatf("channel %0d took a command at %0d but refused one at %0d after capture enable",
                           c, first_taken[i][c], last_refused[i][c]));
          boundary[i][c] = first_taken[i][c] == 32'h7fffffff ? window_close_cycle[i] : first_taken[i][c];
        end else begin
          if (first_refused[i][c] <= last_taken[i][c])
            fail($sformatf("channel %0d refused a command at %0d but took one at %0d after capture disable",
                           c, first_refused[i][c], last_taken[i][c]));
          boundary[i][c] = last_taken[i][c];
          if (last_taken[i][c] < 0) tap_last_taken[i][c] = window_open_tap[i];
          tap_first_refused[i][c] = window_close_tap[i];
        end
      end
    foreach (entries[key]) begin
      entry = entries[key];
      channel = key[35:31] / 2;
      w = entry.command_window;
      if (entry.has_command && entry.command_capture == CAP_MAYBE && !window_enable[w]
          && entry.command_cycle > boundary[w][channel]
          && $signed(entry.command_tap - tap_first_refused[w][channel]) < 0)
        tap_first_refused[w][channel] = entry.command_tap;
    end

    // Share the bracket of t among the channels of a partition, which has one capture register
    for (int i = 1; i <= window_id && i < MAX_WINDOWS; i++) begin
      if (window_enable[i]) continue;
      for (int p = 0; p < PARTITIONS; p++) begin
        first = p * CHANNELS / PARTITIONS;
        partition_low = tap_last_taken[i][first];
        partition_high = tap_first_refused[i][first];
        for (int c = first; c < first + CHANNELS / PARTITIONS; c++) begin
          if (earlier(partition_low, tap_last_taken[i][c])) partition_low = tap_last_taken[i][c];
          if (earlier(tap_first_refused[i][c], partition_high)) partition_high = tap_first_refused[i][c];
        end
        if (earlier(partition_high, partition_low))
          fail($sformatf("partition %0d took a command at %h after refusing one at %h", p, partition_low, partition_high));
        for (int c = first; c < first + CHANNELS / PARTITIONS; c++) begin
          tap_last_taken[i][c] = partition_low;
          tap_first_refused[i][c] = partition_high;
        end
        if (i == window_id) stop_bracket[p] = partition_high - partition_low;
      end
    end

    // Check every transaction against the deduced capture
    foreach (entries[key]) begin
      entry = entries[key];
      channel = key[35:31] / 2;
      taken = 0;
      if (entry.has_command) begin
        w = entry.command_window;
        if (entry.command_capture == CAP_YES) taken = 1;
        else if (entry.command_capture == CAP_MAYBE)
          taken = window_enable[w] ? entry.command_cycle >= boundary[w][channel]
                                   : entry.command_cycle <= boundary[w][channel];
      end
      captured = CAP_NO;
      if (entry.has_burst) begin
        w = entry.burst_window;
        if (entry.burst_capture == CAP_YES) captured = CAP_YES;
        else if (entry.burst_capture == CAP_MAYBE) begin
          if (entry.burst_cycle >= boundary[w][channel] + 4) captured = CAP_YES;
          else if (entry.burst_cycle >= boundary[w][channel] - 4) captured = CAP_MAYBE;
        end
      end

      expect_record = 0;
      expect_kind = 0;
      may_start_loss = 0;
      must_start_loss = 0;
      may_kind4 = 0;
      late_low = 0;
      late_high = 0;
      if (taken && entry.has_burst && captured != CAP_NO) begin
        expect_record = 1;
        expect_kind = entry.write ? 3'd1 : 3'd0;
      end else if (taken) begin
        expect_record = 1;
        expect_kind = entry.write ? 3'd3 : 3'd2;
      end else if (entry.has_burst && captured != CAP_NO) begin
        if (entry.burst_startup) begin
          must_start_loss = captured == CAP_YES;
          may_start_loss = 1;
        end else if (entry.burst_stopping) begin
          w = entry.burst_stop_window;

          // With one core cycle per bus clock, t is after the last taken command
          tap_low = tap_last_taken[w][channel] + (ratio_m == 1 ? 32'd1 : 32'd0);
          tap_high = tap_first_refused[w][channel];
          late_low = $signed(entry.burst_time - tap_low);
          late_high = $signed(entry.burst_time - tap_high);
          slots_low = $signed(entry.burst_time[31:1] - tap_low[31:1]);
          slots_high = $signed(entry.burst_time[31:1] - tap_high[31:1]);

          // Stop loss from min(RL, WL) - 2 after the first disabled clock, which lies in tap_low..tap_high,
          // up to the end of the 2 x D slots, whose last slot is taken as uncertain by one either side
          if (slots_high > 2 * PENDING_DEPTH) begin
            captured = CAP_NO;
          end else if (slots_low >= 2 * PENDING_DEPTH - 1) begin
            may_start_loss = 1;
          end else if (late_high >= window_min_latency[w] - 2) begin
            must_start_loss = captured == CAP_YES;
            may_start_loss = 1;
            if (late_high <= window_min_latency[w] && !entry.received && captured == CAP_YES
                && probe_keys.exists(key))
              probe_stop_losses++;
            if (late_low == window_min_latency[w] - 2 && captured == CAP_YES && !entry.has_command)
              stop_edge_loss[channel / (CHANNELS / PARTITIONS)]++;
          end else if (late_low < window_min_latency[w] - 2) begin
            may_kind4 = 1;
            if (late_high == window_min_latency[w] - 3 && captured == CAP_YES && !entry.has_command)
              stop_edge_kind4[channel / (CHANNELS / PARTITIONS)]++;
          end else begin
            may_start_loss = 1;
            may_kind4 = 1;
          end
        end else begin
          may_kind4 = 1;
        end
        if (may_kind4 && !may_start_loss) begin
          expect_record = 1;
          expect_kind = 3'd4;
        end
      end

      if (entry.received) begin
        if (!(expect_record && entry.received_kind == expect_kind) && !(may_kind4 && entry.received_kind == 4))
          fail($sformatf("channel %0d PC %0d slot of %h gave kind %0d (command %0d at cycle %0d taken %0d, burst %0d at %h captured %0d, stop window %0d..%0d bus clocks before it)",
                         channel, key[35:31] % 2, {key[30:0], 1'b0}, entry.received_kind,
                         entry.has_command, entry.command_cycle, taken, entry.has_burst, entry.burst_time, captured,
                         late_high, late_low));
      end else if (expect_record && !(may_start_loss)) begin
        if (loss_allowed) audit_lost[channel]++;
        else fail($sformatf("channel %0d PC %0d slot of %h gave no record (expected kind %0d)",
                            channel, key[35:31] % 2, {key[30:0], 1'b0}, expect_kind));
      end else begin
        if (must_start_loss || (may_start_loss && may_kind4)) audit_start_loss_min[channel]++;
        if (may_start_loss) audit_start_loss_max[channel]++;
      end
    end

    // Check PC 0 priority for the last record credit
    if (check_pc0_priority) begin
      foreach (entries[key]) begin
        entry = entries[key];
        if (key[35:31] % 2 != 0 || entry.received || !entry.has_burst || !entry.has_command) continue;
        if (!entries.exists({key[35:31] + 5'd1, key[30:0]})) continue;
        partner = entries[{key[35:31] + 5'd1, key[30:0]}];
        if (partner.received && partner.has_burst && partner.burst_cycle == entry.burst_cycle)
          fail($sformatf("channel %0d lost PC 0 at %h but kept PC 1 of the same cycle", key[35:31] / 2, entry.burst_time));
      end
    end

    // Everything delivered must have been matched
    stranded = 0;
    for (int k = 0; k < LANES; k++) stranded += lane_fifo[k].size();
    if (stranded > 0) fail($sformatf("%0d records wait on lanes out of rotation (next lane %0d)", stranded, rotation));
    for (int c = 0; c < CHANNELS; c++) begin
      if (record_bursts[c].size() > 0)
        fail($sformatf("channel %0d has %0d records whose bursts never came on its data lane", c, record_bursts[c].size()));
      if (lane_bursts[c].size() > 0)
        fail($sformatf("data lane %0d carried %0d bursts with no record", c, lane_bursts[c].size()));
    end
  endfunction

  //--------------------------------------------------------------------------
  // AXI4-Lite master on ctrl_clk_out
  //--------------------------------------------------------------------------

  task automatic ctrl_tick();
    @(posedge ctrl_clk_out);
    @(negedge core_clk);
  endtask

  task automatic axi_write(input bit [15:0] address, input bit [31:0] value, output bit [1:0] response,
                           input bit [3:0] strobe = 4'hF, input int data_lag = 0);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    int tick;
    ctrl_tick();
    s_axil_awaddr = address;
    s_axil_wdata = value;
    s_axil_wstrb = strobe;
    aw_done = 0;
    w_done = 0;
    tick = 0;
    while (!(aw_done && w_done)) begin
      if (!aw_done && tick >= -data_lag) s_axil_awvalid = 1;
      if (!w_done && tick >= data_lag) s_axil_wvalid = 1;
      #0.05;
      aw_fire = s_axil_awvalid && s_axil_awready;
      w_fire = s_axil_wvalid && s_axil_wready;
      ctrl_tick();
      tick++;
      if (aw_fire) begin
        aw_done = 1;
        s_axil_awvalid = 0;
      end
      if (w_fire) begin
        w_done = 1;
        s_axil_wvalid = 0;
      end
    end
    last_write_accept_cycle = cycle;
    s_axil_bready = 1;
    b_fire = 0;
    while (!b_fire) begin
      #0.05;
      b_fire = s_axil_bvalid;
      response = s_axil_bresp;
      ctrl_tick();
    end
    s_axil_bready = 0;
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] value, output bit [1:0] response);
    bit ar_fire;
    bit r_fire;
    ctrl_tick();
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    ar_fire = 0;
    while (!ar_fire) begin
      #0.05;
      ar_fire = s_axil_arready;
      ctrl_tick();
    end
    s_axil_arvalid = 0;
    last_read_accept_cycle = cycle;
    s_axil_rready = 1;
    r_fire = 0;
    while (!r_fire) begin
      #0.05;
      r_fire = s_axil_rvalid;
      value = s_axil_rdata;
      response = s_axil_rresp;
      ctrl_tick();
    end
    s_axil_rready = 0;
  endtask

  task automatic write_expect(input bit [15:0] address, input bit [31:0] value, input bit [1:0] expected);
    bit [1:0] response;
    axi_write(address, value, response);
    if (response != expected)
      fail($sformatf("write of %h to %h answered %0d, expected %0d", value, address, response, expected));
  endtask

  task automatic read_expect(input bit [15:0] address, input bit [31:0] expected, input bit [1:0] expected_response);
    bit [31:0] value;
    bit [1:0]  response;
    axi_read(address, value, response);
    if (response != expected_response)
      fail($sformatf("read of %h answered %0d, expected %0d", address, response, expected_response));
    if (value != expected)
      fail($sformatf("read of %h returned %h, expected %h", address, value, expected));
  endtask

  function automatic bit [15:0] counter_address(int kind, int channel);
    return 16'h0100 + 16'(16 * channel) + 16'(4 * kind);
  endfunction

  //--------------------------------------------------------------------------
  // Sequences
  //--------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic power_on(bit [31:0] start_time);
    bit [31:0] identity;
    bit [1:0]  response;
    tap_now = start_time - 1;
    core_reset_request = 1;
    ctrl_reset_request = 1;
    wait_cycles(20);
    ctrl_reset_request = 0;
    wait_cycles(4);
    core_reset_request = 0;
    wait_cycles(8);
    axi_read(ADDR_ID, identity, response);
    if (response != RESP_OKAY || identity != 32'h5452_0000 + PENDING_DEPTH)
      fail($sformatf("ID reads %h (response %0d), expected PENDING_DEPTH %0d", identity, response, PENDING_DEPTH));
    note($sformatf("out of reset, ID %h, PENDING_DEPTH %0d, tap_time %h", identity, PENDING_DEPTH, tap_now));
  endtask

  task automatic configure(int rl, int wl, int trcd);
    write_expect(ADDR_RD_LATENCY, rl, RESP_OKAY);
    write_expect(ADDR_WR_LATENCY, wl, RESP_OKAY);
    write_expect(ADDR_TRCD, trcd, RESP_OKAY);
    csr_rl = rl;
    csr_wl = wl;
    csr_trcd = trcd;
    plan_rl = rl;
    plan_wl = wl;
  endtask

  task automatic open_window(bit enable);
    window_id++;
    window_enable[window_id] = enable;
    window_open_tap[window_id] = tap_now;
    command_capture = CAP_MAYBE;
    if (enable) begin
      burst_capture = CAP_MAYBE;
      startup_active = 1;
      startup_from = tap_now;
    end else begin
      window_min_latency[window_id] = min_latency();
      stopping_active = 1;
      stopping_window = window_id;
    end
  endtask

  task automatic close_window(bit enable);
    window_close_tap[window_id] = tap_now;
    window_close_cycle[window_id] = cycle;
    command_capture = enable ? CAP_YES : CAP_NO;
    if (enable) burst_capture = CAP_YES;
  endtask

  task automatic enable_capture();
    core_rl = csr_rl;
    core_wl = csr_wl;
    core_trcd = csr_trcd;
    open_window(1);
    write_expect(ADDR_CTRL, 32'd1, RESP_OKAY);
    csr_capture = 1;
    wait_cycles(12);
    close_window(1);
    stopping_active = 0;
    note($sformatf("capture enabled, RL %0d WL %0d TRCD %0d", core_rl, core_wl, core_trcd));
  endtask

  task automatic disable_capture();
    open_window(0);
    write_expect(ADDR_CTRL, 32'd0, RESP_OKAY);
    csr_capture = 0;
    wait_cycles(12);
    close_window(0);
    note("capture disabled");
  endtask

  // Channel 0 reads on PC 0 and writes on PC 1 in alternate clocks, channel 2 the other way
  // round, channel 1 reads on both PCs. With RL - WL odd, channels 0 and 2 finish both PCs
  // in the same cycle and channel 1 alternates. +pattern=NAME gives every channel one of
  // these phases instead, to find which mix a design cannot carry.
  function automatic void set_channel_phase(int c, int style);
    case (style)
      1: begin
        pc_write[2*c] = 0; pc_parity[2*c] = 1;
        pc_write[2*c+1] = 0; pc_parity[2*c+1] = 0;
      end
      2: begin
        pc_write[2*c] = 0; pc_parity[2*c] = 1;
        pc_write[2*c+1] = 1; pc_parity[2*c+1] = 0;
      end
      default: begin
        pc_write[2*c] = 0; pc_parity[2*c] = 0;
        pc_write[2*c+1] = 1; pc_parity[2*c+1] = 1;
      end
    endcase
  endfunction

  function automatic void pattern_mixed_phase();
    string pattern;
    pattern = "mixed";
    void'($value$plusargs("pattern=%s", pattern));
    for (int c = 0; c < CHANNELS; c++) begin
      case (pattern)
        "aligned": set_channel_phase(c, 0);
        "alternate": set_channel_phase(c, 1);
        "odd": set_channel_phase(c, 2);
        "halves": set_channel_phase(c, c < 8 ? 0 : 2);
        "one_alternate": set_channel_phase(c, c == 1 ? 1 : 0);
        "one_odd": set_channel_phase(c, c == 2 ? 2 : 0);
        default: set_channel_phase(c, c == 1 || c == 2 ? c : 0);
      endcase
    end
    pc_mixed = 0;
  endfunction

  function automatic void pattern_aligned();
    for (int c = 0; c < CHANNELS; c++) begin
      pc_write[2*c] = 0; pc_parity[2*c] = 0;
      pc_write[2*c+1] = 1; pc_parity[2*c+1] = 1;
    end
    pc_mixed = 0;
  endfunction

  task automatic drain(int quiet_cycles = 64);
    int waited;
    traffic_on = 0;
    row_pct = 0;
    bad_row_channels = '0;
    waited = 0;
    while (burst_plan.size() > 0 && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    for (int c = 0; c < CHANNELS; c++) while (command_queue[c].size() > 0 && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(quiet_cycles);
    while (cycle - last_transfer_cycle < quiet_cycles && waited < 8000) begin
      wait_cycles(1);
      waited++;
    end
    note($sformatf("traffic drained, %0d records so far", records_total));
  endtask

  task automatic check_counter(int kind, int channel, int low, int high, string name);
    bit [31:0] value;
    bit [31:0] count;
    bit [1:0]  response;
    axi_read(counter_address(kind, channel), value, response);
    count = value - counter_base[4 * channel + kind];
    if (response != RESP_OKAY) fail($sformatf("%s[%0d] read answered %0d", name, channel, response));
    if ($signed(count) < low || $signed(count) > high)
      fail($sformatf("%s[%0d] reads %h, %0d counts from %h, expected %0d..%0d",
                     name, channel, value, $signed(count), counter_base[4 * channel + kind], low, high));
  endtask

  // Write one counter two counts below a carry out of its low six bits and read it back, so that
  // the write has taken effect before the counter's events begin
  task automatic preset_counter(int kind, int channel);
    bit [31:0] value;
    value = {6'((4 * channel + kind) ^ 6'h15), 20'hFFFFF, 6'd62};
    write_expect(counter_address(kind, channel), value, RESP_OKAY);
    read_expect(counter_address(kind, channel), value, RESP_OKAY);
    counter_base[4 * channel + kind] = value;
  endtask

  // Write every counter two counts below a carry out of its low six bits, with a high part whose
  // low twenty bits are all ones, so that the epoch's increments carry through the high part.
  // Increments must be idle, because the cycle in which a write takes effect is not known here.
  task automatic preload_counters();
    bit [31:0] value;
    for (int i = 0; i < 4 * CHANNELS; i++) begin
      value = {6'(i ^ 6'h2A), 20'hFFFFF, 6'd62};
      write_expect(counter_address(i % 4, i / 4), value, RESP_OKAY);
      counter_base[i] = value;
    end
    for (int i = 0; i < 4 * CHANNELS; i++) read_expect(counter_address(i % 4, i / 4), counter_base[i], RESP_OKAY);
    note("counters preloaded two counts below a carry");
  endtask

  task automatic finish_epoch(bit loss_allowed, bit check_pc0_priority = 0);
    int lost_total;
    audit(loss_allowed, check_pc0_priority);
    lost_total = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      check_counter(COUNT_LOSS, c, audit_lost[c], audit_lost[c], "LOSS");
      check_counter(COUNT_START_LOSS, c, audit_start_loss_min[c], audit_start_loss_max[c], "START_LOSS");
      check_counter(COUNT_DROP, c, expected_drop[c], expected_drop[c], "DROP");
      check_counter(COUNT_ROW_PARITY, c, expected_row_parity[c], expected_row_parity[c], "ROW_PARITY");
      lost_total += audit_lost[c];
    end
    note($sformatf("epoch audited: %0d records, %0d lost, %0d markers", records_in_epoch, lost_total, markers));
  endtask

  task automatic start_traffic(int full_pct = 100, int row = 30, int skew = 20);
    issue_pct = full_pct;
    row_pct = row;
    skew_pct = skew;
    traffic_on = 1;
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  task automatic test_workload();
    power_on(32'h1234_0000);
    configure(20, 17, 12);
    enable_capture();
    pattern_mixed_phase();
    ap_pct = 5;
    start_traffic();
    note("full load, mixed phases, RL 20 WL 17");
    wait_cycles(80);
    pairs_window_start = cycle;
    wait_cycles(1200);
    pairs_window_end = cycle;
    note("steady window closed");
    wait_cycles(20);
    drain();
    finish_epoch(0);
    if (dropped_commands != 0) fail($sformatf("stimulus dropped %0d commands", dropped_commands));
    $display("FIGURE pairs_per_cycle %0.3f", real'(pairs_in_window) / real'(pairs_window_end - pairs_window_start));
    $display("FIGURE max_latency %0d", max_latency);
  endtask

  task automatic test_wrap();
    power_on(32'hFFFF_FDA8);
    configure(2 * PENDING_DEPTH - 1, 2 * PENDING_DEPTH - 2, 12);
    enable_capture();
    pattern_aligned();
    start_traffic();
    note($sformatf("full load across the wrap, RL %0d WL %0d", 2 * PENDING_DEPTH - 1, 2 * PENDING_DEPTH - 2));
    while (!(tap_now >= 32'h0000_0100 && tap_now < 32'h1000_0000)) wait_cycles(1);
    note("tap_time wrapped");
    wait_cycles(100);
    drain();
    finish_epoch(0);
    if (dropped_commands != 0) fail($sformatf("stimulus dropped %0d commands", dropped_commands));
  endtask

  task automatic test_ratio(int m, int n, bit with_marker);
    int markers_before;
    ratio_m = m;
    ratio_n = n;
    power_on(with_marker ? 32'h8000_0000 - 32'd700 : 32'h4000_0000);
    configure(2 * PENDING_DEPTH - 1, 2 * PENDING_DEPTH - 2, 12);
    enable_capture();
    pattern_mixed_phase();
    start_traffic();
    note($sformatf("ratio %0d:%0d, full load at RL %0d WL %0d", m, n, 2 * PENDING_DEPTH - 1, 2 * PENDING_DEPTH - 2));
    if (with_marker) begin
      while ($signed(tap_now - (32'h8000_0000 - 32'd240)) < 0) wait_cycles(1);
      traffic_on = 0;
      note("idle across 0x80000000");
      markers_before = markers;
      while ($signed(tap_now - (32'h8000_0000 + 32'd40)) < 0) wait_cycles(1);
      traffic_on = 1;
      wait_cycles(300);
      if (markers == markers_before) fail("no time marker while idle across a multiple of 2^20");
      else if (last_marker_time[31:20] != 12'h800)
        fail($sformatf("time marker at %h, expected in the 2^20 block at 0x80000000", last_marker_time));
    end
    wait_cycles(400);
    drain(96);
    finish_epoch(0);
    if (dropped_commands != 0) fail($sformatf("stimulus dropped %0d commands", dropped_commands));
  endtask

  task automatic test_loss();
    bit [31:0] lost;
    bit [1:0]  response;
    int        delivered_before [LANES];
    power_on(32'h2000_0000);
    configure(20, 17, 12);
    enable_capture();
    preload_counters();
    pattern_aligned();
    latency_check = 0;
    rec_stall = '1;
    start_traffic();
    note("full load, PCs aligned, every record lane stalled");
    lost = counter_base[COUNT_LOSS];
    while (lost == counter_base[COUNT_LOSS] && cycle < 6000) begin
      wait_cycles(40);
      axi_read(counter_address(COUNT_LOSS, 0), lost, response);
    end
    note($sformatf("loss started, LOSS[0] = %h", lost));
    wait_cycles(120);
    for (int k = 0; k < LANES; k++) delivered_before[k] = lane_delivered[k];
    rec_stall = '0;
    rec_backpressure_pct = 30;
    note("stall released, random backpressure on every record lane");
    wait_cycles(600);
    drain();
    for (int k = 0; k < LANES; k++)
      if (lane_delivered[k] - delivered_before[k] < LANE_DEPTH)
        fail($sformatf("stalled lane %0d held only %0d records", k, lane_delivered[k] - delivered_before[k]));
    finish_epoch(1, 1);
    rec_backpressure_pct = 0;
  endtask

  task automatic core_reset_pulse(int width);
    core_reset_request = 1;
    wait_cycles(width);
    core_reset_request = 0;
    wait_cycles(3);
  endtask

  task automatic test_reset_record_lane();
    int changes_before;
    power_on(32'h0300_0000);
    configure(20, 17, 12);
    enable_capture();
    pattern_mixed_phase();
    start_traffic();
    rec_stall[9] = 1;
    latency_check = 0;
    note("full load, record lane 9 stalled");
    wait_cycles(300);
    note("core reset alone in mid-traffic");
    changes_before = epoch_changes;
    core_reset_pulse(6);
    wait_cycles(60);
    rec_stall[9] = 0;
    note("stall released");
    wait_cycles(400);
    drain();
    if (epoch_changes != changes_before + 1) fail($sformatf("%0d epoch changes at one core reset", epoch_changes - changes_before));
    finish_epoch(0);

    note("two core resets with no traffic between");
    changes_before = epoch_changes;
    core_reset_pulse(5);
    wait_cycles(4);
    core_reset_pulse(5);
    wait_cycles(10);
    if (epoch_changes != changes_before + 2) fail($sformatf("%0d epoch changes at two core resets", epoch_changes - changes_before));
    latency_check = 1;
    start_traffic();
    wait_cycles(300);
    drain();
    finish_epoch(0);
  endtask

  task automatic test_reset_data_lane();
    bit [31:0] value;
    bit [1:0]  response;
    int        changes_before;
    power_on(32'h0500_0000);
    configure(20, 17, 12);
    enable_capture();
    pattern_mixed_phase();
    start_traffic();
    data_stall[3] = 1;
    latency_check = 0;
    note("full load, data lane 3 stalled");
    wait_cycles(400);
    note("core reset alone with an AXI write in flight");
    changes_before = epoch_changes;
    fork
      begin
        axi_write(ADDR_TRCD, 32'd21, response);
        if (response != RESP_OKAY) fail($sformatf("write across a core reset answered %0d", response));
      end
      begin
        wait_cycles(1);
        core_reset_pulse(8);
      end
    join
    read_expect(ADDR_TRCD, 32'd21, RESP_OKAY);
    csr_trcd = 21;
    wait_cycles(60);
    data_stall[3] = 0;
    note("stall released");
    wait_cycles(400);
    drain();
    if (epoch_changes != changes_before + 1) fail($sformatf("%0d epoch changes at one core reset", epoch_changes - changes_before));
    finish_epoch(0);
    axi_read(ADDR_CTRL, value, response);
    if (value != 1) fail($sformatf("CTRL reads %h after a core reset", value));
  endtask

  task automatic test_capture();
    bit [31:0] pair_time;
    power_on(32'h0700_0000);
    configure(17, 20, 12);
    core_rl = 17;
    core_wl = 20;
    preload_counters();
    pattern_mixed_phase();
    start_traffic();
    latency_check = 0;
    note("traffic with capture disabled");
    wait_cycles(200);
    note("capture enable in mid-traffic");
    enable_capture();

    // Two bursts in one slot without command, and second bursts after pairings, in the start-up window
    pair_time = (startup_from + 32'(4 * PENDING_DEPTH) - 32'd10) & ~32'd1;
    if ($signed(pair_time - tap_now) < 4) fail($sformatf("start-up window ends at %h, too soon for a pair", pair_time + 32'd10));
    slot_used[entry_key(6, pair_time)] = 1;
    burst_plan[{5'd6, pair_time}] = 2'd1;
    burst_plan[{5'd6, pair_time + 32'd1}] = 2'd2;
    dup_burst_forced = 4;
    note($sformatf("two bursts on PC 6 at %h and four second bursts after pairings in the start-up window", pair_time));
    wait_cycles(200);
    dup_burst_forced = 4;
    note("four second bursts after pairings");
    wait_cycles(170);

    // Reads stamped one clock back on every channel across the disable, bursts without command on PC 1
    probe_channels = '1;
    channel_held = '1;
    wait_cycles(4);
    probe_on = 1;
    place_stop_orphans(tap_now + 32'd8, 60);
    wait_cycles(26);
    note("capture disable in mid-traffic, reads at RL 17 stamped one clock back and bursts without command on every channel");
    disable_capture();
    wait_cycles(8);
    probe_on = 0;
    traffic_on = 0;
    drain(96);
    burst_capture = CAP_NO;
    stopping_active = 0;
    finish_epoch(0);
    note($sformatf("second bursts: %0d after a pairing, %0d in a start-up window; %0d stop losses of late-stamped reads",
                   paired_drops, startup_drops, probe_stop_losses));
    if (paired_drops < 8) fail($sformatf("only %0d of 8 second bursts after a pairing were placed", paired_drops));
    if (startup_drops < 5) fail($sformatf("only %0d second bursts in the start-up window", startup_drops));
    if (probe_stop_losses == 0) fail("no read presented after the disable and stamped before it reached the stop margin");

    // The stop margin must have been met from both sides on every partition, with t known to one clock
    for (int p = 0; p < PARTITIONS; p++) begin
      note($sformatf("partition %0d: last taken and first refused commands %0d clocks apart, %0d bursts one clock inside the margin, %0d at it",
                     p, stop_bracket[p], stop_edge_kind4[p], stop_edge_loss[p]));
      if (stop_bracket[p] != 1) fail($sformatf("partition %0d: t not known to one clock", p));
      if (stop_edge_kind4[p] == 0 || stop_edge_loss[p] == 0)
        fail($sformatf("partition %0d: no burst without command on one side of the stop margin", p));
    end
  endtask

  task automatic test_ctrl_reset();
    bit [31:0] value;
    bit [1:0]  response;
    int        changes_before;
    power_on(32'h0900_0000);
    configure(22, 17, 10);
    enable_capture();
    pattern_mixed_phase();
    start_traffic();
    wait_cycles(300);
    note("control reset alone in mid-traffic");
    changes_before = epoch_changes;
    latency_check = 0;
    open_window(0);
    ctrl_reset_request = 1;
    wait_cycles(24);
    ctrl_reset_request = 0;
    csr_rl = 20;
    csr_wl = 16;
    csr_trcd = 12;
    csr_capture = 0;
    wait_cycles(1);
    axi_read(ADDR_CTRL, value, response);
    if (response != RESP_OKAY || value != 0) fail($sformatf("CTRL reads %h (response %0d) after control reset", value, response));
    close_window(0);
    if (!ctrl_clock_stopped_in_reset) fail("ctrl_clk_out did not stop during the control reset");
    traffic_on = 0;
    read_expect(ADDR_RD_LATENCY, 32'd20, RESP_OKAY);
    read_expect(ADDR_WR_LATENCY, 32'd16, RESP_OKAY);
    read_expect(ADDR_TRCD, 32'd12, RESP_OKAY);
    drain(96);
    burst_capture = CAP_NO;
    stopping_active = 0;
    if (epoch_changes != changes_before) fail("epoch changed at a control reset");
    finish_epoch(0);

    note("capture again after the control reset");
    configure(20, 17, 12);
    enable_capture();
    latency_check = 1;
    start_traffic();
    wait_cycles(300);
    drain();
    finish_epoch(0);
  endtask

  task automatic test_errors();
    bit [31:0] sequence_time;
    bit [14:0] new_row;
    bit [35:0] read_key;
    entry_t    read_entry;
    power_on(32'h0B00_0000);
    configure(20, 17, 12);
    enable_capture();
    preload_counters();
    pattern_mixed_phase();
    pc_mixed = 1;

    // Read with auto-precharge, activate of the same bank in the next clock, then a read
    sequence_time = tap_now + 32'd10;
    new_row = 15'(random_word());
    place_activate(11, 6'd7, 15'(random_word()), sequence_time);
    place_column(11, 0, 1, 6'd7, sequence_time + 32'd6);
    place_activate(11, 6'd7, new_row, sequence_time + 32'd7);
    place_column(11, 0, 0, 6'd7, sequence_time + 32'd8);
    read_key = entry_key(11, sequence_time + 32'd8 + 32'(plan_rl));
    note($sformatf("auto-precharge read, activate of row %h and read on PC 11 bank 7 from %h", new_row, sequence_time));
    wait_cycles(4 * PENDING_DEPTH + 20);
    if (!entries.exists(read_key)) fail("read after the auto-precharge and activate was not taken");
    else begin
      read_entry = entries[read_key];
      if (!read_entry.received || read_entry.received_kind != 0 || read_entry.command_flags[1] || read_entry.row != new_row)
        fail($sformatf("read after auto-precharge and activate: received %0d kind %0d flags %b row %h, expected row %h open",
                       read_entry.received, read_entry.received_kind, read_entry.command_flags, read_entry.row, new_row));
    end
    bank_span = 4;
    ap_pct = 10;
    bad_col_parity_pct = 10;
    bad_row_parity_pct = 10;
    bad_data_parity_pct = 10;
    bad_ecc_pct = 10;
    dup_command_pct = 5;
    dup_burst_pct = 8;
    orphan_pct = 4;
    no_burst_pct = 6;
    rec_backpressure_pct = 10;
    data_backpressure_pct = 10;
    latency_check = 0;
    start_traffic(60, 60, 30);
    note("error storm with backpressure");
    wait_cycles(1200);
    drain();
    finish_epoch(1);
  endtask

  task automatic test_csr();
    bit [31:0] value;
    bit [31:0] old_value;
    bit [1:0]  response;
    bit [1:0]  read_response;
    int        stop_cycle;
    int        accept_cycle;
    int        increments;
    int        increment_start;
    power_on(32'h0D00_0000);
    note("register reset values and ranges");
    read_expect(ADDR_CTRL, 32'd0, RESP_OKAY);
    read_expect(ADDR_RD_LATENCY, 32'd20, RESP_OKAY);
    read_expect(ADDR_WR_LATENCY, 32'd16, RESP_OKAY);
    read_expect(ADDR_TRCD, 32'd12, RESP_OKAY);
    write_expect(ADDR_ID, 32'h1234_5678, RESP_SLVERR);
    read_expect(ADDR_ID, 32'h5452_0000 + PENDING_DEPTH, RESP_OKAY);
    write_expect(ADDR_RD_LATENCY, 32'd7, RESP_SLVERR);
    write_expect(ADDR_RD_LATENCY, 2 * PENDING_DEPTH, RESP_SLVERR);
    write_expect(ADDR_RD_LATENCY, 32'h8000_0008, RESP_SLVERR);
    read_expect(ADDR_RD_LATENCY, 32'd20, RESP_OKAY);
    write_expect(ADDR_RD_LATENCY, 8, RESP_OKAY);
    read_expect(ADDR_RD_LATENCY, 32'd8, RESP_OKAY);
    write_expect(ADDR_RD_LATENCY, 2 * PENDING_DEPTH - 1, RESP_OKAY);
    read_expect(ADDR_RD_LATENCY, 2 * PENDING_DEPTH - 1, RESP_OKAY);
    write_expect(ADDR_WR_LATENCY, 32'd7, RESP_SLVERR);
    write_expect(ADDR_WR_LATENCY, 2 * PENDING_DEPTH, RESP_SLVERR);
    read_expect(ADDR_WR_LATENCY, 32'd16, RESP_OKAY);
    write_expect(ADDR_WR_LATENCY, 2 * PENDING_DEPTH - 1, RESP_OKAY);
    read_expect(ADDR_WR_LATENCY, 2 * PENDING_DEPTH - 1, RESP_OKAY);
    write_expect(ADDR_TRCD, 32'd64, RESP_SLVERR);
    read_expect(ADDR_TRCD, 32'd12, RESP_OKAY);
    write_expect(ADDR_TRCD, 32'd63, RESP_OKAY);
    read_expect(ADDR_TRCD, 32'd63, RESP_OKAY);
    write_expect(ADDR_TRCD, 32'd0, RESP_OKAY);
    read_expect(ADDR_TRCD, 32'd0, RESP_OKAY);
    axi_write(ADDR_TRCD, 32'd33, response, 4'h0);
    if (response != RESP_OKAY) fail("write with no strobes refused");
    read_expect(ADDR_TRCD, 32'd33, RESP_OKAY);
    write_expect(ADDR_CTRL, 32'd1, RESP_OKAY);
    read_expect(ADDR_CTRL, 32'd1, RESP_OKAY);
    write_expect(ADDR_CTRL, 32'd0, RESP_OKAY);
    read_expect(ADDR_CTRL, 32'd0, RESP_OKAY);

    note("address and data in either order");
    axi_write(ADDR_RD_LATENCY, 2 * PENDING_DEPTH - 2, response, 4'hF, 3);
    if (response != RESP_OKAY) fail("write with data after address refused");
    read_expect(ADDR_RD_LATENCY, 2 * PENDING_DEPTH - 2, RESP_OKAY);
    axi_write(ADDR_RD_LATENCY, 2 * PENDING_DEPTH - 3, response, 4'hF, -3);
    if (response != RESP_OKAY) fail("write with address after data refused");
    read_expect(ADDR_RD_LATENCY, 2 * PENDING_DEPTH - 3, RESP_OKAY);
    axi_write(ADDR_TRCD, 32'd70, response, 4'hF, 2);
    if (response != RESP_SLVERR) fail("out-of-range write with data after address not refused");
    read_expect(ADDR_TRCD, 32'd33, RESP_OKAY);

    note("unmapped addresses");
    read_expect(16'h0014, 32'd0, RESP_SLVERR);
    read_expect(16'h00FC, 32'd0, RESP_SLVERR);
    read_expect(16'h0200, 32'd0, RESP_SLVERR);
    read_expect(16'hFFFC, 32'd0, RESP_SLVERR);
    write_expect(16'h0014, 32'd5, RESP_SLVERR);
    write_expect(16'h0200, 32'd5, RESP_SLVERR);
    read_expect(16'h0014, 32'd0, RESP_SLVERR);

    note("counter write and read back");
    for (int c = 0; c < CHANNELS; c += 5) begin
      write_expect(counter_address(COUNT_LOSS, c), 32'hA5A5_0000 + c, RESP_OKAY);
      read_expect(counter_address(COUNT_LOSS, c), 32'hA5A5_0000 + c, RESP_OKAY);
      write_expect(counter_address(COUNT_DROP, c), 32'h0000_1111 * c, RESP_OKAY);
      read_expect(counter_address(COUNT_DROP, c), 32'h0000_1111 * c, RESP_OKAY);
      write_expect(counter_address(COUNT_DROP, c), 32'd0, RESP_OKAY);
      write_expect(counter_address(COUNT_LOSS, c), 32'd0, RESP_OKAY);
    end

    note("read and write of one register in one cycle");
    old_value = 2 * PENDING_DEPTH - 6;
    write_expect(ADDR_RD_LATENCY, old_value, RESP_OKAY);
    fork
      axi_write(ADDR_RD_LATENCY, old_value + 1, response);
      axi_read(ADDR_RD_LATENCY, value, read_response);
    join
    if (response != RESP_OKAY || read_response != RESP_OKAY) fail("simultaneous access refused");
    if (last_read_accept_cycle == last_write_accept_cycle) begin
      if (value != old_value) fail($sformatf("read in the cycle of a write returned %0d, expected the old %0d", value, old_value));
    end else if (value != old_value && value != old_value + 1) begin
      fail($sformatf("read beside a write returned %0d", value));
    end else begin
      note($sformatf("read accepted at %0d and write at %0d, not in one cycle", last_read_accept_cycle, last_write_accept_cycle));
    end
    read_expect(ADDR_RD_LATENCY, old_value + 1, RESP_OKAY);

    note("counter write against increments");
    bad_row_channels[2] = 1;
    increment_start = cycle;
    wait_cycles(30);
    axi_write(counter_address(COUNT_ROW_PARITY, 2), 32'hFFFF_FFF0, response);
    accept_cycle = last_write_accept_cycle;
    if (response != RESP_OKAY) fail("counter write refused");
    wait_cycles(40);
    bad_row_channels[2] = 0;
    stop_cycle = cycle;
    wait_cycles(20);
    axi_read(counter_address(COUNT_ROW_PARITY, 2), value, response);
    increments = value - 32'hFFFF_FFF0;
    // One increment per core cycle, so the count fixes the cycle in which the write took effect
    if (increments < stop_cycle - accept_cycle - 12 || increments > stop_cycle - accept_cycle + 6)
      fail($sformatf("ROW_PARITY[2] reads %h after writing FFFFFFF0 %0d cycles before the increments stopped",
                     value, stop_cycle - accept_cycle));
    else note($sformatf("counter took the write %0d cycles after acceptance and wrapped to %h",
                        stop_cycle - accept_cycle - increments, value));

    note("counter read and write in one cycle");
    write_expect(counter_address(COUNT_DROP, 6), 32'd100, RESP_OKAY);
    fork
      axi_write(counter_address(COUNT_DROP, 6), 32'd200, response);
      axi_read(counter_address(COUNT_DROP, 6), value, read_response);
    join
    if (last_read_accept_cycle == last_write_accept_cycle) begin
      if (value != 100) fail($sformatf("counter read in the cycle of a write returned %0d, expected the old 100", value));
    end else begin
      note($sformatf("counter read accepted at %0d and write at %0d, not in one cycle", last_read_accept_cycle, last_write_accept_cycle));
    end
    read_expect(counter_address(COUNT_DROP, 6), 32'd200, RESP_OKAY);

    note("sparse increments against a write");
    for (int trial = 0; trial < 6; trial++) begin
      old_value = 32'd1000 * (trial + 1);
      bad_row_channels[7] = 0;
      row_pct = 0;
      fork
        begin
          repeat (60) begin
            bad_row_channels[7] = (random_word() % 3) == 0;
            wait_cycles(1);
          end
          bad_row_channels[7] = 0;
        end
        begin
          wait_cycles(10 + trial);
          axi_write(counter_address(COUNT_ROW_PARITY, 7), old_value, response);
        end
      join
      wait_cycles(20);
      axi_read(counter_address(COUNT_ROW_PARITY, 7), value, response);
      if (value < old_value || value > old_value + 60)
        fail($sformatf("ROW_PARITY[7] reads %0d after writing %0d", value, old_value));
    end

    // The core domain counters must still be live after all this
    for (int c = 0; c < CHANNELS; c++) expected_row_parity[c] = 0;
    core_reset_pulse(5);
    wait_cycles(10);
    for (int c = 0; c < CHANNELS; c++) begin
      check_counter(COUNT_LOSS, c, 0, 0, "LOSS");
      check_counter(COUNT_START_LOSS, c, 0, 0, "START_LOSS");
      check_counter(COUNT_DROP, c, 0, 0, "DROP");
      check_counter(COUNT_ROW_PARITY, c, 0, 0, "ROW_PARITY");
    end
  endtask

  // Each counter in turn is written, made to count and read back before the next counter write.
  // A counter that kept taking its last write would read back the written value alone.
  task automatic test_counters();
    bit [31:0] first;
    bit [31:0] last;
    bit [31:0] command_time;
    int        placed;
    int        start_cycle;
    int        issued [2];
    int        lost [2];
    int        total;
    entry_t    entry;
    power_on(32'h0F00_0000);
    configure(8, 8, 12);

    // Row parity errors, capture disabled
    note("ROW_PARITY: row commands with bad parity on one channel at a time");
    for (int c = 0; c < CHANNELS; c++) begin
      preset_counter(COUNT_ROW_PARITY, c);
      expected_row_parity[c] = 0;
      bad_row_channels[c] = 1;
      wait_cycles(3 + c % 4);
      bad_row_channels[c] = 0;
      wait_cycles(20);
      if (expected_row_parity[c] == 0) fail($sformatf("no row command with bad parity sent on channel %0d", c));
      check_counter(COUNT_ROW_PARITY, c, expected_row_parity[c], expected_row_parity[c], "ROW_PARITY");
      note($sformatf("ROW_PARITY[%0d] counted %0d row commands with bad parity", c, expected_row_parity[c]));
    end

    // Start-up loss on even channels, stop loss on odd ones
    // One capture window per channel. The 2 x D slots start no earlier than the tap time at which
    // the CTRL write began, and the bursts end 8 clocks before they can close. Stop loss starts
    // min(RL, WL) - 2 after the first disabled clock, which is no later than the window's close.
    note("START_LOSS: bursts without command after a capture enable or disable, one channel at a time");
    for (int c = 0; c < CHANNELS; c++) begin
      preset_counter(COUNT_START_LOSS, c);
      if (c % 2 == 0) begin
        enable_capture();
        first = tap_now + 32'd4;
      end else begin
        disable_capture();
        first = window_close_tap[window_id] + 32'(min_latency() - 2);
        if (earlier(first, tap_now + 32'd4)) first = tap_now + 32'd4;
      end
      last = window_open_tap[window_id] + 32'(4 * PENDING_DEPTH - 8);

      // Place one burst a slot on each PC, PC 0 in even clocks
      placed = 0;
      for (bit [31:0] t = first; !earlier(last, t); t++) begin
        place_burst(2 * c + int'(t[0]), t);
        placed++;
      end
      if (placed == 0) fail($sformatf("no room for a burst in the capture window of channel %0d", c));

      // Wait until the window has closed
      while (earlier(tap_now, window_close_tap[window_id] + 32'(4 * PENDING_DEPTH + 8))) wait_cycles(1);
      check_counter(COUNT_START_LOSS, c, placed, placed, "START_LOSS");
      note($sformatf("START_LOSS[%0d] counted %0d bursts without command after a capture %s",
                     c, placed, c % 2 == 0 ? "enable" : "disable"));
      if (c % 2 == 1) begin
        burst_capture = CAP_NO;
        stopping_active = 0;
      end
    end

    // Second bursts, capture enabled
    configure(20, 17, 12);
    enable_capture();

    // Wait out the start-up window
    wait_cycles(4 * PENDING_DEPTH);
    note("DROP: a second burst after a burst without command on PC 0 and after a read on PC 1");
    for (int c = 0; c < CHANNELS; c++) begin
      preset_counter(COUNT_DROP, c);
      expected_drop[c] = 0;
      command_time = (tap_now + 32'd4) & ~32'd1;
      place_column(2 * c + 1, 0, 0, 6'(c), command_time);
      burst_plan[{5'(2 * c + 1), command_time + 32'(plan_rl) + 32'd1}] = 2'd2;
      place_burst(2 * c, command_time + 32'(plan_rl));
      burst_plan[{5'(2 * c), command_time + 32'(plan_rl) + 32'd1}] = 2'd2;
      wait_cycles(plan_rl + 30);
      if (expected_drop[c] != 2) fail($sformatf("%0d second bursts sent on channel %0d, expected 2", expected_drop[c], c));
      check_counter(COUNT_DROP, c, 2, 2, "DROP");
      note($sformatf("DROP[%0d] counted 2 second bursts", c));
    end

    // Credit loss, one channel at a time
    // Its data lane is stalled, so the 64 burst credits of each PC run out once its prefetch is full,
    // and later transactions are lost. A transaction whose record never comes is a lost one.
    // The stall lasts until the last burst has paired, so that no credit comes back before then.
    note("LOSS: full load on one channel at a time with its data lane stalled");
    pattern_aligned();
    latency_check = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      preset_counter(COUNT_LOSS, c);
      start_cycle = cycle;
      channel_held = ~(16'd1 << c);
      data_stall[c] = 1;
      start_traffic();
      wait_cycles(240);
      traffic_on = 0;
      wait_cycles(4 * PENDING_DEPTH);
      data_stall[c] = 0;
      drain();

      // Count the transactions and their records
      issued = '{0, 0};
      lost = '{0, 0};
      foreach (entries[key]) begin
        entry = entries[key];
        if (key[35:31] / 2 != c || !entry.has_command || entry.command_cycle < start_cycle) continue;
        issued[key[31]]++;
        if (!entry.received) lost[key[31]]++;
      end
      total = lost[0] + lost[1];

      // Each PC keeps 64 bursts on credit and 4 in its prefetch. The partition's output register and
      // skid and the top's two-entry slice hold the channel's first four bursts, of either PC.
      for (int p = 0; p < 2; p++)
        if (lost[p] > issued[p] - 68 || lost[p] < issued[p] - 72)
          fail($sformatf("channel %0d PC %0d lost %0d of %0d transactions, expected %0d to %0d", c, p, lost[p],
                         issued[p], issued[p] - 72, issued[p] - 68));
      if (total != issued[0] + issued[1] - 140)
        fail($sformatf("channel %0d lost %0d of %0d transactions, expected %0d", c, total, issued[0] + issued[1],
                       issued[0] + issued[1] - 140));
      check_counter(COUNT_LOSS, c, total, total, "LOSS");
      note($sformatf("LOSS[%0d] counted %0d lost of %0d transactions", c, total, issued[0] + issued[1]));
    end
    channel_held = '0;

    // Audit the epoch with the written values as the counters' bases
    finish_epoch(1);
  endtask

  task automatic read_counter(int kind, int channel, output bit [31:0] value);
    bit [1:0] response;
    axi_read(counter_address(kind, channel), value, response);
    if (response != RESP_OKAY) fail($sformatf("counter %0d of channel %0d read answered %0d", kind, channel, response));
  endtask

  // Wait out the start-up window of the last enable and return an even tap time soon after
  task automatic after_startup(output bit [31:0] first);
    wait_cycles(4 * PENDING_DEPTH + 8);
    first = (tap_now + 32'd16) & ~32'd1;
  endtask

  function automatic int total_lost();
    int sum;
    sum = 0;
    for (int c = 0; c < CHANNELS; c++) sum += audit_lost[c];
    return sum;
  endfunction

  task automatic test_mixed_phase();
    bit [31:0] first;
    int        slots;
    int        window_cycles;
    int        due;
    int        lost;
    real       rate;
    entry_t    entry;
    bit        odd [PCS][300];
    bit [31:0] word;
    slots = 300;

    // Draw the phases before any traffic, so that the draw rests on the seed alone
    for (int pc = 0; pc < PCS; pc++)
      for (int j = 0; j < slots; j++) begin
        word = random_word();
        odd[pc][j] = word[8];
      end
    power_on(32'h1500_0000);
    configure(20, 16, 12);
    enable_capture();
    after_startup(first);

    // Place one burst without command per PC and slot, in a random half of the slot
    for (int pc = 0; pc < PCS; pc++)
      for (int j = 0; j < slots; j++)
        place_burst(pc, first + 32'(2 * j + odd[pc][j]));
    note($sformatf("%0d slots of bursts without command on every PC from %h, random phases", slots, first));

    // Count records with bursts over the middle of the load
    while (earlier(tap_now, first + 32'd40)) wait_cycles(1);
    pairs_window_start = cycle;
    while (earlier(tap_now, first + 32'(2 * slots))) wait_cycles(1);
    pairs_window_end = cycle;
    drain();
    finish_epoch(1);

    // A record leaves 0 to 16 cycles after its burst, so every burst early enough in the window is counted in it
    window_cycles = pairs_window_end - pairs_window_start;
    due = 0;
    foreach (entries[key]) begin
      entry = entries[key];
      if (entry.has_burst && entry.burst_cycle >= pairs_window_start && entry.burst_cycle < pairs_window_end - LATENCY_LIMIT)
        due++;
    end
    rate = real'(burst_records_in_window) / real'(window_cycles);
    lost = total_lost();
    for (int c = 0; c < CHANNELS; c++)
      if (audit_lost[c] != 0) note($sformatf("channel %0d lost %0d", c, audit_lost[c]));
    note($sformatf("%0d of %0d transactions lost, %0d records in %0d cycles (%0.3f a cycle, at least %0d due), largest latency %0d",
                   lost, slots * PCS, burst_records_in_window, window_cycles, rate, due, max_latency));
    if (lost != 0) fail($sformatf("%0d transactions lost at full load with mixed burst phases", lost));
    if (burst_records_in_window < due)
      fail($sformatf("%0d records left in the window, %0d bursts were due in it", burst_records_in_window, due));
    $display("FIGURE lost %0d", lost);
    $display("FIGURE records_per_cycle %0.3f", rate);
    $display("FIGURE max_latency %0d", max_latency);
  endtask

  // Bus clock of each PC's burst in its slot, for the lane stall loads
  localparam int PHASE_RANDOM = 0;
  localparam int PHASE_SPLIT = 1;
  localparam int PHASE_SPLIT_REVERSE = 2;
  localparam int PHASE_EVEN = 3;
  localparam int PHASE_ODD = 4;
  localparam int PHASE_SLOT_ALTERNATE = 5;
  localparam int PHASES = 6;
  localparam int STALL_SLOTS_MAX = 1024;

  bit phase_draw [PCS][STALL_SLOTS_MAX];

  function automatic string phase_name(int phase);
    case (phase)
      PHASE_RANDOM: return "random";
      PHASE_SPLIT: return "split";
      PHASE_SPLIT_REVERSE: return "split_reverse";
      PHASE_EVEN: return "even";
      PHASE_ODD: return "odd";
      default: return "slot_alternate";
    endcase
  endfunction

  function automatic string phase_text(int phase);
    case (phase)
      PHASE_RANDOM: return "random clock per PC and slot";
      PHASE_SPLIT: return "PC p in clock 2j + p mod 2";
      PHASE_SPLIT_REVERSE: return "PC p in clock 2j + 1 - p mod 2";
      PHASE_EVEN: return "every PC in clock 2j";
      PHASE_ODD: return "every PC in clock 2j + 1";
      default: return "every PC in clock 2j + 1 in even slots and 2j in odd slots";
    endcase
  endfunction

  function automatic bit phase_odd(int phase, int pc, int j);
    case (phase)
      PHASE_RANDOM: return phase_draw[pc][j];
      PHASE_SPLIT: return 1'(pc % 2);
      PHASE_SPLIT_REVERSE: return 1'(1 - pc % 2);
      PHASE_EVEN: return 1'b0;
      PHASE_ODD: return 1'b1;
      default: return 1'(1 - j % 2);
    endcase
  endfunction

  // One load of the lane stall test, from its own power-on
  task automatic lane_stall_load(int phase, int stall, int slots, int lane, output int lost);
    bit [31:0] first;
    bit [31:0] value;
    power_on(32'h1700_0000 + 32'(phase) * 32'h0001_0000);
    configure(20, 16, 12);
    enable_capture();
    after_startup(first);
    latency_check = 0;

    // Place one burst without command per PC and slot
    for (int j = 0; j < slots; j++)
      for (int pc = 0; pc < PCS; pc++)
        place_burst(pc, first + 32'(2 * j + phase_odd(phase, pc, j)));
    note($sformatf("load %s: %0d slots of bursts without command on every PC from %h, %s",
                   phase_name(phase), slots, first, phase_text(phase)));

    // Stall one data lane after 100 cycles of load
    while (earlier(tap_now, first + 32'd100)) wait_cycles(1);
    data_ready_low[lane] = 0;
    data_stall[lane] = 1;
    wait_cycles(stall);
    data_stall[lane] = 0;
    wait_cycles(2);
    note($sformatf("trace_data_ready[%0d] held low for %0d cycles", lane, data_ready_low[lane]));
    if (data_ready_low[lane] != stall)
      fail($sformatf("data lane %0d stalled %0d cycles, planned %0d", lane, data_ready_low[lane], stall));

    // Keep the load on to its end, since the backlog of the stall lasts as long as the load
    while (earlier(tap_now, first + 32'(2 * slots))) wait_cycles(1);
    drain();
    finish_epoch(1);

    // Report the load
    read_counter(COUNT_LOSS, lane, value);
    lost = total_lost();
    for (int c = 0; c < CHANNELS; c++)
      if (audit_lost[c] != 0) note($sformatf("channel %0d lost %0d", c, audit_lost[c]));
    note($sformatf("load %s: %0d of %0d transactions lost with data lane %0d stalled %0d cycles, LOSS[%0d] = %0d",
                   phase_name(phase), lost, slots * PCS, lane, stall, lane, value));
    if (lost != 0)
      fail($sformatf("load %s: %0d transactions lost behind a data lane stall of %0d cycles", phase_name(phase), lost, stall));
    $display("FIGURE lost_%s %0d", phase_name(phase), lost);
  endtask

  // A stall of one data lane at full load, in six patterns of burst phases, each load from its own power-on
  task automatic test_lane_stall();
    bit [31:0] word;
    int        stall;
    int        slots;
    int        lane;
    int        lost;
    int        total;
    int        failed;
    stall = 128;
    slots = 400;
    lane = 5;
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("slots=%d", slots));
    if (2 * slots <= 100 + stall || slots > STALL_SLOTS_MAX) begin
      fail($sformatf("+slots=%0d does not cover the stall or exceeds %0d", slots, STALL_SLOTS_MAX));
      return;
    end

    // Draw the random phases before any traffic, whose data would otherwise shift the draw
    for (int pc = 0; pc < PCS; pc++)
      for (int j = 0; j < slots; j++) begin
        word = random_word();
        phase_draw[pc][j] = word[8];
      end

    // Run every load
    total = 0;
    failed = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      lane_stall_load(phase, stall, slots, lane, lost);
      total += lost;
      if (lost != 0) failed++;
    end
    note($sformatf("%0d of %0d loads lost transactions behind a %0d-cycle stall, %0d in all", failed, PHASES, stall, total));
    $display("FIGURE lost %0d", total);
  endtask

  task automatic test_second_burst();
    bit [31:0] first;
    bit [31:0] drop;
    bit [31:0] loss;
    int        slots;
    int        records;
    entry_t    entry;
    slots = 200;
    power_on(32'h1900_0000);
    configure(20, 16, 12);
    enable_capture();
    after_startup(first);

    // Place a burst in every clock on PC 0, the odd clock's burst second in its slot
    for (int j = 0; j < slots; j++) begin
      place_burst(0, first + 32'(2 * j));
      burst_plan[{5'd0, first + 32'(2 * j + 1)}] = 2'd2;
    end
    note($sformatf("bursts on PC 0 in %0d consecutive clocks from %h", 2 * slots, first));
    while (earlier(tap_now, first + 32'(2 * slots))) wait_cycles(1);
    drain();
    finish_epoch(1);

    // Count the kind-4 records of PC 0
    records = 0;
    foreach (entries[key]) begin
      entry = entries[key];
      if (key[35:31] == 5'd0 && entry.received && entry.received_kind == 3'd4) records++;
    end
    read_counter(COUNT_DROP, 0, drop);
    read_counter(COUNT_LOSS, 0, loss);
    note($sformatf("PC 0: %0d records of kind 4 for %0d slots, DROP[0] = %0d, LOSS[0] = %0d", records, slots, drop, loss));
    if (records != slots) fail($sformatf("%0d records of kind 4 for %0d first bursts", records, slots));
    if (drop != slots) fail($sformatf("DROP[0] = %0d for %0d second bursts", drop, slots));
    if (loss != 0) fail($sformatf("LOSS[0] = %0d with every ready high", loss));
    $display("FIGURE lost %0d", loss);
  endtask

  // The delay from a CTRL write to the core is not specified. An edge takes effect between the start
  // of its write and 12 cycles after the response, so the bursts near each edge are judged either way.
  task automatic test_startup_stop();
    bit [31:0] first;
    bit [31:0] enable_low;
    bit [31:0] enable_high;
    bit [31:0] disable_low;
    bit [31:0] disable_high;
    bit [31:0] burst_time;
    bit [31:0] start_loss;
    bit [31:0] value;
    int        slots;
    int        margin;
    int        certain;
    int        possible;
    int        records;
    bit        first_record;
    entry_t    entry;
    slots = 70;
    power_on(32'h1B00_0000);
    configure(20, 16, 12);
    core_rl = csr_rl;
    core_wl = csr_wl;
    core_trcd = csr_trcd;
    margin = min_latency() - 2;

    // Place one burst without command on PC 0 in the even clock of every slot, from before the enable
    first = (tap_now + 32'd8) & ~32'd1;
    for (int j = 0; j < slots; j++) place_burst(0, first + 32'(2 * j));
    burst_capture = CAP_MAYBE;
    note($sformatf("bursts without command on PC 0 in clock 2j of %0d slots from %h", slots, first));

    // Enable, then disable at once
    while (earlier(tap_now, first + 32'd10)) wait_cycles(1);
    enable_low = tap_now;
    write_expect(ADDR_CTRL, 32'd1, RESP_OKAY);
    enable_high = tap_now + 32'd12;
    disable_low = tap_now;
    write_expect(ADDR_CTRL, 32'd0, RESP_OKAY);
    disable_high = tap_now + 32'd12;
    note($sformatf("capture enabled between %h and %h, disabled between %h and %h", enable_low, enable_high, disable_low, disable_high));

    // The start-up window must still be open where stop loss begins for certain
    if ((disable_high + 32'(margin)) >> 1 >= (enable_low >> 1) + 32'(2 * PENDING_DEPTH))
      fail("disable too late: its stop loss may begin after the start-up window");
    while (earlier(tap_now, first + 32'(2 * slots + 32))) wait_cycles(1);
    burst_capture = CAP_NO;

    // Judge every burst: start-up loss, stop loss, not captured, or either of two
    certain = 0;
    possible = 0;
    records = 0;
    first_record = 1;
    for (int j = 0; j < slots; j++) begin
      burst_time = first + 32'(2 * j);
      if (earlier(burst_time, enable_low)) begin
      end else if (!earlier(enable_high, burst_time)) begin
        possible++;
      end else if ((burst_time >> 1) < (enable_low >> 1) + 32'(2 * PENDING_DEPTH)) begin
        certain++;
      end else if (!earlier(burst_time, disable_high + 32'(margin))
                   && (burst_time >> 1) < (disable_low >> 1) + 32'(2 * PENDING_DEPTH)) begin
        certain++;
      end else if ((burst_time >> 1) < (disable_high >> 1) + 32'(2 * PENDING_DEPTH)) begin
        possible++;
      end
      if (!entries.exists(entry_key(0, burst_time))) continue;
      entry = entries[entry_key(0, burst_time)];
      if (!entry.received) continue;
      records++;
      if (first_record)
        fail($sformatf("burst at %h, %0d clocks after the disable began, gave a record of kind %0d",
                       burst_time, $signed(burst_time - disable_low), entry.received_kind));
      first_record = 0;
    end
    read_counter(COUNT_START_LOSS, 0, start_loss);
    note($sformatf("%0d records from %0d bursts, START_LOSS[0] = %0d, expected %0d to %0d",
                   records, slots, start_loss, certain, certain + possible));
    if (records != 0) fail($sformatf("%0d bursts without command gave records after a disable inside the start-up window", records));
    if (start_loss < certain || start_loss > certain + possible)
      fail($sformatf("START_LOSS[0] = %0d, expected %0d to %0d", start_loss, certain, certain + possible));
    read_counter(COUNT_LOSS, 0, value);
    if (value != 0) fail($sformatf("LOSS[0] = %0d", value));
    read_counter(COUNT_DROP, 0, value);
    if (value != 0) fail($sformatf("DROP[0] = %0d", value));
    $display("FIGURE records %0d", records);
  endtask

  task automatic test_autoprecharge();
    bit [31:0] t;
    bit [35:0] read_key;
    bit [63:0] record;
    entry_t    entry;
    power_on(32'h1D00_0000);
    configure(20, 16, 12);
    enable_capture();
    disable_capture();

    // Wait out the stop window
    wait_cycles(4 * PENDING_DEPTH + 16);
    burst_capture = CAP_NO;
    stopping_active = 0;

    // Open bank 0 of PC 0 and close it by auto-precharge while capture is off
    t = tap_now + 32'd8;
    place_activate(0, 6'd0, 15'd77, t);
    place_column(0, 0, 1, 6'd0, t + 32'd14);
    note($sformatf("activate of row 77 and read with auto-precharge on PC 0 bank 0 at %h, capture off", t));
    while (earlier(tap_now, t + 32'd14 + 32'(plan_rl) + 32'd4)) wait_cycles(1);

    // Read the bank with capture on
    enable_capture();
    t = tap_now + 32'd8;
    place_column(0, 0, 0, 6'd0, t);
    read_key = entry_key(0, t + 32'(plan_rl));
    wait_cycles(plan_rl + 40);
    if (!entries.exists(read_key) || !entries[read_key].received) begin
      fail("read after the auto-precharge gave no record");
    end else begin
      entry = entries[read_key];
      record = entry.received_record;
      note($sformatf("read after the auto-precharge: kind %0d row %0d flags %b", record[35:33], record[26:12], record[5:0]));
      if (record[35:33] != 3'd0 || record[26:12] != 15'd0 || !record[1])
        fail($sformatf("read of a bank closed by auto-precharge gave kind %0d row %0d flags %b, expected row 0 and flag 1",
                       record[35:33], record[26:12], record[5:0]));
    end
    drain();
    finish_epoch(0);
  endtask

  task automatic test_counter_reset();
    bit [31:0] value;
    bit [1:0]  response;
    int        assert_cycle;
    int        answer_cycle;
    int        changes_before;
    int        waited;
    power_on(32'h1F00_0000);

    // Write a counter while the core is held in reset
    changes_before = epoch_changes;
    core_reset_request = 1;
    assert_cycle = cycle;
    wait_cycles(8);
    axi_write(counter_address(COUNT_LOSS, 4), 32'h1234_5678, response);
    answer_cycle = cycle;
    note($sformatf("LOSS[4] write %0d cycles into the core reset answered %0d", answer_cycle - assert_cycle, response));
    if (response != RESP_SLVERR) fail($sformatf("counter write during a core reset answered %0d, expected SLVERR", response));
    if (answer_cycle - assert_cycle >= 50) fail("counter write was not answered while the core reset was asserted");
    wait_cycles(assert_cycle + 50 - cycle);
    core_reset_request = 0;

    // Write another counter as soon as the epoch shows the core out of reset
    waited = 0;
    while (epoch_changes == changes_before && waited < 20) begin
      wait_cycles(1);
      waited++;
    end
    if (epoch_changes == changes_before) fail("epoch did not change after the core reset");
    axi_write(counter_address(COUNT_DROP, 4), 32'h8765_4321, response);
    note($sformatf("DROP[4] write %0d cycles after the release answered %0d", cycle - core_release_cycle, response));
    if (response != RESP_OKAY) fail($sformatf("counter write after the core reset answered %0d", response));
    read_counter(COUNT_LOSS, 4, value);
    note($sformatf("LOSS[4] reads %h after the reset", value));
    if (value != 0) fail($sformatf("LOSS[4] reads %h after a refused write, expected 0", value));
    read_counter(COUNT_DROP, 4, value);
    note($sformatf("DROP[4] reads %h", value));
    if (value != 32'h8765_4321) fail($sformatf("DROP[4] reads %h after writing 87654321", value));
  endtask

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  function automatic void finish_run();
    note($sformatf("%s: %0d records, %0d markers, %0d epoch changes, largest latency %0d",
                   test_name, records_total, markers, epoch_changes, max_latency));
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "wrap": test_wrap();
      "ratio43": test_ratio(4, 3, 1);
      "ratio54": test_ratio(5, 4, 0);
      "ratio21": test_ratio(2, 1, 0);
      "loss": test_loss();
      "reset_record": test_reset_record_lane();
      "reset_data": test_reset_data_lane();
      "capture": test_capture();
      "ctrl_reset": test_ctrl_reset();
      "errors": test_errors();
      "csr": begin
        test_csr();
        test_counters();
      end
      "counters": test_counters();
      "mixed_phase": test_mixed_phase();
      "lane_stall": test_lane_stall();
      "second_burst": test_second_burst();
      "startup_stop": test_startup_stop();
      "autoprecharge": test_autoprecharge();
      "counter_reset": test_counter_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int    seed;
    string name;
    string tests [$];
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state = seed;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    note($sformatf("test %s", test_name));

    // Run the tests of a comma-separated list in turn, each from its own power-on
    name = "";
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.substr(i, i) == ",") begin
        tests.push_back(name);
        name = "";
      end else begin
        name = {name, test_name.substr(i, i)};
      end
    end
    foreach (tests[k]) run_test(tests[k]);
    finish_run();
  end

endmodule
