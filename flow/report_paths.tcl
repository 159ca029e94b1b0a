# Worst paths of a placed level

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the slack and the worst paths of each group
report_worst_slack -max
report_tns
check_setup -verbose
report_checks -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 -fields {fanout}
