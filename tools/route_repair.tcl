# Repair on extracted wires after the detailed route

# Bar the flow's cells
# The stock detailed-route step sets no barred list, and this repair placed an OAI22xp33 at the top (T17).
source $::env(PROJECT_ROOT)/flow/dont_use.tcl

# Even out the routed clock trees
# A leaf routed round a crowded place reached 90 ps of slew at the typical corner, past the 60 allowed.
repair_clock_tree -max_slew 50 -max_skew 25 -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Repair setup against the crosstalk bound
# With a coupling rules file, setup is timed with every coupling counted twice, the bound for
# neighbours that switch the other way, and repaired to a margin of its own. The failing paths'
# cells are sized first, and the rest rebuilt and sized without new buffers: a full repair
# rebuffered the paths of 880 ends at once, 3,743 buffers (T31), and after sizing still 4,952 for a
# miss of 8 ps (T40). Every net is extracted exactly, since a quick extraction grounds the couplings
# of nets with slack: a configuration link that it read with 111.8 ps missed the bound (T41).
proc repair_xtalk_setup {} {
  if {![info exists ::env(ROUTE_XTALK_RULES)] || $::env(ROUTE_XTALK_RULES) eq ""} {
    return
  }
  if {![file readable $::env(ROUTE_XTALK_RULES)]} {
    error "route_repair: no coupling rules file $::env(ROUTE_XTALK_RULES)"
  }
  set extract [list -ext_model_file $::env(ROUTE_XTALK_RULES) -exact]
  repair_routed_timing -skip_hold -skip_design -setup_margin $::env(ROUTE_XTALK_MARGIN) \
    -extract_args $extract -repair_args [list -few_cells]
  repair_routed_timing -skip_hold -skip_design -setup_margin $::env(ROUTE_XTALK_MARGIN) \
    -extract_args $extract -repair_args [list -skip_buffering]
  puts "Crosstalk repair: setup with couplings doubled"
  report_worst_slack -max
}

# Repair hold against the crosstalk bound
# With a second rules file, hold is timed with the couplings left out, the bound for neighbours
# that switch the same way, and repaired to a margin of its own.
proc repair_xtalk_hold {} {
  if {![info exists ::env(ROUTE_XTALK_HOLD_RULES)] || $::env(ROUTE_XTALK_HOLD_RULES) eq ""} {
    return
  }
  if {![file readable $::env(ROUTE_XTALK_HOLD_RULES)]} {
    error "route_repair: no coupling rules file $::env(ROUTE_XTALK_HOLD_RULES)"
  }
  repair_routed_timing -skip_design -setup_margin 0 -hold_margin $::env(ROUTE_XTALK_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(ROUTE_XTALK_HOLD_RULES)]
  puts "Crosstalk repair: hold without couplings"
  report_worst_slack -min
}

repair_xtalk_setup
repair_xtalk_hold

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

# Meet the crosstalk bound again after the last repair
# That repair routes again and can couple a link that met the bound: a fill link missed it by
# 38.2 ps after the rounds above had met it (T43).
repair_xtalk_setup
repair_xtalk_hold
