# Synthesis with gatesyn

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# Read the slow-corner libraries
# The first file sets the units, so a cell library comes before the macros.
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEF_FILES) {
  read_lef $lef
}

# Bar cells
set_dont_use $::env(DONT_USE_CELLS)

# Give each constant output a tie cell of its own
# The lane's six zero sample bits shared one tie net, which joined four of the top's nets through the lane's layout.
set_tie_cells -per_port

# Keep registers as written
# The sign-off RTL check pairs registers by name, so none is joined, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart for counting
# Logic still crosses the borders, so the kept modules cost no timing.
set_keep_hierarchy -all -across

# Read the design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Price leakage so that SLVT is taken only where a path needs it
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Gate the clocks of registers that share an enable, at the levels that ask for it
# A gate and its tap draw about as much as 15 register clock pins, so small sets are left on their multiplexers.
# The gates' test enables come out tied low; the scan swap joins them to scan_en (flow/scan_swap.tcl).
if {$::env(SYNTH_CLOCK_GATE_MIN_BITS) ne ""} {
  set except {}
  foreach pattern $::env(SYNTH_CLOCK_GATE_EXCEPT) {
    lappend except $pattern
  }
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) -max_bits 100000 -not_behind_gates \
    {*}[expr {[llength $except] ? [list -except $except] : {}}]
}

# Build, keeping the inner stages that guide the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES_DIR)

# Report
report_results
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt

# Write the flat netlist with module paths in the cell names
write_netlist -flat -paths $results/1_2_yosys.v
