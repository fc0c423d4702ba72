# Arklow-TRA partition sign-off
include = "signoff/tra_part.limits.toml"
design = "designs/tra_part.json"

[files]
synth = "build/tra_part/synth.v"
def = "build/tra_part/final.def"
gds = "build/tra_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tra_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tra_part_shift.sdc"]

# Partition port budgets, split from the top floorplan
[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.468]

[[timing.port]]
name = "rec_credit*"
modes = ["func"]
input_ns = [0.0, 0.468]

[[timing.port]]
name = "lane_ready*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 0.468]

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.468]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.468]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.468]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads outside the partition
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 1

[[timing.port]]
name = "tap_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 24

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized on assertion and release by two flops of core_clk"

# No crossing is listed for shift: every synchronizer flop takes its scan input there, so the reset
# reaches no register.

# Supplies are fed over the M6 block pins, so the partition needs no power.sources.

[[allow]]
what = "constant_output"
names = ["rec_data[37]", "rec_data[38]", "rec_data[39]", "rec_data[40]", "rec_data[41]", "rec_data[101]", "rec_data[102]", "rec_data[103]", "rec_data[104]", "rec_data[105]", "rec_data[165]", "rec_data[166]", "rec_data[167]", "rec_data[168]", "rec_data[169]", "rec_data[229]", "rec_data[230]", "rec_data[231]", "rec_data[232]", "rec_data[233]"]
reason = "the record's channel field holds the local channel (0 to 3) and its epoch bit is 0 at the partition, so bits 37 to 41 of each channel's record are constant; the top fills in the global channel and the epoch"

[[allow]]
what = "unread_input"
names = ["tap_time[22]", "tap_time[23]", "tap_time[24]", "tap_time[25]", "tap_time[26]", "tap_time[27]", "tap_time[28]", "tap_time[29]", "tap_time[30]", "tap_time[31]", "test_mode"]
reason = "records carry the low 22 bits of the bus-clock time, so the partition reads tap_time[21:0] only; test_mode is used at the top alone (clock mux), and the partition's clock gates take scan_en"

# Directed runs beyond the twelve of the design's bench list
[[extra_bench]]
top = "tra_part_tb"
files = ["tb/part/tra_part_env.sv", "tb/tra_part_tb.sv"]
plusargs = ["+test=banks", "+test=bursts", "+test=burst_credits", "+test=credit_stall"]
