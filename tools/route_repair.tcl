# Repair on extracted wires after the detailed route

# Bar the flow's cells
# The stock detailed-route step sets no barred list, and this repair placed an OAI22xp33 at the top (T17).
source $::env(PROJECT_ROOT)/flow/dont_use.tcl

# Even out the routed clock trees
# A leaf routed round a crowded place reached 90 ps of slew at the typical corner, past the 60 allowed.
repair_clock_tree -max_slew 50 -max_skew 25 -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Repair setup against the crosstalk bound first
# With a coupling rules file, setup is timed once with every coupling counted twice, the bound
# for neighbours that switch the other way, and repaired to a margin of its own. Hold is left to
# the next repair, which times it with couplings as extracted.
if {[info exists ::env(ROUTE_XTALK_RULES)] && $::env(ROUTE_XTALK_RULES) ne ""} {
  if {![file readable $::env(ROUTE_XTALK_RULES)]} {
    error "route_repair: no coupling rules file $::env(ROUTE_XTALK_RULES)"
  }
  # Only the failing paths' cells change: T31's round rebuffered 880 ends' paths at once, 3,743 buffers.
  repair_routed_timing -skip_hold -skip_design -setup_margin $::env(ROUTE_XTALK_MARGIN) \
    -extract_args [list -ext_model_file $::env(ROUTE_XTALK_RULES)] -repair_args [list -few_cells]
  puts "Crosstalk repair: setup with couplings doubled"
  report_worst_slack -max
}

# Repair hold against the crosstalk bound
# With a second rules file, hold is timed once with the couplings left out, the bound for neighbours
# that switch the same way, and repaired to a margin of its own.
if {[info exists ::env(ROUTE_XTALK_HOLD_RULES)] && $::env(ROUTE_XTALK_HOLD_RULES) ne ""} {
  if {![file readable $::env(ROUTE_XTALK_HOLD_RULES)]} {
    error "route_repair: no coupling rules file $::env(ROUTE_XTALK_HOLD_RULES)"
  }
  repair_routed_timing -skip_design -setup_margin 0 -hold_margin $::env(ROUTE_XTALK_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(ROUTE_XTALK_HOLD_RULES)]
  puts "Crosstalk repair: hold without couplings"
  report_worst_slack -min
}

# Keep slews under a level's own limit in the last repair
if {[info exists ::env(ROUTE_MAX_SLEW)] && $::env(ROUTE_MAX_SLEW) ne ""} {
  set_max_transition $::env(ROUTE_MAX_SLEW) [current_design]
}

# Repair setup and hold once more on extracted parasitics
# The estimates before routing miss a few picoseconds on each path, so this restores the margins.
# The flow drops its own margins before this step, so the level passes its margins under names of its own.
set setup_margin 0
if {[info exists ::env(ROUTE_SETUP_MARGIN)]} {
  set setup_margin $::env(ROUTE_SETUP_MARGIN)
}
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max
report_worst_slack -min
