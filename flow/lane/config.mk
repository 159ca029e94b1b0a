# Lane partition layout settings

export DESIGN_NAME = eis_lane
export DESIGN_NICKNAME = eis_lane
export PLATFORM = asap7

# Netlist and constraints from synthesis
export SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc

# Libraries at the slow corner, with the banks
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Slow and fast corners, for hold at the fast one
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline from the synthesized area
include $(RESULTS_DIR)/outline.mk

# Floorplan
export FLOORPLAN_DIR = $(PROJECT_ROOT)/flow/lane
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOORPLAN_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.62
# Pass the run's seed to the placer, since the stock flow gives OR_SEED to the detailed router alone
export GLOBAL_PLACEMENT_ARGS = $(if $(OR_SEED),-random_seed $(OR_SEED))
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_CHAIN_FIRST = 0

# Repair
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/dont_use.tcl
export TNS_END_PERCENT = 100
# Aim 30 ps past the clock in every repair, before and after routing. With no margin the lane ended
# 27.6 ps past it (L13b), where the crosstalk bound counts every coupling of the lane's side twice.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 10

# Clock tree
# The stock repair after the tree is skipped; the hook repairs with the port budgets counted from the tree.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_setup.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_repair.tcl
export PROJECT_SDC = $(PROJECT_ROOT)/constraints/eis_lane.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built of LVT buffers: its insertion delay sets the top's, and every picosecond of it
# carries the derates twice on the links to the top. Leaves are kept to 16 registers within 40 um,
# since a larger leaf routed round the crowded filter reached 90 ps of slew at the typical corner.
export CTS_ARGS = $(CTS_SKEW_ARGS) -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOORPLAN_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_repair.tcl
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
