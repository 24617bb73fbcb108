include = ["signoff/kvs_top.limits.toml", "signoff/kvs_top_bumps.toml"]
design = "design.json"
# the top holds four routed lanes flat in its decks, so every tool gets twice its time-out
patience = 2

[files]
synth = "build/kvs_top/synth.v"
odb = "build/kvs_top/final.odb"
gds = "build/kvs_top/final.gds"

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
lib = { slow = "build/kvs_lane/kvs_lane_slow.lib", typical = "build/kvs_lane/kvs_lane_typical.lib", fast = "build/kvs_lane/kvs_lane_fast.lib" }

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

# every other port, and the stream ports in the test modes
[[timing.port]]
name = "*"
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
