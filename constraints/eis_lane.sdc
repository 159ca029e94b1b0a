# Lane partition constraints

# Select the mode
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}

# Main clock
set clk_period 1000.0
if {$mode eq "shift"} {
  set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold the scan enable per mode
# The flow leaves scan_en free so that placement and repair see shift paths too.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tile-cache banks have a typical view only, so their arcs carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
# The lane's abstract is written without the driving cell, so that the top does not count it twice.
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Link budgets from the top
# Each link takes one cycle from a top register to a lane register, up to about 550 um for lane 3.
# At the slow corner the top's clock-to-output (about 60 ps) and a repeated wire of 550 um
# (about 0.8 ps/um) take about 500 ps, and 50 ps more is kept for the top's own skew.
# That is 55% of the cycle outside the lane. The lane registers its inputs at its edge and drives
# its outputs straight from registers, so its own 45% less uncertainty is ample in both directions.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set link_budget [expr {0.55 * $clk_period}]

# Hold budget of the links
# Each link's input arrives at least 30 ps after the lane's mean clock arrival at the fast corner.
# With a budget of 0 the lane padded every input with hold cells, four times over, although the top's
# links then met hold at the lane's pins with 64 ps or more to spare (T30, func mode, fast corner).
set link_hold_budget 30
set link_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_en scan_in*}]]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min $link_hold_budget $link_inputs
set link_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Scan ports
set_input_delay {*}$outside -max $link_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $link_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Cut the scan outputs in func mode
# There scan_out repeats a functional register that nothing outside samples.
if {$mode eq "func"} {
  set_false_path -to [get_ports scan_out*]
}

# Give shift paths the ten main cycles of a shift in the flow
# The flow keeps scan_en free at the 1 ns clock so that repair sees shift paths.
# Their setup then counts over 10 ns, as in shift mode, and their hold stays at the same edge.
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports {scan_en scan_in*}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en scan_in*}]
  set_multicycle_path -setup 10 -to [get_ports scan_out*]
  set_multicycle_path -hold 9 -to [get_ports scan_out*]
}
