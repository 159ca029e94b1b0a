# Read-back of the top with the lane's hand-off views

set failures {}

# Link the top's netlist with every view
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN_NAME)

# Check that every instance has a timing view
set instances [get_cells *]
set unlinked {}
foreach instance $instances {
  if {[get_property $instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
puts "Instances: [llength $instances], [llength $unlinked] without a timing view"
if {[llength $unlinked] > 0} {
  puts "Unlinked: [join [lrange $unlinked 0 19] {, }]"
  lappend failures "[llength $unlinked] instances have no timing view, such as [lindex $unlinked 0]"
}

# Find the constant outputs of the lane's view
# Pass an output without arcs only where the view ties it, since a tied output has nothing to time.
set file [open $::env(LANE_LIB)]
set view [read $file]
close $file
set tied [dict create]
foreach {match name} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output;\s*same_signal\s*:\s*"[01]"} $view] {
  dict set tied $name 1
}
unset view

# Check the arcs on every pin of each lane
set lanes [get_cells -quiet -filter "ref_name == $::env(LANE_NAME)" *]
puts "Lanes: [llength $lanes] copies of $::env(LANE_NAME)"
if {[llength $lanes] == 0} {
  lappend failures "no copy of $::env(LANE_NAME) in the top"
}
foreach lane $lanes {
  set timed [dict create]
  foreach edge [get_timing_edges -of_objects $lane] {
    dict set timed [get_full_name [get_property $edge from_pin]] 1
    dict set timed [get_full_name [get_property $edge to_pin]] 1
  }
  set pins 0
  set bare {}
  set constant 0
  foreach pin [get_pins -of_objects $lane] {
    incr pins
    if {[dict exists $timed [get_full_name $pin]]} {
      continue
    }
    if {[dict exists $tied [get_property $pin lib_pin_name]]} {
      incr constant
    } else {
      lappend bare [get_full_name $pin]
    }
  }
  puts "Lane [get_full_name $lane]: $pins pins, $constant tied outputs without arcs, [llength $bare] other pins without arcs"
  if {[llength $bare] > 0} {
    lappend failures "[llength $bare] pins of [get_full_name $lane] have no arc, such as [lindex $bare 0]"
  }
}

# Time the top on the views
read_sdc $::env(SDC_FILE)
report_checks -path_delay max -group_path_count 1
report_checks -path_delay max -through [get_pins -of_objects $lanes] -group_path_count 1
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]

# Judge the read-back
foreach failure $failures {
  puts "Failed: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "read-back %s with the lane's views %s: %d lanes linked, setup %.1f ps without parasitics" \
  $::env(DESIGN_NAME) $verdict [llength $lanes] $setup]
if {[llength $failures] > 0} {
  exit 1
}
