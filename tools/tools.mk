# Tool commands and options

# Threads for every run, pinned so that runs repeat
THREADS ?= 4

# Synthesis
GATESYN ?= gatesyn
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_CMD = $(GATESYN) $(CURDIR)/tools/synth.tcl

# Place and route, through the stock flow
LAYPNR ?= laypnr
LAYPNR_EXE := $(shell command -v $(LAYPNR))
LAYOUT_CMD = $(LAYPNR_EXE) -threads $(THREADS) -no_splash -exit
# The clock tree's skew bound is an option of the place-and-route tool's own, so it rides here.
CTS_SKEW_ARGS = -max_skew 25
ORFS_TOOL_ARGS = OPENROAD_EXE=$(LAYPNR_EXE) NUM_CORES=$(THREADS) CTS_SKEW_ARGS='$(CTS_SKEW_ARGS)' \
  TOP_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/top_global_route.tcl

# Simulation and equivalence
POPPY ?= poppy
EQCHECK ?= eqcheck

# Repair on extracted wires after the ECO's reroute, an option of the place-and-route tool's own
ECO_ROUTED_REPAIR_TCL = $(CURDIR)/tools/eco_route_repair.tcl
