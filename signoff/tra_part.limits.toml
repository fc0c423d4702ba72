# Arklow-TRA partition sign-off limits
kind = "block"
kit = "asap7"
cells = 132000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_64x64 = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[goal]]
figure = "bench_pairs_per_cycle"
min = 4.0
