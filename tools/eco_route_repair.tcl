# Repair on extracted wires after the ECO's detailed route

# Repair setup and hold once more on the updated kit's extraction
# The repair before routing judges estimated wires, which read the top's corridor nets up to 39 ps
# better than the extraction after the reroute. The logic keeps its form and no cell moves for
# timing, so that the frozen logic stays as it was.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules] \
  -repair_args {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves}
report_worst_slack -max
report_worst_slack -min
