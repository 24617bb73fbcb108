include = "signoff/kvs_lane.limits.toml"
design = "designs/kvs_lane.json"

[files]
synth = "build/kvs_lane/synth.v"
odb = "build/kvs_lane/final.odb"
gds = "build/kvs_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvs_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvs_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kvs_lane/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the top's FIFO memory, simulated because the lane is tested where it stands in the top
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# the scan chains are stitched after synthesis: the RTL has the scan ports with their outputs
# tied low, and equivalence compares functional mode
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset bypass; test_mode is kept so that every partition has the same scan interface"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chained after synthesis, by location"

[power]
workload = "test=workload"

# port budgets of the lane, from the merge loop and the top's port buffers
[[timing.port]]
name = "*"
input_ns = [0.0, 0.187]
output_ns = [0.0, 0.374]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# page_tready counts from the clock at the lane's pin (constraints, page stream)
[[timing.port]]
name = "page_tready"
output_ns = [0.0, 0.610]
against = "pin"

[[timing.port]]
name = "page*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "head_pop*"
modes = ["func"]
input_ns = [0.0, 0.562]

[[timing.port]]
name = "drain_done"
modes = ["func"]
input_ns = [0.0, 0.468]

[[timing.offset]]
name = ["u_unpacker/page_tready_n*"]
reason = "the port copy of page_ready drives page_tready alone and is clocked from an early branch beside the page pins, so that the port meets its budget from the clock at the pin (design review, R17); the handshake inside the lane stays on page_ready and the balanced tree"
