# Tool commands and options

# Threads for every run, pinned so that runs repeat
THREADS ?= 4

# Synthesis
GATESYN ?= gatesyn
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04
# Inferred clock gates: the fewest register bits behind one, by level (empty: none)
# 32 at the top gives run T51, whose placed top fails the floorplan check; with it, set
# CLOCK_GATE_TAPS_AT_NODES = 1 in flow/top/config.mk.
SYNTH_CLOCK_GATE_MIN_BITS_eis_lane :=
SYNTH_CLOCK_GATE_MIN_BITS_grassquit_eis :=
# Registers left ungated: those whose enables are on in 49 to 90% of the workload's cycles (power
# breakdown of T49), where a gate saves little and its registers' short paths took hold cells, and the
# ring node, on the 100 MHz ring clock, where gates saved a tenth as much and their trees spread that
# clock's registers over 99.9 ps (T50).
SYNTH_CLOCK_GATE_EXCEPT_eis_lane :=
SYNTH_CLOCK_GATE_EXCEPT_grassquit_eis := u_datapath/g_lane*u_walker/coord_* u_datapath/g_lane*u_walker/clamp_* \
  u_datapath/g_lane*u_walker/u_axis_?/position* u_control/u_mesh_evaluator/u_?_divider/remainder* \
  u_control/u_mesh_evaluator/u_?_divider/shift* u_control/u_ring_node/*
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
