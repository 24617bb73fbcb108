kind = "block"
kit = "asap7"
cells = 32000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "dma_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "dma_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

[[timing.port]]
name = "page*_tready"
modes = ["func", "shift", "capture"]
output_ns = [0.0, 0.375]
against = "pin"

[[timing.port]]
name = "page*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.0 }

[[goal]]
figure = "bench_lane_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_merge_cycles_per_entry"
max = 2.0

[[goal]]
figure = "die_area_um2"
max = 95188
