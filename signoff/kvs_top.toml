include = ["signoff/kvs_top.limits.toml", "signoff/kvs_top_bumps.toml"]
design = "design.json"
# the top holds four routed lanes flat in its decks, so every tool gets twice its time-out
patience = 2

# another layout of the top (a trial grid, an ECO) is judged with -D layout=PATH_WITHOUT_SUFFIX
[vars]
layout = "build/kvs_top/eco/final"
# the lanes' timing views (one for each corner, written without the SDC's input drivers), as the
# top's flow read them
lane_views = "build/kvs_lane"

[files]
synth = "build/kvs_top/synth.v"
odb = "${layout}.odb"
gds = "${layout}.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvs_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvs_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kvs_top/capture.sdc"]

[[macro]]
name = "kvs_lane"
lef = "build/kvs_lane/kvs_lane.lef"
gds = "build/kvs_lane/final.gds"
lib = { slow = "${lane_views}/kvs_lane_slow.lib", typical = "${lane_views}/kvs_lane_typical.lib", fast = "${lane_views}/kvs_lane_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chained after synthesis, by location"

[power]
workload = "test=workload"

# every port that the locked limits do not set: page*_tready is set there from the core_clk pin in
# func, shift and capture, and page* and out_* in func; the other ports, and page* and out_* in the
# test modes, fall here
[[timing.port]]
name = "*"
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "constant_output"
names = ["out_tdest[2]"]
reason = "out_tdest carries the partition in three bits, as the interface specification sets for up to six partitions; with four partitions its top bit is always 0"

# clock-domain crossings (interface specification, clocks and resets; specification, FIFO)
[[crossing]]
scheme = "synchroniser"
from = ["u_async_fifo.taken_gray", "u_async_fifo.write_gray", "u_reset_ctrl.core_phase", "u_reset_ctrl.dma_phase"]
reason = "the FIFO's Gray-coded write and taken pointers, and the reset handshake's phase toggles, each enter a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["dma_rst_n"]
to = ["u_reset_ctrl.u_dma_reset_sync.stage"]
reason = "dma_rst_n is asynchronous and enters the two-flop reset synchronizer of dma_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_ctrl.u_core_reset_sync.stage"]
reason = "core_rst_n is asynchronous and enters the two-flop reset synchronizer of core_clk"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.core_in_reset", "u_reset_ctrl.dma_in_reset"]
reason = "each side's in-reset flag reaches the other clock only through a two-flop synchronizer, for the reset handshake that clears the FIFO's pointers"

[[crossing]]
scheme = "qualified"
from = ["u_async_fifo.meta"]
to = ["u_async_fifo.read_dest", "u_async_fifo.read_last"]
reason = "FIFO words: each entry's destination and last flag are written in core_clk and read in dma_clk only under read_enable, which follows from the synchronized write pointer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "dma_rst_n"]
modes = ["capture"]
reason = "in test mode the reset pins bypass their synchronizers and drive the registers directly, as scan test needs; the tester holds them static through capture"

