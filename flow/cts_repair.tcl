# Repair after the clock tree

# Put the memories on the register tree
source $::env(PROJECT_ROOT)/flow/sram_clocks.tcl

# Keep each scan chain within a clock leaf as far as it goes
source $::env(PROJECT_ROOT)/flow/scan_order.tcl

# Read the constraints again with the tree built
# The port budgets then count from the registers' mean clock arrival, through a reference pin.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the level's clock taps, where it has them
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(CLOCK_BALANCE_TCL)
}

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
