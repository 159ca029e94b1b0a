# Top steps after the clock tree

# Delay rst_n into the reset synchronizer
# The input's early budget counts from the main clock's mean arrival, and the synchronizer's flops are
# clocked later than that, so removal misses in shift mode. Hold repair does not treat removal checks.
set reset_pins [get_pins {u_control.u_reset_sync.stage*/RESETN}]
if {[llength $reset_pins] != 2} {
  utl::error FLW 940 "Found [llength $reset_pins] reset pins on the reset synchronizer, not 2."
}
set reset_delay [insert_buffer -buffer_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0] -load_pins $reset_pins \
  -buffer_name reset_delay -net_name reset_delay]
set_dont_touch $reset_delay
puts "Reset delay: [get_full_name $reset_delay] before [llength $reset_pins] synchronizer pins"

# Repair as at every level
source $::env(PROJECT_ROOT)/flow/cts_repair.tcl
