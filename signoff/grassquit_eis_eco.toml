# Grassquit-EIS top level after the kit update
include = "signoff/grassquit_eis.limits.toml"
design = "designs/grassquit_eis.json"
patience = 3

[files]
synth = "build/grassquit_eis/synth/grassquit_eis.v"
def = "build/eco/grassquit_eis/final/grassquit_eis.def"
gds = "build/eco/grassquit_eis/final/grassquit_eis.gds"

# The frozen top is the start
# The routed stage's DEF is the frozen layout, and sign-off refuses a start that is the very file it judges.
# The ECO may add buffers and resize or replace cells, which leave the logic and the tree as they were.
# Legalizing the resized cells moves some of their neighbours, which the specification allows up to 5%
# of the standard cells; make check-eco counts them, so placement is not kept here.
[frozen]
start = "build/grassquit_eis/results/5_route.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the kit update lands as an ECO on the signed-off top, with the lanes, memories and pins where they froze"

# Updated kit at each corner
# Its Liberty lacks the banned cells, and its extraction rules carry the raised wire capacitance.
# The banned cells come in a Liberty of their own, so that the frozen start, which may hold some, can be read;
# make check-eco bars them from the ECO layout.
[[corner]]
name = "SS"
role = "slow"
lib = ["build/eco/kit/lib/*_SS_*.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib"]
extra_lib = ["build/eco/kit/banned/*_SS_*.lib.gz"]
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/eco/kit/lib/*_TT_*.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib"]
extra_lib = ["build/eco/kit/banned/*_TT_*.lib.gz"]
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/eco/kit/lib/*_FF_*.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib"]
extra_lib = ["build/eco/kit/banned/*_FF_*.lib.gz"]
rcx = "build/eco/kit/rcx_patterns.rules"

# Keyframe and vertex-row stores
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Fill staging buffer
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

# Lane partition after its own ECO, placed four times
[[macro]]
name = "eis_lane"
lef = "build/eco/eis_lane/views/eis_lane.lef"
gds = "build/eco/eis_lane/final/eis_lane.gds"
lib = { slow = "build/eco/eis_lane/views/eis_lane_slow.lib", typical = "build/eco/eis_lane/views/eis_lane_typical.lib", fast = "build/eco/eis_lane/views/eis_lane_fast.lib" }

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

# Fixed fields of the AXI read address
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every read is a single 32-byte INCR beat with fixed cache and protection fields, as the interface description states"

# Last-beat flag of the AXI read data
[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read is a single beat, so RLAST carries nothing and the interface description has it ignored"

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

# Bump points on M9, the only feed of the top's grid
# Generated by flow/top/bump_points.py from the routed top's M9 straps: 245 bumps at a 20 um pitch, 8 um pads
sources.VDD = [
  ["M9", 7.740, 2.205], ["M9", 7.740, 5.205], ["M9", 7.740, 8.205],
  ["M9", 47.740, 2.205], ["M9", 47.740, 5.205], ["M9", 47.740, 8.205],
  ["M9", 87.740, 2.205], ["M9", 87.740, 5.205], ["M9", 87.740, 8.205],
  ["M9", 127.740, 2.205], ["M9", 127.740, 5.205], ["M9", 127.740, 8.205],
  ["M9", 167.740, 2.205], ["M9", 167.740, 5.205], ["M9", 167.740, 8.205],
  ["M9", 207.740, 2.205], ["M9", 207.740, 5.205], ["M9", 207.740, 8.205],
  ["M9", 247.740, 2.205], ["M9", 247.740, 5.205], ["M9", 247.740, 8.205],
  ["M9", 287.740, 2.205], ["M9", 287.740, 5.205], ["M9", 287.740, 8.205],
  ["M9", 327.740, 2.205], ["M9", 327.740, 5.205], ["M9", 327.740, 8.205],
  ["M9", 367.740, 2.205], ["M9", 367.740, 5.205], ["M9", 367.740, 8.205],
  ["M9", 407.740, 2.205], ["M9", 407.740, 5.205], ["M9", 407.740, 8.205],
  ["M9", 447.740, 2.205], ["M9", 447.740, 5.205], ["M9", 447.740, 8.205],
  ["M9", 487.740, 2.205], ["M9", 487.740, 5.205], ["M9", 487.740, 8.205],
  ["M9", 527.740, 2.205], ["M9", 527.740, 5.205], ["M9", 527.740, 8.205],
  ["M9", 567.740, 2.205], ["M9", 567.740, 5.205], ["M9", 567.740, 8.205],
  ["M9", 607.740, 2.205], ["M9", 607.740, 5.205], ["M9", 607.740, 8.205],
  ["M9", 647.740, 2.205], ["M9", 647.740, 5.205], ["M9", 647.740, 8.205],
  ["M9", 687.740, 2.205], ["M9", 687.740, 5.205], ["M9", 687.740, 8.205],
  ["M9", 27.740, 22.205], ["M9", 27.740, 25.205], ["M9", 27.740, 28.205],
  ["M9", 67.740, 22.205], ["M9", 67.740, 25.205], ["M9", 67.740, 28.205],
  ["M9", 107.740, 22.205], ["M9", 107.740, 25.205], ["M9", 107.740, 28.205],
  ["M9", 147.740, 22.205], ["M9", 147.740, 25.205], ["M9", 147.740, 28.205],
  ["M9", 187.740, 22.205], ["M9", 187.740, 25.205], ["M9", 187.740, 28.205],
  ["M9", 227.740, 22.205], ["M9", 227.740, 25.205], ["M9", 227.740, 28.205],
  ["M9", 267.740, 22.205], ["M9", 267.740, 25.205], ["M9", 267.740, 28.205],
  ["M9", 307.740, 22.205], ["M9", 307.740, 25.205], ["M9", 307.740, 28.205],
  ["M9", 347.740, 22.205], ["M9", 347.740, 25.205], ["M9", 347.740, 28.205],
  ["M9", 387.740, 22.205], ["M9", 387.740, 25.205], ["M9", 387.740, 28.205],
  ["M9", 427.740, 22.205], ["M9", 427.740, 25.205], ["M9", 427.740, 28.205],
  ["M9", 467.740, 22.205], ["M9", 467.740, 25.205], ["M9", 467.740, 28.205],
  ["M9", 507.740, 22.205], ["M9", 507.740, 25.205], ["M9", 507.740, 28.205],
  ["M9", 547.740, 22.205], ["M9", 547.740, 25.205], ["M9", 547.740, 28.205],
  ["M9", 587.740, 22.205], ["M9", 587.740, 25.205], ["M9", 587.740, 28.205],
  ["M9", 627.740, 22.205], ["M9", 627.740, 25.205], ["M9", 627.740, 28.205],
  ["M9", 667.740, 22.205], ["M9", 667.740, 25.205], ["M9", 667.740, 28.205],
  ["M9", 7.740, 42.205], ["M9", 7.740, 45.205], ["M9", 7.740, 48.205],
  ["M9", 47.740, 42.205], ["M9", 47.740, 45.205], ["M9", 47.740, 48.205],
  ["M9", 87.740, 42.205], ["M9", 87.740, 45.205], ["M9", 87.740, 48.205],
  ["M9", 127.740, 42.205], ["M9", 127.740, 45.205], ["M9", 127.740, 48.205],
  ["M9", 167.740, 42.205], ["M9", 167.740, 45.205], ["M9", 167.740, 48.205],
  ["M9", 207.740, 42.205], ["M9", 207.740, 45.205], ["M9", 207.740, 48.205],
  ["M9", 247.740, 42.205], ["M9", 247.740, 45.205], ["M9", 247.740, 48.205],
  ["M9", 287.740, 42.205], ["M9", 287.740, 45.205], ["M9", 287.740, 48.205],
  ["M9", 327.740, 42.205], ["M9", 327.740, 45.205], ["M9", 327.740, 48.205],
  ["M9", 367.740, 42.205], ["M9", 367.740, 45.205], ["M9", 367.740, 48.205],
  ["M9", 407.740, 42.205], ["M9", 407.740, 45.205], ["M9", 407.740, 48.205],
  ["M9", 447.740, 42.205], ["M9", 447.740, 45.205], ["M9", 447.740, 48.205],
  ["M9", 487.740, 42.205], ["M9", 487.740, 45.205], ["M9", 487.740, 48.205],
  ["M9", 527.740, 42.205], ["M9", 527.740, 45.205], ["M9", 527.740, 48.205],
  ["M9", 567.740, 42.205], ["M9", 567.740, 45.205], ["M9", 567.740, 48.205],
  ["M9", 607.740, 42.205], ["M9", 607.740, 45.205], ["M9", 607.740, 48.205],
  ["M9", 647.740, 42.205], ["M9", 647.740, 45.205], ["M9", 647.740, 48.205],
  ["M9", 687.740, 42.205], ["M9", 687.740, 45.205], ["M9", 687.740, 48.205],
  ["M9", 27.740, 62.205], ["M9", 27.740, 65.205], ["M9", 27.740, 68.205],
  ["M9", 67.740, 62.205], ["M9", 67.740, 65.205], ["M9", 67.740, 68.205],
  ["M9", 107.740, 62.205], ["M9", 107.740, 65.205], ["M9", 107.740, 68.205],
  ["M9", 147.740, 62.205], ["M9", 147.740, 65.205], ["M9", 147.740, 68.205],
  ["M9", 187.740, 62.205], ["M9", 187.740, 65.205], ["M9", 187.740, 68.205],
  ["M9", 227.740, 62.205], ["M9", 227.740, 65.205], ["M9", 227.740, 68.205],
  ["M9", 267.740, 62.205], ["M9", 267.740, 65.205], ["M9", 267.740, 68.205],
  ["M9", 307.740, 62.205], ["M9", 307.740, 65.205], ["M9", 307.740, 68.205],
  ["M9", 347.740, 62.205], ["M9", 347.740, 65.205], ["M9", 347.740, 68.205],
  ["M9", 387.740, 62.205], ["M9", 387.740, 65.205], ["M9", 387.740, 68.205],
  ["M9", 427.740, 62.205], ["M9", 427.740, 65.205], ["M9", 427.740, 68.205],
  ["M9", 467.740, 62.205], ["M9", 467.740, 65.205], ["M9", 467.740, 68.205],
  ["M9", 507.740, 62.205], ["M9", 507.740, 65.205], ["M9", 507.740, 68.205],
  ["M9", 547.740, 62.205], ["M9", 547.740, 65.205], ["M9", 547.740, 68.205],
  ["M9", 587.740, 62.205], ["M9", 587.740, 65.205], ["M9", 587.740, 68.205],
  ["M9", 627.740, 62.205], ["M9", 627.740, 65.205], ["M9", 627.740, 68.205],
  ["M9", 667.740, 62.205], ["M9", 667.740, 65.205], ["M9", 667.740, 68.205],
  ["M9", 7.740, 82.205], ["M9", 7.740, 85.205], ["M9", 7.740, 88.205],
  ["M9", 47.740, 82.205], ["M9", 47.740, 85.205], ["M9", 47.740, 88.205],
  ["M9", 87.740, 82.205], ["M9", 87.740, 85.205], ["M9", 87.740, 88.205],
  ["M9", 127.740, 82.205], ["M9", 127.740, 85.205], ["M9", 127.740, 88.205],
  ["M9", 167.740, 82.205], ["M9", 167.740, 85.205], ["M9", 167.740, 88.205],
  ["M9", 207.740, 82.205], ["M9", 207.740, 85.205], ["M9", 207.740, 88.205],
  ["M9", 247.740, 82.205], ["M9", 247.740, 85.205], ["M9", 247.740, 88.205],
  ["M9", 287.740, 82.205], ["M9", 287.740, 85.205], ["M9", 287.740, 88.205],
  ["M9", 327.740, 82.205], ["M9", 327.740, 85.205], ["M9", 327.740, 88.205],
  ["M9", 367.740, 82.205], ["M9", 367.740, 85.205], ["M9", 367.740, 88.205],
  ["M9", 407.740, 82.205], ["M9", 407.740, 85.205], ["M9", 407.740, 88.205],
  ["M9", 447.740, 82.205], ["M9", 447.740, 85.205], ["M9", 447.740, 88.205],
  ["M9", 487.740, 82.205], ["M9", 487.740, 85.205], ["M9", 487.740, 88.205],
  ["M9", 527.740, 82.205], ["M9", 527.740, 85.205], ["M9", 527.740, 88.205],
  ["M9", 567.740, 82.205], ["M9", 567.740, 85.205], ["M9", 567.740, 88.205],
  ["M9", 607.740, 82.205], ["M9", 607.740, 85.205], ["M9", 607.740, 88.205],
  ["M9", 647.740, 82.205], ["M9", 647.740, 85.205], ["M9", 647.740, 88.205],
  ["M9", 687.740, 82.205], ["M9", 687.740, 85.205], ["M9", 687.740, 88.205],
  ["M9", 27.740, 102.205], ["M9", 27.740, 105.205], ["M9", 27.740, 108.205],
  ["M9", 67.740, 102.205], ["M9", 67.740, 105.205], ["M9", 67.740, 108.205],
  ["M9", 107.740, 102.205], ["M9", 107.740, 105.205], ["M9", 107.740, 108.205],
  ["M9", 147.740, 102.205], ["M9", 147.740, 105.205], ["M9", 147.740, 108.205],
  ["M9", 187.740, 102.205], ["M9", 187.740, 105.205], ["M9", 187.740, 108.205],
  ["M9", 227.740, 102.205], ["M9", 227.740, 105.205], ["M9", 227.740, 108.205],
  ["M9", 267.740, 102.205], ["M9", 267.740, 105.205], ["M9", 267.740, 108.205],
  ["M9", 307.740, 102.205], ["M9", 307.740, 105.205], ["M9", 307.740, 108.205],
  ["M9", 347.740, 102.205], ["M9", 347.740, 105.205], ["M9", 347.740, 108.205],
  ["M9", 387.740, 102.205], ["M9", 387.740, 105.205], ["M9", 387.740, 108.205],
  ["M9", 427.740, 102.205], ["M9", 427.740, 105.205], ["M9", 427.740, 108.205],
  ["M9", 467.740, 102.205], ["M9", 467.740, 105.205], ["M9", 467.740, 108.205],
  ["M9", 507.740, 102.205], ["M9", 507.740, 105.205], ["M9", 507.740, 108.205],
  ["M9", 547.740, 102.205], ["M9", 547.740, 105.205], ["M9", 547.740, 108.205],
  ["M9", 587.740, 102.205], ["M9", 587.740, 105.205], ["M9", 587.740, 108.205],
  ["M9", 627.740, 102.205], ["M9", 627.740, 105.205], ["M9", 627.740, 108.205],
  ["M9", 667.740, 102.205], ["M9", 667.740, 105.205], ["M9", 667.740, 108.205],
  ["M9", 7.740, 122.205], ["M9", 7.740, 125.205], ["M9", 7.740, 128.205],
  ["M9", 47.740, 122.205], ["M9", 47.740, 125.205], ["M9", 47.740, 128.205],
  ["M9", 87.740, 122.205], ["M9", 87.740, 125.205], ["M9", 87.740, 128.205],
  ["M9", 127.740, 122.205], ["M9", 127.740, 125.205], ["M9", 127.740, 128.205],
  ["M9", 167.740, 122.205], ["M9", 167.740, 125.205], ["M9", 167.740, 128.205],
  ["M9", 207.740, 122.205], ["M9", 207.740, 125.205], ["M9", 207.740, 128.205],
  ["M9", 247.740, 122.205], ["M9", 247.740, 125.205], ["M9", 247.740, 128.205],
  ["M9", 287.740, 122.205], ["M9", 287.740, 125.205], ["M9", 287.740, 128.205],
  ["M9", 327.740, 122.205], ["M9", 327.740, 125.205], ["M9", 327.740, 128.205],
  ["M9", 367.740, 122.205], ["M9", 367.740, 125.205], ["M9", 367.740, 128.205],
  ["M9", 407.740, 122.205], ["M9", 407.740, 125.205], ["M9", 407.740, 128.205],
  ["M9", 447.740, 122.205], ["M9", 447.740, 125.205], ["M9", 447.740, 128.205],
  ["M9", 487.740, 122.205], ["M9", 487.740, 125.205], ["M9", 487.740, 128.205],
  ["M9", 527.740, 122.205], ["M9", 527.740, 125.205], ["M9", 527.740, 128.205],
  ["M9", 567.740, 122.205], ["M9", 567.740, 125.205], ["M9", 567.740, 128.205],
  ["M9", 607.740, 122.205], ["M9", 607.740, 125.205], ["M9", 607.740, 128.205],
  ["M9", 647.740, 122.205], ["M9", 647.740, 125.205], ["M9", 647.740, 128.205],
  ["M9", 687.740, 122.205], ["M9", 687.740, 125.205], ["M9", 687.740, 128.205],
]
sources.VSS = [
  ["M9", 24.540, 2.205], ["M9", 24.540, 5.205], ["M9", 24.540, 8.205],
  ["M9", 64.540, 2.205], ["M9", 64.540, 5.205], ["M9", 64.540, 8.205],
  ["M9", 104.540, 2.205], ["M9", 104.540, 5.205], ["M9", 104.540, 8.205],
  ["M9", 144.540, 2.205], ["M9", 144.540, 5.205], ["M9", 144.540, 8.205],
  ["M9", 184.540, 2.205], ["M9", 184.540, 5.205], ["M9", 184.540, 8.205],
  ["M9", 224.540, 2.205], ["M9", 224.540, 5.205], ["M9", 224.540, 8.205],
  ["M9", 264.540, 2.205], ["M9", 264.540, 5.205], ["M9", 264.540, 8.205],
  ["M9", 304.540, 2.205], ["M9", 304.540, 5.205], ["M9", 304.540, 8.205],
  ["M9", 344.540, 2.205], ["M9", 344.540, 5.205], ["M9", 344.540, 8.205],
  ["M9", 384.540, 2.205], ["M9", 384.540, 5.205], ["M9", 384.540, 8.205],
  ["M9", 424.540, 2.205], ["M9", 424.540, 5.205], ["M9", 424.540, 8.205],
  ["M9", 464.540, 2.205], ["M9", 464.540, 5.205], ["M9", 464.540, 8.205],
  ["M9", 504.540, 2.205], ["M9", 504.540, 5.205], ["M9", 504.540, 8.205],
  ["M9", 544.540, 2.205], ["M9", 544.540, 5.205], ["M9", 544.540, 8.205],
  ["M9", 584.540, 2.205], ["M9", 584.540, 5.205], ["M9", 584.540, 8.205],
  ["M9", 624.540, 2.205], ["M9", 624.540, 5.205], ["M9", 624.540, 8.205],
  ["M9", 664.540, 2.205], ["M9", 664.540, 5.205], ["M9", 664.540, 8.205],
  ["M9", 4.540, 22.205], ["M9", 4.540, 25.205], ["M9", 4.540, 28.205],
  ["M9", 44.540, 22.205], ["M9", 44.540, 25.205], ["M9", 44.540, 28.205],
  ["M9", 84.540, 22.205], ["M9", 84.540, 25.205], ["M9", 84.540, 28.205],
  ["M9", 124.540, 22.205], ["M9", 124.540, 25.205], ["M9", 124.540, 28.205],
  ["M9", 164.540, 22.205], ["M9", 164.540, 25.205], ["M9", 164.540, 28.205],
  ["M9", 204.540, 22.205], ["M9", 204.540, 25.205], ["M9", 204.540, 28.205],
  ["M9", 244.540, 22.205], ["M9", 244.540, 25.205], ["M9", 244.540, 28.205],
  ["M9", 284.540, 22.205], ["M9", 284.540, 25.205], ["M9", 284.540, 28.205],
  ["M9", 324.540, 22.205], ["M9", 324.540, 25.205], ["M9", 324.540, 28.205],
  ["M9", 364.540, 22.205], ["M9", 364.540, 25.205], ["M9", 364.540, 28.205],
  ["M9", 404.540, 22.205], ["M9", 404.540, 25.205], ["M9", 404.540, 28.205],
  ["M9", 444.540, 22.205], ["M9", 444.540, 25.205], ["M9", 444.540, 28.205],
  ["M9", 484.540, 22.205], ["M9", 484.540, 25.205], ["M9", 484.540, 28.205],
  ["M9", 524.540, 22.205], ["M9", 524.540, 25.205], ["M9", 524.540, 28.205],
  ["M9", 564.540, 22.205], ["M9", 564.540, 25.205], ["M9", 564.540, 28.205],
  ["M9", 604.540, 22.205], ["M9", 604.540, 25.205], ["M9", 604.540, 28.205],
  ["M9", 644.540, 22.205], ["M9", 644.540, 25.205], ["M9", 644.540, 28.205],
  ["M9", 684.540, 22.205], ["M9", 684.540, 25.205], ["M9", 684.540, 28.205],
  ["M9", 24.540, 42.205], ["M9", 24.540, 45.205], ["M9", 24.540, 48.205],
  ["M9", 64.540, 42.205], ["M9", 64.540, 45.205], ["M9", 64.540, 48.205],
  ["M9", 104.540, 42.205], ["M9", 104.540, 45.205], ["M9", 104.540, 48.205],
  ["M9", 144.540, 42.205], ["M9", 144.540, 45.205], ["M9", 144.540, 48.205],
  ["M9", 184.540, 42.205], ["M9", 184.540, 45.205], ["M9", 184.540, 48.205],
  ["M9", 224.540, 42.205], ["M9", 224.540, 45.205], ["M9", 224.540, 48.205],
  ["M9", 264.540, 42.205], ["M9", 264.540, 45.205], ["M9", 264.540, 48.205],
  ["M9", 304.540, 42.205], ["M9", 304.540, 45.205], ["M9", 304.540, 48.205],
  ["M9", 344.540, 42.205], ["M9", 344.540, 45.205], ["M9", 344.540, 48.205],
  ["M9", 384.540, 42.205], ["M9", 384.540, 45.205], ["M9", 384.540, 48.205],
  ["M9", 424.540, 42.205], ["M9", 424.540, 45.205], ["M9", 424.540, 48.205],
  ["M9", 464.540, 42.205], ["M9", 464.540, 45.205], ["M9", 464.540, 48.205],
  ["M9", 504.540, 42.205], ["M9", 504.540, 45.205], ["M9", 504.540, 48.205],
  ["M9", 544.540, 42.205], ["M9", 544.540, 45.205], ["M9", 544.540, 48.205],
  ["M9", 584.540, 42.205], ["M9", 584.540, 45.205], ["M9", 584.540, 48.205],
  ["M9", 624.540, 42.205], ["M9", 624.540, 45.205], ["M9", 624.540, 48.205],
  ["M9", 664.540, 42.205], ["M9", 664.540, 45.205], ["M9", 664.540, 48.205],
  ["M9", 4.540, 62.205], ["M9", 4.540, 65.205], ["M9", 4.540, 68.205],
  ["M9", 44.540, 62.205], ["M9", 44.540, 65.205], ["M9", 44.540, 68.205],
  ["M9", 84.540, 62.205], ["M9", 84.540, 65.205], ["M9", 84.540, 68.205],
  ["M9", 124.540, 62.205], ["M9", 124.540, 65.205], ["M9", 124.540, 68.205],
  ["M9", 164.540, 62.205], ["M9", 164.540, 65.205], ["M9", 164.540, 68.205],
  ["M9", 204.540, 62.205], ["M9", 204.540, 65.205], ["M9", 204.540, 68.205],
  ["M9", 244.540, 62.205], ["M9", 244.540, 65.205], ["M9", 244.540, 68.205],
  ["M9", 284.540, 62.205], ["M9", 284.540, 65.205], ["M9", 284.540, 68.205],
  ["M9", 324.540, 62.205], ["M9", 324.540, 65.205], ["M9", 324.540, 68.205],
  ["M9", 364.540, 62.205], ["M9", 364.540, 65.205], ["M9", 364.540, 68.205],
  ["M9", 404.540, 62.205], ["M9", 404.540, 65.205], ["M9", 404.540, 68.205],
  ["M9", 444.540, 62.205], ["M9", 444.540, 65.205], ["M9", 444.540, 68.205],
  ["M9", 484.540, 62.205], ["M9", 484.540, 65.205], ["M9", 484.540, 68.205],
  ["M9", 524.540, 62.205], ["M9", 524.540, 65.205], ["M9", 524.540, 68.205],
  ["M9", 564.540, 62.205], ["M9", 564.540, 65.205], ["M9", 564.540, 68.205],
  ["M9", 604.540, 62.205], ["M9", 604.540, 65.205], ["M9", 604.540, 68.205],
  ["M9", 644.540, 62.205], ["M9", 644.540, 65.205], ["M9", 644.540, 68.205],
  ["M9", 684.540, 62.205], ["M9", 684.540, 65.205], ["M9", 684.540, 68.205],
  ["M9", 24.540, 82.205], ["M9", 24.540, 85.205], ["M9", 24.540, 88.205],
  ["M9", 64.540, 82.205], ["M9", 64.540, 85.205], ["M9", 64.540, 88.205],
  ["M9", 104.540, 82.205], ["M9", 104.540, 85.205], ["M9", 104.540, 88.205],
  ["M9", 144.540, 82.205], ["M9", 144.540, 85.205], ["M9", 144.540, 88.205],
  ["M9", 184.540, 82.205], ["M9", 184.540, 85.205], ["M9", 184.540, 88.205],
  ["M9", 224.540, 82.205], ["M9", 224.540, 85.205], ["M9", 224.540, 88.205],
  ["M9", 264.540, 82.205], ["M9", 264.540, 85.205], ["M9", 264.540, 88.205],
  ["M9", 304.540, 82.205], ["M9", 304.540, 85.205], ["M9", 304.540, 88.205],
  ["M9", 344.540, 82.205], ["M9", 344.540, 85.205], ["M9", 344.540, 88.205],
  ["M9", 384.540, 82.205], ["M9", 384.540, 85.205], ["M9", 384.540, 88.205],
  ["M9", 424.540, 82.205], ["M9", 424.540, 85.205], ["M9", 424.540, 88.205],
  ["M9", 464.540, 82.205], ["M9", 464.540, 85.205], ["M9", 464.540, 88.205],
  ["M9", 504.540, 82.205], ["M9", 504.540, 85.205], ["M9", 504.540, 88.205],
  ["M9", 544.540, 82.205], ["M9", 544.540, 85.205], ["M9", 544.540, 88.205],
  ["M9", 584.540, 82.205], ["M9", 584.540, 85.205], ["M9", 584.540, 88.205],
  ["M9", 624.540, 82.205], ["M9", 624.540, 85.205], ["M9", 624.540, 88.205],
  ["M9", 664.540, 82.205], ["M9", 664.540, 85.205], ["M9", 664.540, 88.205],
  ["M9", 4.540, 102.205], ["M9", 4.540, 105.205], ["M9", 4.540, 108.205],
  ["M9", 44.540, 102.205], ["M9", 44.540, 105.205], ["M9", 44.540, 108.205],
  ["M9", 84.540, 102.205], ["M9", 84.540, 105.205], ["M9", 84.540, 108.205],
  ["M9", 124.540, 102.205], ["M9", 124.540, 105.205], ["M9", 124.540, 108.205],
  ["M9", 164.540, 102.205], ["M9", 164.540, 105.205], ["M9", 164.540, 108.205],
  ["M9", 204.540, 102.205], ["M9", 204.540, 105.205], ["M9", 204.540, 108.205],
  ["M9", 244.540, 102.205], ["M9", 244.540, 105.205], ["M9", 244.540, 108.205],
  ["M9", 284.540, 102.205], ["M9", 284.540, 105.205], ["M9", 284.540, 108.205],
  ["M9", 324.540, 102.205], ["M9", 324.540, 105.205], ["M9", 324.540, 108.205],
  ["M9", 364.540, 102.205], ["M9", 364.540, 105.205], ["M9", 364.540, 108.205],
  ["M9", 404.540, 102.205], ["M9", 404.540, 105.205], ["M9", 404.540, 108.205],
  ["M9", 444.540, 102.205], ["M9", 444.540, 105.205], ["M9", 444.540, 108.205],
  ["M9", 484.540, 102.205], ["M9", 484.540, 105.205], ["M9", 484.540, 108.205],
  ["M9", 524.540, 102.205], ["M9", 524.540, 105.205], ["M9", 524.540, 108.205],
  ["M9", 564.540, 102.205], ["M9", 564.540, 105.205], ["M9", 564.540, 108.205],
  ["M9", 604.540, 102.205], ["M9", 604.540, 105.205], ["M9", 604.540, 108.205],
  ["M9", 644.540, 102.205], ["M9", 644.540, 105.205], ["M9", 644.540, 108.205],
  ["M9", 684.540, 102.205], ["M9", 684.540, 105.205], ["M9", 684.540, 108.205],
  ["M9", 24.540, 122.205], ["M9", 24.540, 125.205], ["M9", 24.540, 128.205],
  ["M9", 64.540, 122.205], ["M9", 64.540, 125.205], ["M9", 64.540, 128.205],
  ["M9", 104.540, 122.205], ["M9", 104.540, 125.205], ["M9", 104.540, 128.205],
  ["M9", 144.540, 122.205], ["M9", 144.540, 125.205], ["M9", 144.540, 128.205],
  ["M9", 184.540, 122.205], ["M9", 184.540, 125.205], ["M9", 184.540, 128.205],
  ["M9", 224.540, 122.205], ["M9", 224.540, 125.205], ["M9", 224.540, 128.205],
  ["M9", 264.540, 122.205], ["M9", 264.540, 125.205], ["M9", 264.540, 128.205],
  ["M9", 304.540, 122.205], ["M9", 304.540, 125.205], ["M9", 304.540, 128.205],
  ["M9", 344.540, 122.205], ["M9", 344.540, 125.205], ["M9", 344.540, 128.205],
  ["M9", 384.540, 122.205], ["M9", 384.540, 125.205], ["M9", 384.540, 128.205],
  ["M9", 424.540, 122.205], ["M9", 424.540, 125.205], ["M9", 424.540, 128.205],
  ["M9", 464.540, 122.205], ["M9", 464.540, 125.205], ["M9", 464.540, 128.205],
  ["M9", 504.540, 122.205], ["M9", 504.540, 125.205], ["M9", 504.540, 128.205],
  ["M9", 544.540, 122.205], ["M9", 544.540, 125.205], ["M9", 544.540, 128.205],
  ["M9", 584.540, 122.205], ["M9", 584.540, 125.205], ["M9", 584.540, 128.205],
  ["M9", 624.540, 122.205], ["M9", 624.540, 125.205], ["M9", 624.540, 128.205],
  ["M9", 664.540, 122.205], ["M9", 664.540, 125.205], ["M9", 664.540, 128.205],
]
