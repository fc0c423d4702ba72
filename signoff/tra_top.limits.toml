# Arklow-TRA top sign-off limits
kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.4815
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "trace_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]

[[goal]]
figure = "bench_pairs_per_cycle"
min = 16.0
