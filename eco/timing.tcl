# Slack of a routed level at one corner and mode

# Read the level with the corner's libraries
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)

# Constrain the mode with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extract with the kit's rules, and time with what was written
# The timer sees the extracted wires only once they are read back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# Report the worst ends
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "slack %s %s %s: setup %.1f ps, hold %.1f ps" \
  $::env(LABEL) $::env(SIGNOFF_MODE) $::env(CORNER_NAME) [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
