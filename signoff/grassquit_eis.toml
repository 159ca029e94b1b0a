# Grassquit-EIS top level
include = "signoff/grassquit_eis.limits.toml"
design = "designs/grassquit_eis.json"
patience = 3

[files]
synth = "build/grassquit_eis/synth/grassquit_eis.v"
def = "build/grassquit_eis/final/grassquit_eis.def"
gds = "build/grassquit_eis/final/grassquit_eis.gds"

# Keyframe and vertex-row stores
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Fill staging buffer
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

# Lane partition, placed four times
[[macro]]
name = "eis_lane"
lef = "build/eis_lane/views/eis_lane.lef"
gds = "build/eis_lane/final/eis_lane.gds"
lib = { slow = "build/eis_lane/views/eis_lane_slow.lib", typical = "build/eis_lane/views/eis_lane_typical.lib", fast = "build/eis_lane/views/eis_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/grassquit_eis.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grassquit_eis.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
