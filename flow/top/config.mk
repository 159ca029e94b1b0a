# Top-level layout settings

export DESIGN_NAME = grassquit_eis
export DESIGN_NICKNAME = grassquit_eis
export PLATFORM = asap7

# Netlist and constraints from synthesis
export SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc

# Libraries at the slow corner, with the memories and the placed lane
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export LANE_VIEWS = $(WORK_HOME)/../eis_lane/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(LANE_VIEWS)/eis_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(LANE_VIEWS)/eis_lane_slow.lib
export ADDITIONAL_GDS = $(WORK_HOME)/../eis_lane/final/eis_lane.gds

# Slow and fast corners, each with the lane's own view, for hold at the fast one
export CORNERS = slow fast
export MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_VIEWS)/eis_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(LANE_VIEWS)/eis_lane_fast.lib

# Outline from the synthesized area and the lane's size
include $(RESULTS_DIR)/outline.mk

# Floorplan
export FLOORPLAN_DIR = $(PROJECT_ROOT)/flow/top
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOORPLAN_DIR)/pdn.tcl

# Routing layers: M7 runs north-south over the lanes, M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
# At 0.55 the fill engine's logic spread and its worst path ended the global route 12 ps short (T18);
# at 0.60 and 0.65 the stage ended at +33 and +19 ps (T19, T20).
export PLACE_DENSITY = 0.60
# Link registers stand where the data flow puts them during global placement (see the specification,
# Floorplan), and are freed before the scan chains are stitched.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/top/place_anchors.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/top/place_release.tcl
export SCAN_CHAINS = 16
export SCAN_CHAIN_FIRST = 32

# Repair
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/top/place_hold.tcl
export TNS_END_PERCENT = 100
# Aim past the clock before routing: the routed wires cost the long links across the corridor more
# than the estimates do. The crosstalk round after routing repairs the links with their couplings
# counted twice, so 20 ps serve here.
export SETUP_SLACK_MARGIN = 20
# The repairs before routing pad hold to 5 ps. The repairs on extracted wires after routing keep
# 10 ps, which covers the 8 ps by which flat timing read the AXI inputs into the fill engine worse
# than the top's own sign-off did (T23). With 15 ps before routing, T30 added 2,000 hold cells
# at the global route alone.
export HOLD_SLACK_MARGIN = 5

# Clock tree
# A trunk along the corridor feeds a tap at each lane's clock pin and at each register group.
# The tree builder builds the groups' trees below their taps, and the taps are then balanced
# to the lanes' insertion delay. The stock repair after the tree is skipped; the hook repairs
# with the port budgets counted from the tree.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/top/clock_trunk.tcl
# Clock gates' taps at their trunk nodes, for the many gates that synthesis infers (runs/T49.rst)
export CLOCK_GATE_TAPS_AT_NODES = 0
export CLOCK_BALANCE_TCL = $(PROJECT_ROOT)/flow/top/clock_balance.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/top/post_cts.tcl
export PROJECT_SDC = $(PROJECT_ROOT)/constraints/grassquit_eis.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_repair.tcl
# The repair on extracted wires keeps 10 ps of hold: at 20 it could not raise the worst end and
# undid both its rounds (T24).
export ROUTE_HOLD_MARGIN = 10
# Keep setup margin through the last repair: its own extraction read 4 to 6 ps where sign-off read -0.9 ps.
export ROUTE_SETUP_MARGIN = 15
# Repair the long links against the crosstalk bound, before and after the last repair
# The corridor's buses run on neighbouring tracks for hundreds of microns, so most of a link's
# capacitance is coupling. Setup is repaired with every coupling counted twice (the rules file
# is written at the route step by scripts/coupling_rules.py); 20 ps covers the lane's side of a link.
export ROUTE_XTALK_RULES = $(WORK_HOME)/rules/rcx_couplings_x2.rules
export ROUTE_XTALK_MARGIN = 20
# Hold is then repaired with the couplings left out. Flat timing read a scan input's hold 8.6 ps
# worse than the top alone did, and the bound took 11.3 ps more (T27), so the margin is 10 ps.
export ROUTE_XTALK_HOLD_RULES = $(WORK_HOME)/rules/rcx_couplings_x0.rules
export ROUTE_XTALK_HOLD_MARGIN = 10
# Keep slews 10 ps under the library's 320 ps in the last repair: sign-off's extraction read a hold
# buffer's output at 321.7 ps where the repair's own had left it within the limit (T29).
export ROUTE_MAX_SLEW = 310

# Final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/top/layer_rc.tcl
