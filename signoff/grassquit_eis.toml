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

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Ring reset, timed with the ring's inputs
[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 5.0]

# Functional budgets in shift mode, as in func mode
[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Scan ports and the bypassed main reset, 40% of a shift cycle outside
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_pct = [0, 40]

# Ring to main request
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ring_node.request"]
gated_by = ["u_control.u_top_reset_pipeline.stages"]
reason = "four-phase handshake: the ring's request reaches the main domain through a two-flop synchronizer, cleared by the main reset's last stage"

# Main to ring acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ring_handshake.acknowledge"]
reason = "four-phase handshake: the main acknowledge reaches the ring domain through a two-flop synchronizer"

# Main reset seen by the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_top_reset_pipeline.stages"]
reason = "the ring node learns of a main reset through a two-flop synchronizer, and answers in place while it lasts"

# Request data into the main domain
[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_node.request_held"]
reason = "held stable while the request is high; the main side captures it only on the synchronized request"

# Response data into the ring domain
[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_handshake.response_data", "u_control.u_ring_handshake.response_error"]
reason = "held stable while acknowledge is high; the ring side queues it only on the synchronized acknowledge"

# Constant sample bits of the lanes
[[crossing]]
scheme = "static"
from = ["u_lane*.sample_data"]
reason = "each lane drives sample_data[5:0] as constant zeros, so its timing view has no arc for them"

# Scan data into the lanes
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan data is read only in shift mode; in func mode scan_en deselects every scan input inside the lanes"

# Main reset into the AXI read channel
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_datapath.u_fill_engine.*"]
reason = "the synchronizer's output gates ARVALID and RREADY so that both fall with rst_n, as the AXI reset rule asks; a beat capture cut short by that fall lands only in fill-engine registers, staging words and lane banks that the three-stage reset pipeline clears or frees before anything reads them"

# Main reset input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserts the reset synchronizer asynchronously and is released on the second main edge"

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
