// Partition test environment

`timescale 1ns/1ps

module tra_part_env (
  output logic          core_clk,
  output logic          core_rst_n,
  output logic [7:0]    tap_dq_valid,
  output logic [2047:0] tap_dq_data,
  output logic [63:0]   tap_dq_par,
  output logic [255:0]  tap_dq_ecc,
  output logic [3:0]    tap_row_valid,
  output logic [159:0]  tap_row_cmd,
  output logic [3:0]    tap_row_par,
  output logic [127:0]  tap_row_time,
  output logic [3:0]    tap_col_valid,
  output logic [63:0]   tap_col_cmd,
  output logic [3:0]    tap_col_par,
  output logic [127:0]  tap_col_time,
  output logic [31:0]   tap_time,
  output logic          cfg_capture,
  output logic [5:0]    cfg_rd_latency,
  output logic [5:0]    cfg_wr_latency,
  output logic [5:0]    cfg_trcd,
  input  logic [3:0]    rec_valid,
  input  logic [255:0]  rec_data,
  output logic [7:0]    rec_credit,
  input  logic [3:0]    lane_valid,
  input  logic [1023:0] lane_data,
  output logic [3:0]    lane_ready,
  input  logic [7:0]    stat_loss,
  input  logic [7:0]    stat_start_loss,
  input  logic [7:0]    stat_drop,
  input  logic [7:0]    stat_row_parity,
  output logic [15:0]   scan_in,
  input  logic [15:0]   scan_out,
  output logic          scan_en,
  output logic          test_mode
);

  // Sizes
  localparam int PENDING_DEPTH = 12;
  localparam int RING      = 1024;
  localparam int SLOTS     = 512;
  localparam int LOOKAHEAD = 96;
  localparam int CREDITS   = 14;
  localparam int MAX_ERRORS = 40;

  // Row and column opcodes
  localparam bit [3:0] ROW_ACT  = 4'd1;
  localparam bit [3:0] ROW_PRE  = 4'd2;
  localparam bit [3:0] ROW_PREA = 4'd3;
  localparam bit [1:0] COL_RD   = 2'd1;
  localparam bit [1:0] COL_WR   = 2'd2;

  // Coverage points
  localparam int COV_SAME_ACT   = 0;
  localparam int COV_SAME_PRE   = 1;
  localparam int COV_SHUT_PRE   = 2;
  localparam int COV_SHUT_PREA  = 3;
  localparam int COV_SHUT_AP    = 4;
  localparam int COV_TRCD       = 5;
  localparam int COV_TRCD_BELOW = 6;
  localparam int COV_TRCD_AT    = 7;
  localparam int COV_ROW_PAR    = 8;
  localparam int COV_ROW_OTHER  = 9;
  localparam int COV_COL_PAR    = 10;
  localparam int COV_KIND2      = 11;
  localparam int COV_KIND3      = 12;
  localparam int COV_KIND4      = 13;
  localparam int COV_DOUBLE     = 14;
  localparam int COV_DATA_PAR   = 15;
  localparam int COV_ECC        = 16;
  localparam int COV_DROP       = 17;
  localparam int COV_ORDER      = 18;
  localparam int COV_PRIORITY   = 19;
  localparam int COV_AP         = 20;
  localparam int COV_AP_ACT     = 21;
  localparam int COV_DROP_PAIR  = 22;
  localparam int COV_DROP_START = 23;
  localparam int COV_DROP_STOP  = 24;
  localparam int COV_STOP_LAG   = 25;
  localparam int COV_AP_ACT_SET = 26;
  localparam int COV_STOP_LAG_RD = 27;
  localparam int COV_COUNT      = 28;

  typedef struct packed {
    bit        valid;
    bit        bad_par;
    bit [15:0] word;
    longint    stamp;
  } col_entry_t;

  typedef struct packed {
    bit        valid;
    bit        bad_par;
    bit [39:0] word;
    longint    stamp;
  } row_entry_t;

  typedef struct packed {
    bit         valid;
    bit [255:0] data;
    bit [7:0]   par;
    bit [31:0]  ecc;
  } burst_t;

  typedef struct packed {
    longint     j;
    bit         has_cmd;
    bit [1:0]   op;
    bit [5:0]   bank;
    bit [14:0]  row;
    bit [5:0]   column;
    bit [5:0]   flags;
    bit         has_burst;
    longint     btime;
    bit         orphan_loss;
    bit         orphan_edge;
    bit [255:0] data;
    bit [5:0]   dflags;
  } slot_t;

  typedef struct packed {
    longint     time64;
    bit         pc;
    bit [63:0]  word;
    bit         has_burst;
    bit [255:0] data;
    longint     tap_cycle;
  } expect_t;

  typedef struct packed {
    bit [63:0] word;
    longint    cycle;
  } got_t;

  // Run knobs
  string  test_name;
  int     ratio_m;
  int     gen_rl, gen_wl, gen_trcd;
  int     kind_mode [8];
  int     phase_mode [8];
  int     load_permil;
  longint traffic_from, traffic_to;
  longint quiet_from, quiet_to;
  longint quiet2_from, quiet2_to;
  longint quiet3_from, quiet3_to;
  int     hold_channel;
  longint hold_from, hold_to;
  int     ap_act_pcg;
  int     ap_act_bank;
  longint ap_act_stamp;
  bit     clean_banks;
  bit     tracker_banks;
  bit     rows_quiet;
  bit     strict_plan;
  int     p_missing, p_orphan, p_double, p_second;
  int     p_dpar, p_ecc, p_dbit, p_cpar, p_rpar;
  int     p_ap, p_row_same, p_trcd_edge, p_row_random;
  bit     clean_strict;
  bit     clean_loose;
  bit     check_latency;
  bit     credit_jitter;
  int     release_delay;
  int     lane_ready_permil;
  int     credit_mode [4];
  int     lane_mode [4];
  longint loss_from [4];
  longint loss_to [4];
  bit     priority_check [4];
  longint max_cycles;

  // Requests from the run script
  bit     req_rst_n;
  bit     req_capture;
  int     req_rl, req_wl, req_trcd;

  // Stimulus state
  real        half_period;
  longint     cycle;
  longint     gen_time;
  bit         gen_first;
  int         ratio_phase;
  longint     plan_upto;
  longint     maint_upto;
  col_entry_t col_ring [4][RING];
  row_entry_t row_ring [4][RING];
  burst_t     burst_ring [8][RING];

  // Specification model state
  bit         m_started;
  longint     m_time;
  bit         m_first;
  bit         m_inreset;
  longint     m_reset_cycle;
  longint     letin_cycle;
  bit         m_cap;
  int         m_rl, m_wl, m_trcd;
  bit         m_start_valid;
  longint     m_start_time;
  bit         m_draining;
  longint     m_stop_time;
  longint     m_final_upto;
  longint     first_cycle_of [RING];
  bit         bank_open [8][64];
  bit [14:0]  bank_row [8][64];
  longint     bank_act [8][64];
  int         bank_closer [8][64];
  longint     bank_ap_cycle [8][64];
  longint     bank_act_cycle [8][64];
  slot_t      slots [8][SLOTS];
  int         m_start_loss [4];
  int         m_drop [4];
  int         m_row_par [4];
  int         cov [COV_COUNT];
  int         letin_bursts, letin_cols, before_bursts, before_cols;

  // Checker state
  expect_t    expq [4][$];
  got_t       gotq [4][$];
  bit [255:0] lane_gotq [4][$];
  bit [255:0] lane_expq [4][$];
  longint     room [4][$];
  int         outstanding [4];
  int         d_loss [4], d_start_loss [4], d_drop [4], d_row_par [4];
  int         skipped [4];
  bit         doomed_check;
  longint     doomed [8][$];
  int         lost_pc [8];
  bit         flush;
  int         errors;
  longint     matched, matched_burst, lost_total;
  int         max_latency;
  longint     last_leave [4];
  longint     lost_pc0_time [4];
  longint     got_pc0_time [4];
  bit         prev_lane_valid [4];
  bit         prev_lane_ready [4];
  bit [255:0] prev_lane_data [4];
  longint     window_from, window_to;
  longint     window_pairs;
  int         ready_low [4];

  // ECC positions of the 64 data bits
  bit [6:0]   ecc_pos [64];

  initial begin
    int p;
    int n;
    p = 3;
    n = 0;
    while (n < 64) begin
      if ((p & (p - 1)) != 0) begin
        ecc_pos[n] = 7'(p);
        n++;
      end
      p++;
    end
  end

  // Helpers
  function automatic bit chance(int permil);
    return $urandom_range(999, 0) < permil;
  endfunction

  function automatic bit [7:0] ecc_byte(bit [63:0] word);
    bit [6:0] syndrome;
    bit       all;
    syndrome = '0;
    all = 1'b0;
    for (int i = 0; i < 64; i++)
      if (word[i]) begin
        syndrome ^= ecc_pos[i];
        all ^= 1'b1;
      end
    return {all ^ (^syndrome), syndrome};
  endfunction

  function automatic int ring(longint t);
    return int'(t % RING);
  endfunction

  function automatic int slot_index(longint j);
    return int'(j % SLOTS);
  endfunction

  function automatic void bench_error(string text);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d time %0d: %s", cycle, gen_time, text);
    if (errors == MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Defaults
  function automatic void set_defaults();
    ratio_m = 1;
    gen_rl = 20;
    gen_wl = 16;
    gen_trcd = 12;
    kind_mode = '{0, 1, 1, 0, 0, 0, 1, 1};
    phase_mode = '{0, 1, 1, 0, 0, 0, 2, 2};
    load_permil = 1000;
    traffic_from = 0;
    traffic_to = 0;
    quiet_from = 0;
    quiet_to = 0;
    quiet2_from = 0;
    quiet2_to = 0;
    quiet3_from = 0;
    quiet3_to = 0;
    hold_channel = -1;
    hold_from = 0;
    hold_to = 0;
    ap_act_pcg = -1;
    ap_act_bank = -1;
    ap_act_stamp = -1;
    clean_banks = 1;
    tracker_banks = 0;
    rows_quiet = 0;
    strict_plan = 1;
    p_missing = 0;
    p_orphan = 0;
    p_double = 0;
    p_second = 0;
    p_dpar = 0;
    p_ecc = 0;
    p_dbit = 0;
    p_cpar = 0;
    p_rpar = 0;
    p_ap = 0;
    p_row_same = 0;
    p_trcd_edge = 0;
    p_row_random = 0;
    clean_strict = 1;
    clean_loose = 1;
    check_latency = 1;
    credit_jitter = 1;
    release_delay = 3;
    lane_ready_permil = 1000;
    credit_mode = '{0, 0, 0, 0};
    lane_mode = '{0, 0, 0, 0};
    loss_from = '{-1, -1, -1, -1};
    loss_to = '{-1, -1, -1, -1};
    priority_check = '{0, 0, 0, 0};
    doomed_check = 0;
    max_cycles = 12000;
  endfunction

  // Clear every state variable, so that random initial values do not matter
  function automatic void clear_state();
    cycle = 0;
    ratio_phase = 0;
    plan_upto = 0;
    maint_upto = 0;
    for (int i = 0; i < RING; i++) begin
      for (int c = 0; c < 4; c++) begin
        col_ring[c][i] = '0;
        row_ring[c][i] = '0;
      end
      for (int p = 0; p < 8; p++)
        burst_ring[p][i] = '0;
      first_cycle_of[i] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      for (int b = 0; b < 64; b++) begin
        bank_open[p][b] = 0;
        bank_row[p][b] = '0;
        bank_act[p][b] = 0;
        bank_closer[p][b] = 0;
        bank_ap_cycle[p][b] = -8;
        bank_act_cycle[p][b] = -8;
      end
      for (int s = 0; s < SLOTS; s++) begin
        slots[p][s] = '0;
        slots[p][s].j = -1;
      end
    end
    for (int c = 0; c < 4; c++) begin
      m_start_loss[c] = 0;
      m_drop[c] = 0;
      m_row_par[c] = 0;
      outstanding[c] = 0;
      d_loss[c] = 0;
      d_start_loss[c] = 0;
      d_drop[c] = 0;
      d_row_par[c] = 0;
      skipped[c] = 0;
      lost_pc0_time[c] = -1;
      got_pc0_time[c] = -1;
      last_leave[c] = -1;
      prev_lane_valid[c] = 0;
      prev_lane_ready[c] = 0;
      prev_lane_data[c] = '0;
      ready_low[c] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      doomed[p].delete();
      lost_pc[p] = 0;
    end
    for (int i = 0; i < COV_COUNT; i++)
      cov[i] = 0;
    m_started = 0;
    m_time = 0;
    m_first = 0;
    m_inreset = 0;
    m_reset_cycle = 0;
    letin_cycle = 64'd1 << 40;
    m_cap = 0;
    m_rl = 20;
    m_wl = 16;
    m_trcd = 12;
    m_start_valid = 0;
    m_start_time = 0;
    m_draining = 0;
    m_stop_time = 0;
    m_final_upto = 0;
    letin_bursts = 0;
    letin_cols = 0;
    before_bursts = 0;
    before_cols = 0;
    flush = 0;
    errors = 0;
    matched = 0;
    matched_burst = 0;
    lost_total = 0;
    max_latency = 0;
    window_from = 64'd1 << 40;
    window_to = 64'd1 << 40;
    window_pairs = 0;
    req_rst_n = 0;
    req_capture = 0;
    req_rl = 20;
    req_wl = 16;
    req_trcd = 12;
  endfunction

  // Stimulus: bursts
  function automatic burst_t make_burst();
    burst_t b;
    int     bit_index;
    b.valid = 1;
    for (int i = 0; i < 8; i++)
      b.data[32*i +: 32] = $urandom;
    for (int i = 0; i < 8; i++)
      b.par[i] = ^b.data[32*i +: 32];
    for (int w = 0; w < 4; w++)
      b.ecc[8*w +: 8] = ecc_byte(b.data[64*w +: 64]);
    bit_index = $urandom_range(7, 0);
    if (chance(p_dpar))
      b.par[bit_index] ^= 1'b1;
    bit_index = $urandom_range(31, 0);
    if (chance(p_ecc))
      b.ecc[bit_index] ^= 1'b1;
    bit_index = $urandom_range(255, 0);
    if (chance(p_dbit))
      b.data[bit_index] ^= 1'b1;
    return b;
  endfunction

  // Stimulus: one burst without command on every PC
  function automatic void inject_orphans(longint j);
    for (int p = 0; p < 8; p++)
      burst_ring[p][ring(2*j + p % 2)] = make_burst();
  endfunction

  // Stimulus: two bursts in one slot of every PC, PC 1 with a command when one can still be taken
  function automatic void inject_pairs(longint j, bit with_command);
    for (int p = 0; p < 8; p++) begin
      if (with_command && p % 2 == 1 && !place_col(p / 2, 1'b1, COL_WR, j, 0, 1))
        bench_error("stimulus: column bus full for a paired double burst");
      burst_ring[p][ring(2*j)] = make_burst();
      burst_ring[p][ring(2*j + 1)] = make_burst();
    end
  endfunction

  // Stimulus: one column command at a fixed tap time and stamp, with its burst if asked
  function automatic void place_col_at(int c, bit pc, bit [1:0] op, bit ap, bit [5:0] bank, longint t,
                                       longint stamp, bit with_burst);
    if (t <= gen_time || col_ring[c][ring(t)].valid)
      bench_error($sformatf("stimulus: column bus of channel %0d taken at time %0d", c, t));
    col_ring[c][ring(t)].valid = 1;
    col_ring[c][ring(t)].bad_par = 0;
    col_ring[c][ring(t)].word = {op, ap, pc, bank, 6'($urandom)};
    col_ring[c][ring(t)].stamp = stamp;
    if (with_burst)
      burst_ring[2*c + pc][ring(stamp + ((op == COL_RD) ? gen_rl : gen_wl))] = make_burst();
  endfunction

  function automatic void place_act_at(int c, bit pc, bit [5:0] bank, longint t);
    if (t <= gen_time || row_ring[c][ring(t)].valid)
      bench_error($sformatf("stimulus: row bus of channel %0d taken at time %0d", c, t));
    row_ring[c][ring(t)].valid = 1;
    row_ring[c][ring(t)].bad_par = 0;
    row_ring[c][ring(t)].word = {ROW_ACT, pc, bank, 15'($urandom), 14'($urandom)};
    row_ring[c][ring(t)].stamp = t;
  endfunction

  // Stimulus: read with auto-precharge, activate of its bank in the next clock, then a read
  function automatic void plan_ap_then_act(int c, bit pc, bit [5:0] bank, longint t);
    hold_channel = c;
    hold_from = t >> 1;
    hold_to = ((t + 25) >> 1) + 1;
    place_act_at(c, pc, bank, t - 6);
    place_col_at(c, pc, COL_RD, 1'b1, bank, t, t, 1);
    place_act_at(c, pc, bank, t + 1);
    place_col_at(c, pc, COL_RD, 1'b0, bank, t + 2, t + 2, 1);
    ap_act_pcg = 2*c + pc;
    ap_act_bank = bank;
    ap_act_stamp = t + 2;
  endfunction

  // Stimulus: around a disable at time stop, a command taken before it with a second burst, and a
  // command presented in the next clock but stamped before the disable, both of the kind with the
  // least latency, which must be even
  function automatic void plan_stop_margin(int c, longint stop);
    bit [1:0] op;
    int       lat;
    op = (gen_rl < gen_wl) ? COL_RD : COL_WR;
    lat = (gen_rl < gen_wl) ? gen_rl : gen_wl;
    hold_channel = c;
    hold_from = (stop >> 1) - 2;
    hold_to = (stop >> 1) + 12;
    place_col_at(c, 1'b1, op, 1'b0, 6'd15, stop - 9, stop - 9, 1);
    burst_ring[2*c + 1][ring(stop - 9 + lat + 1)] = make_burst();
    place_col_at(c, 1'b1, op, 1'b0, 6'd15, stop + 1, stop - 1, 1);
  endfunction

  // Stimulus: count[p] reads with bursts on PC p, one a slot from slot j + late[p], with a pause of
  // pause[p] slots from slot j + 8, into stalled lanes; lost[p] gives how many must be lost
  // Each PC keeps 64 bursts on credit and 4 in its prefetch, and one more for each of its bursts among
  // the first two of its channel, which the lane's output register and skid take.
  function automatic void plan_credit_round(longint j, int count [8], int pause [8], int late [8],
                                            output int lost [8]);
    int     sent [8];
    int     kept [8];
    int     taken [4];
    longint slot;
    for (int p = 0; p < 8; p++) begin
      sent[p] = 0;
      kept[p] = 68;
      lost[p] = 0;
    end
    for (int c = 0; c < 4; c++)
      taken[c] = 0;

    // Plan slot by slot and PC 0 first, which is the order of the channel's records
    for (int k = 0; k < 100; k++)
      for (int p = 0; p < 8; p++)
        if (sent[p] < count[p] && k >= late[p] && !(k >= 8 && k < 8 + pause[p])) begin
          slot = j + k;
          if (!place_col(p / 2, p[0], COL_RD, slot, 0, 0))
            bench_error($sformatf("stimulus: column bus full for PC %0d slot %0d", p, slot));
          burst_ring[p][ring(2*slot)] = make_burst();
          if (taken[p / 2] < 2) begin
            taken[p / 2]++;
            kept[p]++;
          end
          if (sent[p] >= kept[p]) begin
            doomed[p].push_back(2*slot);
            lost[p]++;
          end
          sent[p]++;
        end
  endfunction

  // Stimulus: one row command on every bank of every PC, PC 0 on even clocks from an even time
  // The sweeps count through one flat loop, because the simulator unrolls short nested loops and the
  // build then grows by megabytes.
  function automatic void sweep_rows(longint from, bit [3:0] op, int age_span);
    int c;
    int b;
    int p;
    for (int n = 0; n < 512; n++) begin
      c = n / 128;
      b = (n / 2) % 64;
      p = n % 2;
      if (!place_row_at(c, p[0], op, 6'(b), from + 2*b + p, b % age_span))
        bench_error($sformatf("stimulus: row bus of channel %0d taken at time %0d", c, from + 2*b + p));
    end
  endfunction

  // Stimulus: one read without burst on every bank of every PC, each in a slot of its own
  function automatic void sweep_reads(longint from, bit ap);
    int c;
    int b;
    int p;
    for (int n = 0; n < 512; n++) begin
      c = n / 128;
      b = (n / 2) % 64;
      p = n % 2;
      place_col_at(c, p[0], COL_RD, ap, 6'(b), from + 2*b + p, from + 2*b + p, 1'b0);
    end
  endfunction

  function automatic void sweep_precharge_all(longint from);
    for (int c = 0; c < 4; c++)
      for (int p = 0; p < 2; p++)
        if (!place_row_at(c, p[0], ROW_PREA, 6'd0, from + p, 0))
          bench_error($sformatf("stimulus: row bus of channel %0d taken at time %0d", c, from + p));
  endfunction

  // Move to the next sweep, planned 100 clocks ahead
  task automatic next_sweep(inout longint t);
    t += 160;
    wait_time(t - 100);
  endtask

  // Stimulus: row commands
  function automatic bit place_row(int c, bit pc, bit [3:0] op, bit [5:0] bank, bit [14:0] row,
                                   longint stamp, int slack);
    for (longint s = stamp; s <= stamp + slack; s++)
      for (longint t = s; t <= s + 2; t++)
        if (t > gen_time && !row_ring[c][ring(t)].valid) begin
          row_ring[c][ring(t)].valid = 1;
          row_ring[c][ring(t)].bad_par = chance(p_rpar);
          row_ring[c][ring(t)].word = {op, pc, bank, row, 14'($urandom)};
          row_ring[c][ring(t)].stamp = s;
          return 1;
        end
    return 0;
  endfunction

  function automatic bit place_row_at(int c, bit pc, bit [3:0] op, bit [5:0] bank, longint t, int age);
    if (t <= gen_time || row_ring[c][ring(t)].valid)
      return 0;
    row_ring[c][ring(t)].valid = 1;
    row_ring[c][ring(t)].bad_par = chance(p_rpar);
    row_ring[c][ring(t)].word = {op, pc, bank, 15'($urandom), 14'($urandom)};
    row_ring[c][ring(t)].stamp = t - age;
    return 1;
  endfunction

  function automatic void open_all_banks(longint from);
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 16; b++)
        for (int p = 0; p < 2; p++)
          if (!place_row(c, p[0], ROW_ACT, 6'(b), 15'($urandom), from + 2*b + p, 40))
            bench_error("stimulus: row bus full while opening banks");
  endfunction

  // Rotate one closed bank per PC through precharge and activate
  function automatic void plan_maintenance(longint period);
    bit [5:0] bank;
    bank = 6'(period % 16);
    for (int c = 0; c < 4; c++)
      for (int p = 0; p < 2; p++) begin
        if (!place_row(c, p[0], ROW_PRE, bank, '0, 128*period + 8 + p, 6))
          bench_error("stimulus: row bus full for precharge");
        if (!place_row(c, p[0], ROW_ACT, bank, 15'($urandom), 128*period + 24 + p, 6))
          bench_error("stimulus: row bus full for activate");
      end
  endfunction

  function automatic bit [3:0] random_row_op();
    int r;
    r = $urandom_range(99, 0);
    if (r < 50)
      return ROW_ACT;
    if (r < 80)
      return ROW_PRE;
    if (r < 92)
      return ROW_PREA;
    return 4'($urandom_range(15, 4));
  endfunction

  // Stimulus: column commands
  function automatic bit [5:0] pick_bank(int pcg, longint j, longint stamp);
    bit [5:0] bank;
    if (tracker_banks)
      return 6'($urandom_range(3, 0));
    bank = 6'((j*7 + pcg*5) % 16);
    if (bank == 6'((stamp / 128) % 16))
      bank = 6'((bank + 1) % 16);
    return bank;
  endfunction

  function automatic bit place_col(int c, bit pc, bit [1:0] op, longint j, int offset, bit second);
    int     lat;
    longint s;
    bit [5:0] bank;
    bit     ap;
    lat = (op == COL_RD) ? gen_rl : gen_wl;
    for (int k = 0; k < 2; k++) begin
      s = 2*j + ((k == 0) ? offset : 1 - offset) - lat;
      for (longint t = s; t <= s + 2; t++)
        if (t > gen_time && !col_ring[c][ring(t)].valid) begin
          bank = pick_bank(2*c + pc, j, s);
          ap = !second && chance(p_ap);
          col_ring[c][ring(t)].valid = 1;
          col_ring[c][ring(t)].bad_par = chance(p_cpar);
          col_ring[c][ring(t)].word = {op, ap, pc, bank, 6'($urandom)};
          col_ring[c][ring(t)].stamp = s;
          if (tracker_banks && chance(p_row_same))
            void'(place_row_at(c, pc, random_row_op(), chance(700) ? bank : 6'($urandom_range(3, 0)), t,
                               $urandom_range(2, 0)));
          if (tracker_banks && chance(p_trcd_edge))
            void'(place_row(c, pc, ROW_ACT, bank, 15'($urandom),
                            s - gen_trcd + $urandom_range(1, 0), 0));
          return 1;
        end
    end
    return 0;
  endfunction

  // Stimulus: one PC's transaction for one slot
  function automatic void plan_pc(int pcg, longint j);
    int       c;
    bit       pc;
    bit [1:0] op;
    int       offset;
    bit       has_cmd;
    bit       has_burst;
    c = pcg / 2;
    pc = pcg[0];
    if (j < traffic_from || j >= traffic_to)
      return;
    if (j >= quiet_from && j < quiet_to)
      return;
    if (j >= quiet2_from && j < quiet2_to)
      return;
    if (j >= quiet3_from && j < quiet3_to)
      return;
    if (c == hold_channel && j >= hold_from && j <= hold_to)
      return;
    if (!chance(load_permil))
      return;
    op = (kind_mode[pcg] == 2) ? 2'($urandom_range(2, 1)) : 2'(kind_mode[pcg] + 1);
    offset = (phase_mode[pcg] == 2) ? $urandom_range(1, 0) : phase_mode[pcg];
    has_cmd = 1;
    has_burst = 1;
    if (chance(p_missing))
      has_burst = 0;
    else if (chance(p_orphan))
      has_cmd = 0;
    if (has_cmd) begin
      if (!place_col(c, pc, op, j, offset, 0)) begin
        if (strict_plan)
          bench_error($sformatf("stimulus: column bus full for PC %0d slot %0d", pcg, j));
        has_cmd = 0;
      end
      else if (chance(p_double))
        void'(place_col(c, pc, 2'($urandom_range(2, 1)), j, $urandom_range(1, 0), 1));
    end
    if (has_burst) begin
      burst_ring[pcg][ring(2*j + offset)] = make_burst();
      if (offset == 0 && chance(p_second))
        burst_ring[pcg][ring(2*j + 1)] = make_burst();
    end
  endfunction

  // Stimulus: drive one cycle
  function automatic void drive_taps();
    col_entry_t col;
    row_entry_t row;
    burst_t     b;
    tap_dq_valid = '0;
    tap_row_valid = '0;
    tap_col_valid = '0;
    tap_time = gen_time[31:0];
    if (!gen_first)
      return;

    while (2*(plan_upto + 1) <= gen_time + LOOKAHEAD) begin
      plan_upto++;
      for (int p = 0; p < 8; p++)
        plan_pc(p, plan_upto);
    end
    while (clean_banks && 128*(maint_upto + 1) <= gen_time + LOOKAHEAD) begin
      maint_upto++;
      plan_maintenance(maint_upto);
    end
    if (tracker_banks)
      for (int c = 0; c < 4; c++)
        if (!(c == hold_channel && gen_time + 10 >= 2*hold_from - 24 && gen_time + 8 <= 2*hold_to) &&
            chance(p_row_random))
          void'(place_row(c, 1'($urandom), random_row_op(), 6'($urandom_range(3, 0)),
                          15'($urandom), gen_time + 8, 0));

    for (int c = 0; c < 4; c++) begin
      col = col_ring[c][ring(gen_time)];
      col_ring[c][ring(gen_time)] = '0;
      if (col.valid) begin
        tap_col_valid[c] = 1'b1;
        tap_col_cmd[16*c +: 16] = col.word;
        tap_col_par[c] = (^col.word) ^ col.bad_par;
        tap_col_time[32*c +: 32] = col.stamp[31:0];
      end
      row = row_ring[c][ring(gen_time)];
      row_ring[c][ring(gen_time)] = '0;
      if (row.valid && !rows_quiet) begin
        tap_row_valid[c] = 1'b1;
        tap_row_cmd[40*c +: 40] = row.word;
        tap_row_par[c] = (^row.word) ^ row.bad_par;
        tap_row_time[32*c +: 32] = row.stamp[31:0];
      end
    end
    for (int p = 0; p < 8; p++) begin
      b = burst_ring[p][ring(gen_time)];
      burst_ring[p][ring(gen_time)] = '0;
      if (b.valid) begin
        tap_dq_valid[p] = 1'b1;
        tap_dq_data[256*p +: 256] = b.data;
        tap_dq_par[8*p +: 8] = b.par;
        tap_dq_ecc[32*p +: 32] = b.ecc;
      end
    end
  endfunction

  // Writer side: record credits and lane ready
  function automatic void drive_writer();
    int n;
    for (int c = 0; c < 4; c++) begin
      n = 0;
      if (!m_inreset && cycle >= letin_cycle)
        case (credit_mode[c])
          0: if (!(credit_jitter && room[c].size() > 0 && room[c][0] + release_delay == cycle && chance(200)))
               while (n < 2 && room[c].size() > 0 && room[c][0] + release_delay <= cycle) begin
                 void'(room[c].pop_front());
                 n++;
               end
          2: if (cycle % 2 == 0 && room[c].size() > 0) begin
               void'(room[c].pop_front());
               n = 1;
             end
          default: n = 0;
        endcase
      rec_credit[2*c +: 2] = 2'(n);
      outstanding[c] -= n;
      case (lane_mode[c])
        0: lane_ready[c] = 1'b1;
        1: lane_ready[c] = chance(lane_ready_permil);
        default: lane_ready[c] = 1'b0;
      endcase
      if (!lane_ready[c])
        ready_low[c]++;
    end
  endfunction

  // Model: reset
  function automatic void model_enter_reset();
    m_inreset = 1;
    m_reset_cycle = cycle;
    flush = 1;
    m_cap = 0;
    m_start_valid = 0;
    m_draining = 0;
    for (int p = 0; p < 8; p++) begin
      for (int b = 0; b < 64; b++) begin
        bank_open[p][b] = 0;
        bank_closer[p][b] = 0;
      end
      for (int s = 0; s < SLOTS; s++)
        slots[p][s].j = -1;
    end
    for (int c = 0; c < 4; c++)
      room[c].delete();
  endfunction

  // Checker: end of a reset, compare what the old epoch left
  function automatic void end_flush();
    int k;
    for (int c = 0; c < 4; c++) begin
      if (gotq[c].size() != 0)
        bench_error($sformatf("channel %0d: %0d records before reset match nothing", c, gotq[c].size()));
      k = 0;
      foreach (expq[c][i])
        if (expq[c][i].has_burst && k < lane_gotq[c].size()) begin
          if (expq[c][i].data != lane_gotq[c][k])
            bench_error($sformatf("channel %0d: burst %0d on the lane before reset is out of order", c, k));
          k++;
        end
      if (k < lane_gotq[c].size())
        bench_error($sformatf("channel %0d: lane carried a burst with no record before reset", c));
      if (d_start_loss[c] != m_start_loss[c] || d_drop[c] != m_drop[c] ||
          d_row_par[c] != m_row_par[c] || d_loss[c] != skipped[c])
        bench_error($sformatf("channel %0d: counters before reset: start loss %0d/%0d drop %0d/%0d row parity %0d/%0d loss %0d/%0d",
                              c, d_start_loss[c], m_start_loss[c], d_drop[c], m_drop[c],
                              d_row_par[c], m_row_par[c], d_loss[c], skipped[c]));
      expq[c].delete();
      gotq[c].delete();
      lane_gotq[c].delete();
      lane_expq[c].delete();
      room[c].delete();
      outstanding[c] = 0;
      m_start_loss[c] = 0;
      m_drop[c] = 0;
      m_row_par[c] = 0;
      d_loss[c] = 0;
      d_start_loss[c] = 0;
      d_drop[c] = 0;
      d_row_par[c] = 0;
      skipped[c] = 0;
      lost_pc0_time[c] = -1;
      got_pc0_time[c] = -1;
      last_leave[c] = -1;
    end
    flush = 0;
  endfunction

  // Model: a row command
  function automatic void model_row(int c, output int hit_pcg, output int hit_bank, output bit [3:0] hit_op);
    bit [39:0] word;
    bit [31:0] back;
    longint    stamp;
    int        pcg;
    int        bank;
    hit_pcg = -1;
    hit_bank = -1;
    hit_op = '0;
    word = tap_row_cmd[40*c +: 40];
    back = tap_time - tap_row_time[32*c +: 32];
    if (back > 2)
      bench_error($sformatf("stimulus: row stamp %0d clocks old", back));
    stamp = m_time - longint'(back);
    if ((^word) ^ tap_row_par[c]) begin
      m_row_par[c]++;
      cov[COV_ROW_PAR]++;
      return;
    end
    pcg = 2*c + int'(word[35]);
    bank = int'(word[34:29]);
    case (word[39:36])
      ROW_ACT: begin
        bank_open[pcg][bank] = 1;
        bank_row[pcg][bank] = word[28:14];
        bank_act[pcg][bank] = stamp;
        bank_act_cycle[pcg][bank] = cycle;
      end
      ROW_PRE: begin
        bank_open[pcg][bank] = 0;
        bank_closer[pcg][bank] = 1;
      end
      ROW_PREA:
        for (int b = 0; b < 64; b++)
          if (bank_open[pcg][b]) begin
            bank_open[pcg][b] = 0;
            bank_closer[pcg][b] = 2;
          end
      default:
        cov[COV_ROW_OTHER]++;
    endcase
    hit_pcg = pcg;
    hit_bank = bank;
    hit_op = word[39:36];
  endfunction

  // Model: a column command
  function automatic void model_col(int c, int hit_pcg, int hit_bank, bit [3:0] hit_op);
    bit [15:0] word;
    bit [31:0] back;
    longint    stamp;
    longint    j;
    int        pcg;
    int        bank;
    int        lat;
    int        si;
    bit [5:0]  flags;
    bit [14:0] row;
    word = tap_col_cmd[16*c +: 16];
    back = tap_time - tap_col_time[32*c +: 32];
    if (back > 2)
      bench_error($sformatf("stimulus: column stamp %0d clocks old", back));
    stamp = m_time - longint'(back);
    if (word[15:14] != COL_RD && word[15:14] != COL_WR)
      return;
    pcg = 2*c + int'(word[12]);
    bank = int'(word[11:6]);

    flags = '0;
    flags[0] = (^word) ^ tap_col_par[c];
    flags[1] = !bank_open[pcg][bank];
    flags[2] = bank_open[pcg][bank] && (stamp - bank_act[pcg][bank] < longint'(m_trcd));
    row = bank_open[pcg][bank] ? bank_row[pcg][bank] : '0;

    if (hit_pcg == pcg && hit_bank == bank && hit_op == ROW_ACT)
      cov[COV_SAME_ACT]++;
    if (hit_pcg == pcg && (hit_bank == bank || hit_op == ROW_PREA) && (hit_op == ROW_PRE || hit_op == ROW_PREA))
      cov[COV_SAME_PRE]++;
    if (flags[1] && bank_closer[pcg][bank] == 1)
      cov[COV_SHUT_PRE]++;
    if (flags[1] && bank_closer[pcg][bank] == 2)
      cov[COV_SHUT_PREA]++;
    if (flags[1] && bank_closer[pcg][bank] == 3)
      cov[COV_SHUT_AP]++;
    if (flags[2])
      cov[COV_TRCD]++;
    if (bank_open[pcg][bank] && stamp - bank_act[pcg][bank] == longint'(m_trcd) - 1)
      cov[COV_TRCD_BELOW]++;
    if (bank_open[pcg][bank] && stamp - bank_act[pcg][bank] == longint'(m_trcd))
      cov[COV_TRCD_AT]++;
    if (flags[0])
      cov[COV_COL_PAR]++;
    if (bank_open[pcg][bank] && bank_act_cycle[pcg][bank] == bank_ap_cycle[pcg][bank] + 1) begin
      cov[COV_AP_ACT]++;
      if (pcg == ap_act_pcg && bank == ap_act_bank && stamp == ap_act_stamp)
        cov[COV_AP_ACT_SET]++;
    end

    if (word[13]) begin
      cov[COV_AP]++;
      bank_open[pcg][bank] = 0;
      bank_closer[pcg][bank] = 3;
      bank_ap_cycle[pcg][bank] = cycle;
    end

    lat = (word[15:14] == COL_RD) ? m_rl : m_wl;
    j = (stamp + longint'(lat)) >> 1;
    if (j <= m_final_upto) begin
      bench_error($sformatf("stimulus: command for slot %0d arrives after it closed", j));
      return;
    end
    si = slot_index(j);
    if (slots[pcg][si].j != j) begin
      slots[pcg][si] = '0;
      slots[pcg][si].j = j;
    end
    if (slots[pcg][si].has_cmd) begin
      slots[pcg][si].flags[5] = 1'b1;
      cov[COV_DOUBLE]++;
      return;
    end
    slots[pcg][si].has_cmd = 1;
    slots[pcg][si].op = word[15:14];
    slots[pcg][si].bank = word[11:6];
    slots[pcg][si].row = row;
    slots[pcg][si].column = word[5:0];
    slots[pcg][si].flags[2:0] = flags[2:0];
  endfunction

  // Model: a burst
  function automatic void model_burst(int pcg);
    bit [255:0] data;
    bit [7:0]   par;
    bit [31:0]  ecc;
    longint     j;
    longint     dslot;
    int         si;
    bit         loss;
    bit         on_edge;
    bit [5:0]   dflags;
    int         margin;
    bit         lag_band;
    data = tap_dq_data[256*pcg +: 256];
    lag_band = 0;
    par = tap_dq_par[8*pcg +: 8];
    ecc = tap_dq_ecc[32*pcg +: 32];
    j = m_time >> 1;
    loss = 0;
    on_edge = 0;
    if (m_cap) begin
      if (m_start_valid) begin
        dslot = j - (m_start_time >> 1);
        loss = dslot < 2*PENDING_DEPTH;
        on_edge = dslot >= 2*PENDING_DEPTH - 2 && dslot <= 2*PENDING_DEPTH + 2;
      end
    end
    else if (m_draining) begin
      dslot = j - (m_stop_time >> 1);
      if (dslot >= 2*PENDING_DEPTH - 2 && dslot <= 2*PENDING_DEPTH + 2)
        bench_error("stimulus: burst on the edge of the stop window");
      if (dslot >= 2*PENDING_DEPTH)
        return;

      // A command presented from the disable on may be stamped two bus clocks earlier
      margin = ((m_rl < m_wl) ? m_rl : m_wl) - 2;
      loss = m_time - m_stop_time >= longint'(margin);
      lag_band = loss && m_time - m_stop_time <= longint'(margin) + 2;

      // The start-up rule still holds when the disable falls inside its window
      if (m_start_valid && j - (m_start_time >> 1) < 2*PENDING_DEPTH)
        loss = 1;
    end
    else
      return;

    dflags = '0;
    for (int i = 0; i < 8; i++)
      if ((^data[32*i +: 32]) ^ par[i])
        dflags[3] = 1'b1;
    for (int w = 0; w < 4; w++)
      if (ecc[8*w +: 8] != ecc_byte(data[64*w +: 64]))
        dflags[4] = 1'b1;

    si = slot_index(j);
    if (slots[pcg][si].j != j) begin
      slots[pcg][si] = '0;
      slots[pcg][si].j = j;
    end
    if (slots[pcg][si].has_burst) begin
      m_drop[pcg/2]++;
      cov[COV_DROP]++;
      if (slots[pcg][si].has_cmd)
        cov[COV_DROP_PAIR]++;
      if (m_cap && loss)
        cov[COV_DROP_START]++;
      if (!m_cap)
        cov[COV_DROP_STOP]++;
      return;
    end
    if (lag_band && !slots[pcg][si].has_cmd) begin
      cov[COV_STOP_LAG]++;
      if (m_rl < m_wl)
        cov[COV_STOP_LAG_RD]++;
    end
    slots[pcg][si].has_burst = 1;
    slots[pcg][si].btime = m_time;
    slots[pcg][si].orphan_loss = loss;
    slots[pcg][si].orphan_edge = on_edge;
    slots[pcg][si].data = data;
    slots[pcg][si].dflags = dflags;
  endfunction

  // Model: close one slot and queue its records in (time, PC) order
  function automatic void finalize(longint j);
    expect_t r [2];
    bit      v [2];
    slot_t   s;
    bit [2:0] kind;
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 2; p++) begin
        v[p] = 0;
        r[p] = '0;
        s = slots[2*c + p][slot_index(j)];
        if (s.j != j)
          continue;
        slots[2*c + p][slot_index(j)].j = -1;
        if (s.has_cmd) begin
          if (s.has_burst)
            kind = (s.op == COL_RD) ? 3'd0 : 3'd1;
          else
            kind = (s.op == COL_RD) ? 3'd2 : 3'd3;
          r[p].time64 = s.has_burst ? s.btime : 2*j + 1;
          r[p].word = {r[p].time64[21:0], 1'b0, 4'(c), p[0], kind, s.bank, s.row, s.column,
                       s.flags | (s.has_burst ? s.dflags : 6'b0)};
          r[p].has_burst = s.has_burst;
          r[p].data = s.data;
          v[p] = 1;
          if (kind == 2)
            cov[COV_KIND2]++;
          if (kind == 3)
            cov[COV_KIND3]++;
        end
        else if (s.has_burst) begin
          if (s.orphan_edge)
            bench_error("stimulus: burst without command on the edge of the start window");
          if (s.orphan_loss)
            m_start_loss[c]++;
          else begin
            r[p].time64 = s.btime;
            r[p].word = {r[p].time64[21:0], 1'b0, 4'(c), p[0], 3'd4, 27'd0, s.dflags};
            r[p].has_burst = 1;
            r[p].data = s.data;
            v[p] = 1;
            cov[COV_KIND4]++;
          end
        end
        if (v[p]) begin
          r[p].pc = p[0];
          r[p].tap_cycle = first_cycle_of[ring(r[p].time64)];
          if (r[p].word[3])
            cov[COV_DATA_PAR]++;
          if (r[p].word[4])
            cov[COV_ECC]++;
        end
      end
      if (v[0] && v[1] && r[0].time64 == r[1].time64 && r[0].word[35:33] >= 2 && r[0].word[35:33] <= 3 &&
          r[1].has_burst)
        cov[COV_ORDER]++;
      if (v[0] && v[1] && r[1].time64 < r[0].time64) begin
        expq[c].push_back(r[1]);
        expq[c].push_back(r[0]);
      end
      else
        for (int p = 0; p < 2; p++)
          if (v[p])
            expq[c].push_back(r[p]);
    end
  endfunction

  // Model: one cycle of inputs
  function automatic void model_step();
    bit [31:0] delta;
    int        hit_pcg [4];
    int        hit_bank [4];
    bit [3:0]  hit_op [4];

    if (!m_started) begin
      m_started = 1;
      m_time = gen_time;
      m_first = 1;
      m_final_upto = (m_time >> 1) - 1;
    end
    else begin
      delta = tap_time - m_time[31:0];
      if (delta > 1)
        bench_error("stimulus: tap_time jumped");
      m_first = delta == 1;
      m_time += longint'(delta);
    end
    if (m_first)
      first_cycle_of[ring(m_time)] = cycle;

    // Close the slot in progress too, because the partition sees the reset two cycles late and may still
    // send records created from taps before it.
    if (!core_rst_n) begin
      if (!m_inreset) begin
        while (m_final_upto < (m_time >> 1)) begin
          m_final_upto++;
          finalize(m_final_upto);
        end
        model_enter_reset();
      end
      m_final_upto = (m_time >> 1) - 1;
      return;
    end
    if (m_inreset) begin
      m_inreset = 0;
      letin_cycle = cycle + 2;
    end
    if (cycle + 1 == letin_cycle) begin
      before_bursts = $countones(tap_dq_valid);
      before_cols = $countones(tap_col_valid);
    end
    if (cycle < letin_cycle) begin
      m_final_upto = (m_time >> 1) - 1;
      return;
    end
    if (cycle == letin_cycle) begin
      end_flush();
      letin_bursts = $countones(tap_dq_valid);
      letin_cols = $countones(tap_col_valid);
    end

    // capture enable and disable
    if (cfg_capture && !m_cap) begin
      m_rl = int'(cfg_rd_latency);
      m_wl = int'(cfg_wr_latency);
      m_trcd = int'(cfg_trcd);
      m_start_valid = 1;
      m_start_time = m_time;
      m_draining = 0;
    end
    if (!cfg_capture && m_cap) begin
      m_draining = 1;
      m_stop_time = m_time;
    end
    m_cap = cfg_capture;
    if (m_draining && (m_time >> 1) - (m_stop_time >> 1) > 2*PENDING_DEPTH + 2)
      m_draining = 0;

    // row commands act before column commands
    for (int c = 0; c < 4; c++) begin
      hit_pcg[c] = -1;
      hit_bank[c] = -1;
      hit_op[c] = '0;
      if (tap_row_valid[c])
        model_row(c, hit_pcg[c], hit_bank[c], hit_op[c]);
    end
    if (m_cap)
      for (int c = 0; c < 4; c++)
        if (tap_col_valid[c])
          model_col(c, hit_pcg[c], hit_bank[c], hit_op[c]);
    for (int p = 0; p < 8; p++)
      if (tap_dq_valid[p])
        model_burst(p);

    if (m_first)
      while (m_final_upto < (m_time >> 1) - 1) begin
        m_final_upto++;
        finalize(m_final_upto);
      end
  endfunction

  // Checker: a lost transaction must be the next one that its PC has no burst credit for
  function automatic void check_doomed(int pcg, longint t);
    lost_pc[pcg]++;
    if (doomed[pcg].size() == 0)
      bench_error($sformatf("PC %0d: transaction at time %0d lost, none more expected", pcg, t));
    else if (doomed[pcg][0] != t)
      bench_error($sformatf("PC %0d: transaction at time %0d lost, expected the one at %0d", pcg, t,
                            doomed[pcg][0]));
    else
      void'(doomed[pcg].pop_front());
  endfunction

  // Checker: records against the model
  function automatic void match_channel(int c);
    got_t    g;
    expect_t e;
    longint  gtime;
    bit [21:0] diff;
    bit      g_first;
    int      latency;
    longint  leave;
    while (gotq[c].size() > 0 && expq[c].size() > 0) begin
      g = gotq[c][0];
      e = expq[c][0];
      diff = g.word[63:42] - e.time64[21:0];
      gtime = e.time64 + longint'($signed(diff));
      g_first = (gtime < e.time64) || (gtime == e.time64 && g.word[36] < e.pc);
      if (gtime == e.time64 && g.word[36] == e.pc) begin
        if (g.word != e.word)
          bench_error($sformatf("channel %0d record %016h, expected %016h", c, g.word, e.word));
        if (priority_check[c] && e.pc && lost_pc0_time[c] == e.time64)
          bench_error($sformatf("channel %0d: PC 1 record at %0d left while PC 0 was lost", c, e.time64));
        if (!e.pc)
          got_pc0_time[c] = e.time64;
        latency = int'(g.cycle - e.tap_cycle);
        if (latency > max_latency)
          max_latency = latency;
        leave = e.tap_cycle + 4;
        if (last_leave[c] + 1 > leave)
          leave = last_leave[c] + 1;
        if (check_latency && (g.cycle != leave || latency > 6))
          bench_error($sformatf("channel %0d record at %0d left %0d cycles after its time, expected %0d", c,
                                e.time64, latency, int'(leave - e.tap_cycle)));
        last_leave[c] = g.cycle;
        if (e.has_burst) begin
          lane_expq[c].push_back(e.data);
          matched_burst++;
        end
        matched++;
        void'(gotq[c].pop_front());
        void'(expq[c].pop_front());
      end
      else if (g_first) begin
        bench_error($sformatf("channel %0d record %016h is unexpected or out of order, next expected %016h",
                              c, g.word, e.word));
        void'(gotq[c].pop_front());
      end
      else if (e.tap_cycle >= loss_from[c] && e.tap_cycle <= loss_to[c] && !flush) begin
        skipped[c]++;
        lost_total++;
        if (doomed_check)
          check_doomed(2*c + int'(e.pc), e.time64);
        if (!e.pc)
          lost_pc0_time[c] = e.time64;
        else if (got_pc0_time[c] == e.time64)
          cov[COV_PRIORITY]++;
        void'(expq[c].pop_front());
      end
      else begin
        bench_error($sformatf("channel %0d record %016h missing, got %016h", c, e.word, g.word));
        void'(expq[c].pop_front());
      end
    end
    while (lane_gotq[c].size() > 0 && lane_expq[c].size() > 0) begin
      if (lane_gotq[c][0] != lane_expq[c][0])
        bench_error($sformatf("channel %0d lane burst does not match its record", c));
      void'(lane_gotq[c].pop_front());
      void'(lane_expq[c].pop_front());
    end
  endfunction

  // Checker: sample outputs
  function automatic void monitor();
    got_t       g;
    bit [255:0] data;
    if (cycle < 5)
      return;
    if (m_inreset && cycle >= m_reset_cycle + 4 && (rec_valid != 0 || lane_valid != 0))
      bench_error("valid output while the core is in reset");
    for (int c = 0; c < 4; c++) begin
      if (stat_loss[2*c +: 2] == 3 || stat_start_loss[2*c +: 2] == 3 || stat_drop[2*c +: 2] == 3 ||
          stat_row_parity[2*c +: 2] == 3)
        bench_error($sformatf("channel %0d counter increment of 3", c));
      d_loss[c] += int'(stat_loss[2*c +: 2]);
      d_start_loss[c] += int'(stat_start_loss[2*c +: 2]);
      d_drop[c] += int'(stat_drop[2*c +: 2]);
      d_row_par[c] += int'(stat_row_parity[2*c +: 2]);

      if (rec_valid[c]) begin
        g.word = rec_data[64*c +: 64];
        g.cycle = cycle;
        gotq[c].push_back(g);
        if (g.word[35:33] <= 1 && cycle >= window_from && cycle < window_to)
          window_pairs++;
        if (clean_loose && (g.word[35:33] >= 2 || g.word[0] || g.word[5:3] != 0))
          bench_error($sformatf("channel %0d error record %016h in clean traffic", c, g.word));
        if (clean_strict && g.word[5:0] != 0)
          bench_error($sformatf("channel %0d record %016h has flags in clean traffic", c, g.word));
        if (!m_inreset && cycle >= letin_cycle) begin
          outstanding[c]++;
          room[c].push_back(cycle);
          if (outstanding[c] > CREDITS)
            bench_error($sformatf("channel %0d sent a record without credit", c));
        end
      end

      data = lane_data[256*c +: 256];
      if (!m_inreset && cycle > letin_cycle && prev_lane_valid[c] && !prev_lane_ready[c] &&
          (!lane_valid[c] || data != prev_lane_data[c]))
        bench_error($sformatf("lane %0d changed while it waited for ready", c));
      if (lane_valid[c] && lane_ready[c])
        lane_gotq[c].push_back(data);
      prev_lane_valid[c] = lane_valid[c];
      prev_lane_ready[c] = lane_ready[c];
      prev_lane_data[c] = data;

      match_channel(c);
    end
  endfunction

  // Engine
  function automatic void step();
    cycle++;
    if (cycle > 1) begin
      gen_first = (ratio_m == 1) || (ratio_phase != ratio_m - 1);
      ratio_phase = (ratio_phase + 1) % ((ratio_m == 1) ? 1 : ratio_m);
      if (gen_first)
        gen_time++;
    end
    else
      gen_first = 1;

    core_rst_n = req_rst_n;
    cfg_capture = req_capture;
    cfg_rd_latency = 6'(req_rl);
    cfg_wr_latency = 6'(req_wl);
    cfg_trcd = 6'(req_trcd);
    drive_taps();
    drive_writer();
    model_step();
    monitor();

    if (cycle % 1000 == 0)
      $display("cycle %0d time %0d: %0d records matched, %0d lost, %0d errors", cycle, gen_time, matched,
               lost_total, errors);
    if (cycle >= max_cycles) begin
      $display("watchdog: run still going at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Clock and constant inputs
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.7407;
    half_period = period / 2.0;
    core_clk = 1'b0;
    forever #(half_period) core_clk = ~core_clk;
  end

  initial begin
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    core_rst_n = 1'b0;
    cfg_capture = 1'b0;
    cfg_rd_latency = 6'd20;
    cfg_wr_latency = 6'd16;
    cfg_trcd = 6'd12;
    tap_dq_valid = '0;
    tap_dq_data = '0;
    tap_dq_par = '0;
    tap_dq_ecc = '0;
    tap_row_valid = '0;
    tap_row_cmd = '0;
    tap_row_par = '0;
    tap_row_time = '0;
    tap_col_valid = '0;
    tap_col_cmd = '0;
    tap_col_par = '0;
    tap_col_time = '0;
    tap_time = '0;
    rec_credit = '0;
    lane_ready = '0;
  end

  always @(negedge core_clk)
    step();

  // Script helpers
  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_time(longint t);
    while (gen_time < t)
      @(posedge core_clk);
  endtask

  task automatic wait_loss(int c, int limit);
    int start;
    start = d_loss[c];
    for (int i = 0; i < limit && d_loss[c] == start; i++)
      @(posedge core_clk);
    if (d_loss[c] == start)
      bench_error($sformatf("channel %0d: no loss after %0d cycles of backpressure", c, limit));
  endtask

  task automatic bring_up(longint start_time, bit capture);
    gen_time = start_time;
    req_rl = gen_rl;
    req_wl = gen_wl;
    req_trcd = gen_trcd;
    plan_upto = (start_time + LOOKAHEAD) / 2;
    maint_upto = (start_time + LOOKAHEAD) / 128;
    req_rst_n = 0;
    wait_cycles(10);
    req_rst_n = 1;
    wait_cycles(4);
    $display("cycle %0d: core out of reset at time %0d", cycle, gen_time);
    open_all_banks(gen_time + 4);
    if (capture) begin
      wait_cycles(8);
      req_capture = 1;
      $display("cycle %0d: capture enabled", cycle);
    end
  endtask

  task automatic reset_core(int width);
    req_rst_n = 0;
    $display("cycle %0d: core reset asserted at time %0d", cycle, gen_time);
    wait_cycles(width);
    req_rst_n = 1;
    wait_cycles(3);
    $display("cycle %0d: core reset released, first tap words let in", cycle);
    open_all_banks(gen_time + 2);
  endtask

  // End of run
  task automatic finish_run(longint drain_time);
    wait_time(drain_time);

    // Stop driving row commands before the counters are compared. A row parity
    // increment leaves stat_row_parity two cycles after its command, so one sent
    // just before the check would be counted by the model only.
    rows_quiet = 1;
    wait_cycles(40);
    for (int c = 0; c < 4; c++) begin
      if (expq[c].size() != 0)
        bench_error($sformatf("channel %0d: %0d records never left, first %016h", c, expq[c].size(),
                              expq[c][0].word));
      if (gotq[c].size() != 0)
        bench_error($sformatf("channel %0d: %0d records left unmatched", c, gotq[c].size()));
      if (lane_gotq[c].size() != 0 || lane_expq[c].size() != 0)
        bench_error($sformatf("channel %0d: lane and records differ by %0d bursts", c,
                              lane_gotq[c].size() - lane_expq[c].size()));
      if (d_loss[c] != skipped[c])
        bench_error($sformatf("channel %0d: loss counted %0d, records refused %0d", c, d_loss[c], skipped[c]));
      if (d_start_loss[c] != m_start_loss[c])
        bench_error($sformatf("channel %0d: start loss counted %0d, expected %0d", c, d_start_loss[c],
                              m_start_loss[c]));
      if (d_drop[c] != m_drop[c])
        bench_error($sformatf("channel %0d: drops counted %0d, expected %0d", c, d_drop[c], m_drop[c]));
      if (d_row_par[c] != m_row_par[c])
        bench_error($sformatf("channel %0d: row parity errors counted %0d, expected %0d", c, d_row_par[c],
                              m_row_par[c]));
      $display("channel %0d: loss %0d start loss %0d drop %0d row parity %0d", c, d_loss[c], d_start_loss[c],
               d_drop[c], d_row_par[c]);
    end
    if (matched == 0)
      bench_error("no record was checked");
    $display("records matched %0d (with burst %0d), lost %0d, largest latency %0d cycles", matched,
             matched_burst, lost_total, max_latency);
  endtask

  task automatic verdict();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void require(int point, string name);
    $display("case %s seen %0d times", name, cov[point]);
    if (cov[point] == 0)
      bench_error($sformatf("case %s never happened", name));
  endfunction

  // Runs
  initial begin
    int     seed;
    string  ratio;
    longint t0;
    longint tx;
    longint ty;
    longint tz;
    int     sent [8];
    int     pause [8];
    int     late [8];
    int     lost [8];
    int     lose [8];
    int     loss_base [4];
    string  line;
    int     stall;
    int     offset;
    int     reads;
    int     lead;

    set_defaults();
    clear_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("run %s, PENDING_DEPTH %0d", test_name, PENDING_DEPTH);

    case (test_name)

      "workload": begin
        max_cycles = 5000;
        bring_up(1000, 1);
        traffic_from = (1000 + 200) / 2;
        traffic_to = traffic_from + 1800;
        window_from = cycle + 700;
        window_to = window_from + 2400;
        $display("full load from time %0d", 2*traffic_from);
        finish_run(2*traffic_to + 4*PENDING_DEPTH + 40);
        $display("FIGURE pairs_per_cycle %0.3f", real'(window_pairs) / real'(window_to - window_from));
        $display("FIGURE max_latency %0d", max_latency);
      end

      "maxlat": begin
        max_cycles = 4000;
        gen_rl = 2*PENDING_DEPTH - 1;
        gen_wl = 2*PENDING_DEPTH - 1;
        bring_up(1000, 1);
        traffic_from = (1000 + 240) / 2;
        traffic_to = traffic_from + 1200;
        $display("full load at latency %0d from time %0d", gen_rl, 2*traffic_from);
        finish_run(2*traffic_to + 4*PENDING_DEPTH + 40);
      end

      "wrap": begin
        max_cycles = 3000;
        t0 = 64'h1_0000_0000 - 700;
        bring_up(t0, 1);
        traffic_from = (t0 + 200) / 2;
        traffic_to = traffic_from + 1000;
        $display("full load from time %0d, wrap at cycle %0d", 2*traffic_from, cycle + 700);
        finish_run(2*traffic_to + 4*PENDING_DEPTH + 40);
      end

      "ratio": begin
        if (!$value$plusargs("ratio=%s", ratio))
          ratio = "43";
        ratio_m = (ratio == "21") ? 2 : (ratio == "54") ? 5 : 4;
        max_cycles = 9000;
        gen_rl = 2*PENDING_DEPTH - 1;
        gen_wl = 2*PENDING_DEPTH - 1;
        bring_up(1000, 1);
        traffic_from = (1000 + 240) / 2;
        traffic_to = traffic_from + 900;
        $display("ratio %0d:%0d, full load at latency %0d", ratio_m, ratio_m - 1, gen_rl);
        finish_run(2*traffic_to + 4*PENDING_DEPTH + 40);
      end

      "credit": begin
        max_cycles = 6000;
        kind_mode = '{0, 0, 0, 0, 0, 0, 0, 0};
        phase_mode = '{0, 0, 0, 0, 0, 0, 0, 0};
        check_latency = 0;
        priority_check = '{1, 1, 0, 1};
        bring_up(1000, 1);
        traffic_from = (1000 + 200) / 2;
        traffic_to = traffic_from + 1700;
        wait_time(2*traffic_from + 300);
        $display("cycle %0d: credits held on channels 0, 1, 3 and lane 2 stalled", cycle);
        loss_to = '{64'd1 << 40, 64'd1 << 40, 64'd1 << 40, 64'd1 << 40};
        credit_mode[0] = 1;
        lane_mode[2] = 2;
        loss_from[0] = cycle;
        loss_from[2] = cycle;
        wait_cycles(1);
        credit_mode[1] = 1;
        loss_from[1] = cycle;
        wait_cycles(2);
        credit_mode[3] = 1;
        loss_from[3] = cycle;

        // Allow loss only for bursts that reach the taps while backpressure lasts, plus the pipeline
        fork
          begin
            wait_loss(0, 400);
            wait_cycles(40);
            $display("cycle %0d: channel 0 returns one credit every other cycle", cycle);
            credit_mode[0] = 2;
            wait_cycles(160);
            credit_mode[0] = 0;
            loss_to[0] = cycle + 16;
            $display("cycle %0d: channel 0 credits return", cycle);
          end
          begin
            wait_loss(1, 400);
            wait_cycles(40);
            credit_mode[1] = 0;
            loss_to[1] = cycle + 16;
            $display("cycle %0d: channel 1 credits return", cycle);
          end
          begin
            wait_loss(2, 600);
            wait_cycles(40);
            lane_mode[2] = 0;
            loss_to[2] = cycle + 16;
            $display("cycle %0d: lane 2 ready again", cycle);
          end
          begin
            wait_loss(3, 400);
            wait_cycles(20);
            credit_mode[3] = 2;
            $display("cycle %0d: channel 3 returns one credit every other cycle", cycle);
            wait_cycles(101);
            credit_mode[3] = 0;
            loss_to[3] = cycle + 16;
          end
        join

        // Lane 2 still holds the backlog of its stall, up to 138 bursts, when the traffic ends
        finish_run(2*traffic_to + 4*PENDING_DEPTH + 180);
        require(COV_PRIORITY, "PC 0 takes the last credit");
      end

      "start": begin
        max_cycles = 6000;
        clean_strict = 0;
        bring_up(1000, 0);
        traffic_from = (1000 + 200) / 2;
        traffic_to = traffic_from + 1700;
        wait_time(2*traffic_from + 301);
        req_capture = 1;
        $display("cycle %0d: capture enabled in mid-traffic", cycle);
        wait_time(2*traffic_from + 700);
        req_rl = 2*PENDING_DEPTH - 1;
        req_trcd = 40;
        $display("cycle %0d: latency and TRCD changed while capture is enabled", cycle);
        wait_time(2*traffic_from + 1200);
        req_rl = gen_rl;
        req_trcd = gen_trcd;
        wait_time(2*traffic_from + 1600);
        for (int c = 0; c < 4; c++)
          if (m_start_loss[c] == 0)
            bench_error($sformatf("channel %0d: no start-up loss after the enable", c));
        reset_core(6);
        finish_run(2*traffic_to + 4*PENDING_DEPTH + 40);
        for (int c = 0; c < 4; c++)
          if (m_start_loss[c] == 0)
            bench_error($sformatf("channel %0d: no start-up loss after the reset", c));
      end

      "stop": begin
        max_cycles = 6000;
        clean_strict = 0;
        clean_loose = 0;
        bring_up(1000, 1);
        traffic_from = (1000 + 200) / 2;
        traffic_to = traffic_from + 1600;
        tx = 2*traffic_from + 600;
        quiet_from = ((tx + 1) >> 1) + PENDING_DEPTH;
        quiet_to = ((tx + 1) >> 1) + 2*PENDING_DEPTH + 16;
        ty = 2*quiet_to + 200;
        quiet2_from = ((ty + 1) >> 1) + 2*PENDING_DEPTH - 8;
        quiet2_to = ((ty + 1) >> 1) + 2*PENDING_DEPTH + 8;
        wait_time(tx - 160);
        plan_stop_margin(0, tx + 1);
        $display("cycle %0d: late write stamped %0d planned at time %0d on PC 1", cycle, tx, tx + 2);
        wait_time(tx);
        req_capture = 0;
        wait_cycles(1);
        $display("cycle %0d: capture disabled in mid-traffic at time %0d", cycle, m_stop_time);
        if (m_stop_time != tx + 1)
          bench_error("disable landed at an unplanned time");

        // Place bursts without command four slots inside and outside the stop window
        inject_orphans((m_stop_time >> 1) + 2*PENDING_DEPTH - 4);
        inject_orphans((m_stop_time >> 1) + 2*PENDING_DEPTH + 4);
        inject_pairs((m_stop_time >> 1) + 2*PENDING_DEPTH - 6, 0);

        // Load a read latency below the write latency at the next enable. Change it after the stop window
        // and early enough that no command planned with the old latencies reaches the taps after the enable.
        // Leave eight slots unplanned first, because commands at the shorter read latency would otherwise
        // meet those already planned on the column bus.
        wait_time(ty - 2*LOOKAHEAD);
        quiet3_from = plan_upto + 1;
        quiet3_to = plan_upto + 9;
        gen_rl = 14;
        gen_wl = 21;
        req_rl = gen_rl;
        req_wl = gen_wl;
        $display("cycle %0d: latencies set to RL %0d and WL %0d for the next enable", cycle, gen_rl, gen_wl);
        wait_time(ty);
        req_capture = 1;
        wait_cycles(1);
        $display("cycle %0d: capture enabled again at time %0d", cycle, m_start_time);
        if (m_start_time != ty + 1)
          bench_error("enable landed at an unplanned time");

        // Place bursts without command four slots inside and outside the start window
        inject_orphans((m_start_time >> 1) + 2*PENDING_DEPTH - 4);
        inject_orphans((m_start_time >> 1) + 2*PENDING_DEPTH + 4);
        inject_pairs((m_start_time >> 1) + 2*PENDING_DEPTH - 6, 1);
        if (m_rl != gen_rl || m_wl != gen_wl)
          bench_error($sformatf("enable loaded RL %0d and WL %0d", m_rl, m_wl));

        // Disable again, so that the read latency sets the stop margin
        if (plan_upto < quiet3_to)
          bench_error("stimulus: planning gap still ahead when its window is reused");
        tz = ty + 1000;
        quiet3_from = ((tz + 1) >> 1) + PENDING_DEPTH;
        quiet3_to = ((tz + 1) >> 1) + 2*PENDING_DEPTH + 16;
        wait_time(tz - 160);
        plan_stop_margin(0, tz + 1);
        $display("cycle %0d: late read stamped %0d planned at time %0d on PC 1", cycle, tz, tz + 2);
        wait_time(tz);
        req_capture = 0;
        wait_cycles(1);
        $display("cycle %0d: capture disabled again at time %0d", cycle, m_stop_time);
        if (m_stop_time != tz + 1)
          bench_error("second disable landed at an unplanned time");
        inject_orphans((m_stop_time >> 1) + 2*PENDING_DEPTH - 4);
        inject_orphans((m_stop_time >> 1) + 2*PENDING_DEPTH + 4);
        finish_run(2*traffic_to + 4*PENDING_DEPTH + 40);
        require(COV_KIND4, "burst without command");
        require(COV_STOP_LAG, "burst without command within two clocks of the stop margin");
        require(COV_STOP_LAG_RD, "burst without command at a stop margin set by the read latency");
        require(COV_DROP_PAIR, "second burst after a pairing");
        require(COV_DROP_START, "second burst in the start-up window");
        require(COV_DROP_STOP, "second burst in the stop window");
      end

      "storm": begin
        max_cycles = 6000;
        clean_strict = 0;
        clean_loose = 0;
        kind_mode = '{2, 2, 2, 2, 2, 2, 2, 2};
        phase_mode = '{2, 2, 2, 2, 2, 2, 2, 2};
        load_permil = 750;
        strict_plan = 0;
        p_missing = 60;
        p_orphan = 60;
        p_double = 60;
        p_second = 50;
        p_dpar = 40;
        p_ecc = 40;
        p_dbit = 20;
        p_cpar = 40;
        p_rpar = 60;
        bring_up(1000, 1);
        traffic_from = (1000 + 16*PENDING_DEPTH + 200) / 2;
        traffic_to = traffic_from + 1800;
        $display("error storm from time %0d", 2*traffic_from);
        finish_run(2*traffic_to + 4*PENDING_DEPTH + 40);
        require(COV_KIND2, "read without burst");
        require(COV_KIND3, "write without burst");
        require(COV_KIND4, "burst without command");
        require(COV_DOUBLE, "second command for a slot");
        require(COV_DROP, "second burst in a slot");
        require(COV_DROP_PAIR, "second burst after a pairing");
        require(COV_DATA_PAR, "data parity error");
        require(COV_ECC, "ECC syndrome");
        require(COV_COL_PAR, "column parity error");
        require(COV_ROW_PAR, "row parity error");
        require(COV_ORDER, "PC 0 command without burst beside a PC 1 record of one time");
      end

      "tracker": begin
        max_cycles = 6000;
        clean_strict = 0;
        clean_loose = 0;
        clean_banks = 0;
        tracker_banks = 1;
        gen_trcd = 20;
        kind_mode = '{2, 2, 2, 2, 2, 2, 2, 2};
        phase_mode = '{2, 2, 2, 2, 2, 2, 2, 2};
        load_permil = 500;
        strict_plan = 0;
        p_ap = 200;
        p_row_same = 300;
        p_trcd_edge = 250;
        p_row_random = 60;
        p_rpar = 30;
        lane_mode = '{1, 1, 1, 1};
        lane_ready_permil = 900;
        check_latency = 0;
        bring_up(1000, 1);
        traffic_from = (1000 + 200) / 2;
        traffic_to = traffic_from + 1800;
        $display("tracker traffic from time %0d, TRCD %0d", 2*traffic_from, gen_trcd);
        wait_time(2*traffic_from + 840);
        plan_ap_then_act(2, 1'b1, 6'd9, 2*traffic_from + 1000);
        $display("cycle %0d: auto-precharge read, activate and read of one bank planned at time %0d", cycle,
                 2*traffic_from + 1000);
        finish_run(2*traffic_to + 4*PENDING_DEPTH + 40);
        require(COV_SAME_ACT, "activate and column command on one bank in one cycle");
        require(COV_SAME_PRE, "precharge and column command on one bank in one cycle");
        require(COV_SHUT_PRE, "bank closed by precharge");
        require(COV_SHUT_PREA, "bank closed by precharge-all");
        require(COV_AP, "column command with auto-precharge");
        require(COV_SHUT_AP, "bank closed by auto-precharge");
        require(COV_AP_ACT, "activate in the clock after an auto-precharge of its bank");
        require(COV_AP_ACT_SET, "planned read after auto-precharge and activate of its bank");
        require(COV_TRCD, "activate to column shorter than TRCD");
        require(COV_TRCD_BELOW, "activate to column one below TRCD");
        require(COV_TRCD_AT, "activate to column equal to TRCD");
        require(COV_ROW_PAR, "row parity error");
        require(COV_ROW_OTHER, "row opcode without effect");
      end

      "reset": begin
        max_cycles = 5000;
        clean_strict = 0;
        bring_up(1000, 1);
        traffic_from = (1000 + 200) / 2;
        traffic_to = traffic_from + 1500;
        wait_time(2*traffic_from + 800);
        lane_mode[0] = 2;
        $display("cycle %0d: lane 0 stalled ahead of the reset", cycle);
        wait_cycles(24);
        reset_core(8);
        lane_mode[0] = 0;
        if (before_bursts == 0 || before_cols == 0)
          bench_error("no tap access in the last cycle before the first let in");
        if (letin_bursts == 0 || letin_cols == 0)
          bench_error("no tap access in the first cycle after the reset");
        $display("cycle %0d: %0d bursts and %0d column commands in the first cycle after the reset", cycle,
                 letin_bursts, letin_cols);
        finish_run(2*traffic_to + 4*PENDING_DEPTH + 40);
      end

      "banks": begin
        max_cycles = 3000;
        clean_strict = 0;
        clean_loose = 0;
        clean_banks = 0;
        gen_trcd = 2;

        // Run in the upper half of the count, so that bit 31 of every activate time is set
        t0 = 64'h8000_0000 + 1000;
        bring_up(t0, 1);
        tx = t0 + 200;

        // Open and read every bank
        $display("cycle %0d: every bank of every PC activated from time %0d", cycle, tx);
        sweep_rows(tx, ROW_ACT, 1);
        next_sweep(tx);
        sweep_reads(tx, 1'b0);

        // Close by precharge
        next_sweep(tx);
        $display("cycle %0d: every bank precharged at time %0d, then read", cycle, tx);
        sweep_rows(tx, ROW_PRE, 1);
        next_sweep(tx);
        sweep_reads(tx, 1'b0);

        // Close by auto-precharge
        next_sweep(tx);
        $display("cycle %0d: every bank activated at time %0d, read with auto-precharge, then read", cycle, tx);
        sweep_rows(tx, ROW_ACT, 1);
        next_sweep(tx);
        sweep_reads(tx, 1'b1);
        next_sweep(tx);
        sweep_reads(tx, 1'b0);

        // Activate and read in one cycle, the activate stamped 0 to 2 clocks earlier against TRCD 2
        next_sweep(tx);
        $display("cycle %0d: activate and read of every bank in one cycle from time %0d, TRCD %0d", cycle, tx,
                 gen_trcd);
        sweep_rows(tx, ROW_ACT, 3);
        sweep_reads(tx, 1'b0);

        // Close by precharge-all
        next_sweep(tx);
        $display("cycle %0d: precharge-all on every PC at time %0d, then every bank read", cycle, tx);
        sweep_precharge_all(tx);
        next_sweep(tx);
        sweep_reads(tx, 1'b0);

        finish_run(tx + 128 + gen_rl + 4*PENDING_DEPTH + 40);
        require(COV_SAME_ACT, "activate and column command on one bank in one cycle");
        require(COV_SHUT_PRE, "bank closed by precharge");
        require(COV_SHUT_AP, "bank closed by auto-precharge");
        require(COV_SHUT_PREA, "bank closed by precharge-all");
        require(COV_TRCD, "activate to column shorter than TRCD");
        require(COV_TRCD_AT, "activate to column equal to TRCD");
        if (matched != 6*4*128)
          bench_error($sformatf("%0d records matched, expected one for each of %0d reads", matched, 6*4*128));
      end

      "bursts": begin
        max_cycles = 3000;
        kind_mode = '{0, 0, 0, 0, 0, 0, 0, 0};
        phase_mode = '{0, 0, 0, 0, 0, 0, 0, 0};
        lane_mode = '{2, 2, 2, 2};
        bring_up(1000, 1);

        // Send 70 reads with bursts on every PC into stalled lanes, then 100 quiet slots and 40 more
        traffic_from = (1000 + 200) / 2;
        quiet_from = traffic_from + 70;
        quiet_to = quiet_from + 100;
        traffic_to = quiet_to + 40;
        for (int c = 0; c < 4; c++) begin
          loss_from[c] = cycle;
          loss_to[c] = 64'd1 << 40;
        end
        $display("cycle %0d: every lane stalled, 70 bursts a PC from time %0d", cycle, 2*traffic_from);

        // Each PC keeps 64 bursts on credit, 4 in its prefetch and one more in the lane's output
        // register or skid, whose credits came back when they left the buffer, so the last one of each
        // PC's 70 must be lost
        wait_time(2*quiet_from + 60);
        for (int c = 0; c < 4; c++)
          if (d_loss[c] != 2)
            bench_error($sformatf("channel %0d: %0d transactions lost with the lane stalled, expected 2", c,
                                  d_loss[c]));
        lane_mode = '{0, 0, 0, 0};
        for (int c = 0; c < 4; c++)
          loss_to[c] = cycle;
        $display("cycle %0d: lanes ready again", cycle);

        finish_run(2*traffic_to + 4*PENDING_DEPTH + 40);
        for (int c = 0; c < 4; c++)
          if (skipped[c] != 2)
            bench_error($sformatf("channel %0d: %0d records missing, expected 2", c, skipped[c]));
      end

      "burst_credits": begin
        max_cycles = 3000;
        doomed_check = 1;
        bring_up(1000, 1);
        for (int c = 0; c < 4; c++) begin
          loss_from[c] = cycle;
          loss_to[c] = 64'd1 << 40;
        end
        for (int p = 0; p < 8; p++)
          lose[p] = 0;

        // Exhaust every PC twice with the lanes stalled. PC p sends 68 + p reads, then 75 - p. One PC of each
        // channel pauses, PC 1 in the first round and PC 0 in the second, and in the second PC 1 starts a
        // slot late, so that the lane holds two bursts of PC 0.
        tx = 1200;
        for (int round = 1; round <= 2; round++) begin
          for (int p = 0; p < 8; p++) begin
            sent[p] = (round == 1) ? 68 + p : 75 - p;
            pause[p] = (p % 2 == round % 2) ? 3 + p / 2 : 0;
            late[p] = (round == 2 && p % 2 == 1) ? 1 : 0;
          end
          wait_time(tx - 100);
          for (int c = 0; c < 4; c++)
            if (lane_valid[c] || lane_expq[c].size() != 0)
              bench_error($sformatf("stimulus: lane %0d still busy before round %0d", c, round));
          lane_mode = '{2, 2, 2, 2};
          for (int c = 0; c < 4; c++)
            loss_base[c] = d_loss[c];
          plan_credit_round(tx / 2, sent, pause, late, lost);
          line = "";
          for (int p = 0; p < 8; p++) begin
            lose[p] += lost[p];
            line = {line, $sformatf(" %0d/%0d", sent[p], lost[p])};
          end
          $display("cycle %0d: round %0d, every lane stalled, reads from time %0d, reads/losses by PC%s", cycle,
                   round, tx, line);

          // Check the channel loss counts before the lanes drain
          wait_time(tx + 2*80 + 60);
          for (int c = 0; c < 4; c++)
            if (d_loss[c] - loss_base[c] != lost[2*c] + lost[2*c + 1])
              bench_error($sformatf("channel %0d: %0d transactions lost in round %0d, expected %0d", c,
                                    d_loss[c] - loss_base[c], round, lost[2*c] + lost[2*c + 1]));
          $display("cycle %0d: round %0d, channel losses %0d %0d %0d %0d, lanes ready again", cycle, round,
                   d_loss[0] - loss_base[0], d_loss[1] - loss_base[1], d_loss[2] - loss_base[2],
                   d_loss[3] - loss_base[3]);
          lane_mode = '{0, 0, 0, 0};
          tx += 500;
        end

        // Full load with every credit back, where nothing may be lost
        for (int c = 0; c < 4; c++)
          loss_to[c] = cycle;
        traffic_from = tx / 2;
        traffic_to = traffic_from + 60;
        $display("cycle %0d: full load without loss from time %0d", cycle, tx);
        finish_run(2*traffic_to + 4*PENDING_DEPTH + 40);
        for (int p = 0; p < 8; p++) begin
          $display("PC %0d: %0d transactions lost, expected %0d", p, lost_pc[p], lose[p]);
          if (lost_pc[p] != lose[p] || doomed[p].size() != 0)
            bench_error($sformatf("PC %0d: %0d transactions lost, expected %0d", p, lost_pc[p], lose[p]));
        end
      end

      "lane_stall": begin
        max_cycles = 3000;
        clean_loose = 0;
        check_latency = 0;
        phase_mode = '{0, 1, 0, 1, 0, 1, 0, 1};
        p_orphan = 1000;
        stall = 128;
        void'($value$plusargs("stall=%d", stall));
        bring_up(1000, 1);
        traffic_from = (1000 + 200) / 2;
        traffic_to = traffic_from + 400;
        $display("bursts without command on every PC from time %0d, PC p in clock 2j + p mod 2", 2*traffic_from);

        // Stall lane 1 after 100 cycles of load, and count what is lost from then on
        offset = 100;
        void'($value$plusargs("offset=%d", offset));
        wait_time(2*traffic_from + offset);
        for (int c = 0; c < 4; c++)
          loss_from[c] = cycle;
        loss_to = '{64'd1 << 40, 64'd1 << 40, 64'd1 << 40, 64'd1 << 40};
        ready_low[1] = 0;
        lane_mode[1] = 2;
        wait_cycles(stall);
        lane_mode[1] = 0;
        wait_cycles(2);
        $display("cycle %0d: lane_ready[1] held low for %0d cycles", cycle, ready_low[1]);
        if (ready_low[1] != stall)
          bench_error($sformatf("lane 1 stalled %0d cycles, planned %0d", ready_low[1], stall));

        // The lane drains the backlog of its stall, up to 138 bursts, only once the traffic ends
        finish_run(2*traffic_to + 4*PENDING_DEPTH + 180);
        $display("%0d transactions lost at full load with lane 1 stalled %0d cycles", lost_total, stall);
        if (lost_total != 0)
          bench_error($sformatf("%0d transactions lost behind a lane stall of %0d cycles", lost_total, stall));
      end

      "second_burst": begin
        max_cycles = 3000;
        clean_loose = 0;
        bring_up(1000, 1);

        // Place a burst on PC 0 in each of 400 clocks, so that every slot holds a second burst
        t0 = 1200;
        for (longint t = t0; t < t0 + 400; t++)
          burst_ring[0][ring(t)] = make_burst();
        for (int c = 0; c < 4; c++)
          loss_from[c] = cycle;
        loss_to = '{64'd1 << 40, 64'd1 << 40, 64'd1 << 40, 64'd1 << 40};
        $display("bursts on PC 0 in 400 consecutive clocks from time %0d", t0);
        finish_run(t0 + 400 + 4*PENDING_DEPTH + 40);
        $display("PC 0: %0d records, drop %0d, loss %0d", matched, d_drop[0], d_loss[0]);
        if (matched != 200 || d_drop[0] != 200 || d_loss[0] != 0)
          bench_error($sformatf("%0d records, %0d drops and %0d losses for 200 slots with two bursts", matched,
                                d_drop[0], d_loss[0]));
      end

      "startup_stop": begin
        max_cycles = 3000;
        clean_loose = 0;
        bring_up(1000, 0);

        // Enable, disable ten clocks later, and place one burst without command on PC 0 in clock 2j of every
        // slot around them, except within two slots of the stop window's end
        tx = 1200;
        ty = tx + 10;
        for (longint j = tx / 2 - 8; j < tx / 2 + 62; j++)
          if (j - (ty + 1) / 2 < 2*PENDING_DEPTH - 2 || j - (ty + 1) / 2 > 2*PENDING_DEPTH + 2)
            burst_ring[0][ring(2*j)] = make_burst();
        $display("bursts without command on PC 0 in clock 2j from time %0d", tx - 16);

        // Give the run one record to check, a read on channel 1 taken while capture is on
        place_col_at(1, 1'b0, COL_RD, 1'b0, 6'd3, tx + 4, tx + 4, 1);
        wait_time(tx);
        req_capture = 1;
        wait_time(ty);
        req_capture = 0;
        wait_cycles(1);
        $display("cycle %0d: capture enabled at time %0d and disabled at time %0d", cycle, m_start_time, m_stop_time);
        if (m_start_time != tx + 1 || m_stop_time != ty + 1)
          bench_error("capture changed at unplanned times");
        finish_run(tx + 124 + 4*PENDING_DEPTH + 40);
        $display("channel 0: %0d records, start loss %0d, expected %0d", gotq[0].size(), d_start_loss[0], m_start_loss[0]);
      end

      "credit_stall": begin
        max_cycles = 4000;
        doomed_check = 1;
        reads = 80;
        lead = 40;
        bring_up(1000, 1);
        traffic_from = (1000 + 200) / 2;
        traffic_to = traffic_from + 1200;
        for (int p = 0; p < 8; p++)
          lose[p] = 0;
        $display("full load from time %0d", 2*traffic_from);

        // Stall each lane in turn at full load. Its channel leaves 40 slots unplanned, so that the lane is
        // empty when it stalls, and then takes 80 reads a PC, one a slot, which exhaust both PCs' burst
        // credits, while the other three channels keep their load and lanes.
        tx = 1600;
        for (int c = 0; c < 4; c++) begin
          // Hold the channel's own traffic until its lane has drained, set before planning reaches it
          wait_time(tx - 2*lead - LOOKAHEAD - 8);
          if (plan_upto >= tx / 2 - lead)
            bench_error($sformatf("stimulus: slots of channel %0d planned before its hold", c));
          hold_channel = c;
          hold_from = tx / 2 - lead;
          hold_to = tx / 2 + 200;

          // Stall the empty lane and plan the reads
          wait_time(tx - lead);
          if (lane_valid[c] || lane_expq[c].size() != 0)
            bench_error($sformatf("stimulus: lane %0d still busy before its stall", c));
          for (int o = 0; o < 4; o++)
            loss_base[o] = d_loss[o];
          ready_low[c] = 0;
          lane_mode[c] = 2;
          loss_from[c] = cycle;
          loss_to[c] = 64'd1 << 40;
          for (int p = 0; p < 8; p++) begin
            sent[p] = (p / 2 == c) ? reads : 0;
            pause[p] = 0;
            late[p] = 0;
          end
          plan_credit_round(tx / 2, sent, pause, late, lost);
          lose[2*c] += lost[2*c];
          lose[2*c + 1] += lost[2*c + 1];
          $display("cycle %0d: lane %0d stalled, %0d reads a PC from time %0d, PC %0d to lose %0d and PC %0d %0d",
                   cycle, c, reads, tx, 2*c, lost[2*c], 2*c + 1, lost[2*c + 1]);

          // Compare every channel's LOSS with the model before the lane drains
          wait_time(tx + 2*reads + 60);
          for (int o = 0; o < 4; o++)
            if (d_loss[o] - loss_base[o] != ((o == c) ? lost[2*c] + lost[2*c + 1] : 0))
              bench_error($sformatf("channel %0d: %0d transactions lost while lane %0d stalled, expected %0d", o,
                                    d_loss[o] - loss_base[o], c, (o == c) ? lost[2*c] + lost[2*c + 1] : 0));
          lane_mode[c] = 0;
          loss_to[c] = cycle;
          $display("cycle %0d: lane %0d ready again after %0d cycles, channel losses %0d %0d %0d %0d", cycle, c,
                   ready_low[c], d_loss[0] - loss_base[0], d_loss[1] - loss_base[1], d_loss[2] - loss_base[2],
                   d_loss[3] - loss_base[3]);
          tx += 500;
        end

        // Keep every channel at full load after the last drain, where nothing may be lost
        $display("cycle %0d: every lane ready, full load until time %0d", cycle, 2*traffic_to);
        finish_run(2*traffic_to + 4*PENDING_DEPTH + 40);
        for (int p = 0; p < 8; p++) begin
          $display("PC %0d: %0d transactions lost, expected %0d", p, lost_pc[p], lose[p]);
          if (lost_pc[p] != lose[p] || doomed[p].size() != 0)
            bench_error($sformatf("PC %0d: %0d transactions lost, expected %0d", p, lost_pc[p], lose[p]));
        end
      end

      default: begin
        $display("unknown run %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    verdict();
  end

endmodule
