# Arklow-TRA top sign-off
include = "signoff/tra_top.limits.toml"
design = "designs/tra_top.json"
patience = 3

[files]
synth = "build/tra_top/synth.v"
def = "build/tra_top/final.def"
gds = "build/tra_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tra_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tra_top_shift.sdc"]

# Forwarded control clock
[[timing.clock]]
name = "ctrl_clk_out"
modes = ["func"]
period_ns = 1.4815
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "ctrl_clk_out"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Chain ends in functional mode and tester budgets in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.150]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads outside the block
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 1

[[timing.port]]
name = "tap_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "trace_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 24

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]

[[macro]]
name = "tra_part"
lef = "build/tra_part/abstract/tra_part.lef"
gds = "build/tra_part/final.gds"
lib = { slow = "build/tra_part/abstract/tra_part_SS.lib", typical = "build/tra_part/abstract/tra_part_TT.lib", fast = "build/tra_part/abstract/tra_part_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops, stitches the chains and drives every scan_out port through an AND gate with scan_en, none of which the RTL has"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized on assertion and release by two flops of core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "in shift every synchronizer flop takes its scan input, so the resets reach no register"

# power.sources: the M9 bump points follow from the top floorplan and are added with it. Until then
# the grid is fed over all its top straps, which reads a lower drop than the bumps will give.
