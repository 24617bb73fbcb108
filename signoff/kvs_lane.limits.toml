kind = "block"
kit = "asap7"
cells = 48000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram_256x128 = 3.5 }

[[goal]]
figure = "bench_lane_beats_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 12564
