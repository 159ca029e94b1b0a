# Top-level constraints

# Select the mode
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}

# Main and ring clocks
set clk_period 1000.0
if {$mode eq "shift"} {
  set clk_period 10000.0
}
set ring_period 10000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# Hold the test controls per mode
# The flow leaves them free so that placement and repair see shift paths too.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging buffer and the mesh stores have a typical view only, so their arcs carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# AXI read port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_budget 450
set_input_delay {*}$outside -max $axi_budget [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set_input_delay {*}$outside -min 0 [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}]
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Sample streams
set sample_budget 400
set_input_delay {*}$outside -max $sample_budget [get_ports sample_ready*]
set_input_delay {*}$outside -min 0 [get_ports sample_ready*]
set_output_delay {*}$outside -max $sample_budget [get_ports {sample_valid* sample_data* sample_last*}]
set_output_delay {*}$outside -min 0 [get_ports {sample_valid* sample_data* sample_last*}]

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_budget 5000
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {ring_rst_n ring_in_*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_rst_n ring_in_*}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan ports
# They carry data only in shift mode, where clk runs at 10 ns. Chain 47 holds the ring domain's flops.
set main_scan_inputs [delete_from_list [get_ports {scan_en scan_mode scan_in*}] [get_ports {scan_in[47]}]]
set main_scan_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[47]}]]
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget $main_scan_inputs
set_input_delay {*}$outside -min 0 $main_scan_inputs
set_output_delay {*}$outside -max $scan_budget $main_scan_outputs
set_output_delay {*}$outside -min 0 $main_scan_outputs
set ring_scan_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[47]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[47]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[47]}]

# Cut the scan data ports in func mode
# There scan_out repeats a functional register that nothing outside samples, and scan_in reaches
# only scan inputs that scan_en deselects. The lane's timing view still holds its scan_in checks.
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# Give main shift paths the ten main cycles of a shift in the flow
# The flow keeps the test controls free at the 1 ns clock so that repair sees shift paths.
# Their setup then counts over 10 ns, as in shift mode, and their hold stays at the same edge.
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from $main_scan_inputs
  set_multicycle_path -hold 9 -from $main_scan_inputs
  set_multicycle_path -setup 10 -to $main_scan_outputs
  set_multicycle_path -hold 9 -to $main_scan_outputs
}

# Repair the main scan inputs' hold with 20 ps more in hand
# Shift mode measures them from another clock reference than the flow, and flat timing
# with the couplings left out read scan_in[37] at -5.3 ps where the top alone read +3.3 ps (T28).
# This budget serves the flow alone; the sign-off modes keep the minimum delay of 0.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -min -20 $main_scan_inputs
}

# Main reset
# rst_n asserts the reset synchronizer asynchronously, so it is bounded by one main cycle and has no hold check.
# In shift mode the synchronizer is bypassed and rst_n is timed as a scan input instead.
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $scan_budget [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
} else {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}

# Ring to main crossings
# The request and its data cross by a four-phase handshake through two-flop synchronizers.
# The data is held stable while the request is high, so each direction needs only a bound of one main cycle
# to arrive before the synchronized request, and no hold check. In shift mode the bound is one shift cycle,
# which scan_en needs to reach the ring domain's flops.
set crossing_bound $clk_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Give the scan controls a shift cycle into the ring domain in the flow
# The crossing bound holds them to one main cycle there in the flow, which left the ring node's 800 scan
# enables 98 ps short after routing and stopped the repair from working on any other path.
if {$mode eq "flow"} {
  set_max_delay [expr {10 * $clk_period}] -ignore_clock_latency -from $main_scan_inputs -to [get_clocks ring_clk]
}
