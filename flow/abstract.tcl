# Partition views at one corner

# Read the routed partition with this corner's libraries
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)

# Constrain it without drivers, so that the top counts its own
# The tree is built, so the port budgets count from its mean arrival and the model keeps its latency.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(LIB_FILE)].spef
read_spef [file rootname $::env(LIB_FILE)].spef

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(LIB_FILE)

# Write the abstract once, with the slow corner
if {[info exists ::env(LEF_FILE)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}
