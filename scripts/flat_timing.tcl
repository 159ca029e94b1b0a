# Flat timing across the lanes

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER_NAME)
set label "$mode $corner"
set failures {}

# Read the corner's libraries
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# Link both routed netlists
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier grassquit_eis
set lanes [get_cells -quiet -filter "ref_name == eis_lane" *]
set lane_names [lmap lane $lanes {get_full_name $lane}]
puts "Lanes: [llength $lanes] copies of eis_lane ([join $lane_names {, }])"
if {[llength $lanes] == 0} {
  puts "Failed: no copy of eis_lane in the top"
  exit 1
}

# Read each level's parasitics
read_spef $::env(TOP_SPEF)
foreach name $lane_names {
  read_spef -path $name $::env(LANE_SPEF)
}

# Constrain the mode
# Mark the trees as built, so that the SDC's port budgets follow the registers' clock arrivals.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Check the drivers' parasitics
# Pass a driver without wires only when its net has no load, such as an unused memory output or adder carry.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  lappend failures "the parasitic annotation report could not be read"
  set unannotated 0
  set partial 0
}
set loadless 0
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    lappend missing $name
    continue
  }
  set others 0
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_full_name $other] ne [get_full_name $pin]} {
      incr others
    }
  }
  if {$others == 0} {
    incr loadless
  } else {
    lappend missing $name
  }
}
set listed [expr {$loadless + [llength $missing]}]
puts "Parasitics: $unannotated drivers without wires, $loadless of them without loads, $partial with part of their wires"
if {$listed != $unannotated + $partial} {
  lappend failures "the annotation report names $listed drivers for $unannotated unannotated and $partial partial"
}
if {[llength $missing] > 0} {
  puts "Unannotated drivers with loads: [join [lrange $missing 0 19] {, }]"
  lappend failures "[llength $missing] drivers with loads lack parasitics, such as [lindex $missing 0]"
}

# Check the lane's input nets
# Look for each input's net in the lane's file, since the timer counts the top's driver of such a net as annotated
# by the top's wires alone and does not see a missing lane side.
set file [open $::env(LANE_SPEF)]
set spef [read $file]
close $file
set mapped [dict create]
foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $spef] {
  dict set mapped *$index [string map {\\ {}} $name]
}
set spef_nets [dict create]
foreach {line name} [regexp -all -inline -line {^\*D_NET (\S+)} $spef] {
  if {[dict exists $mapped $name]} {
    set name [dict get $mapped $name]
  }
  dict set spef_nets [string map {\\ {}} $name] 1
}
unset spef
set bare {}
set inputs 0
foreach pin [get_pins -quiet -of_objects [lindex $lanes 0]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  incr inputs
  set port [string map {\\ {}} [get_property $pin name]]
  if {![dict exists $spef_nets $port]} {
    lappend bare $port
  }
}
puts "Lane inputs: $inputs, [llength $bare] without a net in the lane's parasitics"
if {[llength $bare] > 0} {
  lappend failures "[llength $bare] lane inputs have no wires in the lane's parasitics, such as [lindex $bare 0]"
}

# Convert a time to ps
proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Test a path for one lane
proc inside {path_end lane} {
  foreach pin [[$path_end path] pins] {
    if {[sta::is_clock $pin]} {
      continue
    }
    if {![string match "$lane/*" [get_full_name $pin]]} {
      return 0
    }
  }
  return 1
}

# Report each side's slack
set sides {setup max hold min}
foreach {side delay} $sides {
  set negative($side) [expr {[sta::worst_slack_cmd $delay] < 0}]
  set worst($side) [ps [sta::worst_slack_cmd $delay]]
  set total($side) [ps [sta::total_negative_slack_cmd $delay]]
  set failed_ends [dict create]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {[$end slack] < 0} {
      dict set failed_ends [get_full_name [$end endpoint]] 1
    }
  }
  set failing($side) [dict size $failed_ends]
  puts "flat $side $label: worst $worst($side) ps, tns $total($side) ps, $failing($side) failing endpoints"
}

# List the five worst paths
foreach {side delay} $sides {
  set ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  set rank 0
  foreach end [lrange $ends 0 4] {
    incr rank
    puts "flat $side path $rank $label: [ps [$end slack]] ps from [get_full_name [$end startpoint]] to [get_full_name [$end endpoint]]"
  }
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {fanout capacitance slew}
}

# Find the worst inside paths
# Skip a path that leaves a lane and comes back through the top, since it crosses the lane's edge.
foreach {side delay} $sides {
  set inside_slack($side) ""
  foreach name $lane_names {
    set cells [get_cells $name/*]
    set ends [find_timing_paths -path_delay $delay -from $cells -to $cells -group_path_count 50 \
      -endpoint_path_count 1 -sort_by_slack]
    set found 0
    foreach end $ends {
      if {![inside $end $name]} {
        continue
      }
      set slack [ps [$end slack]]
      puts "flat $side inside $name $label: $slack ps from [get_full_name [$end startpoint]] to [get_full_name [$end endpoint]]"
      if {$inside_slack($side) eq "" || $slack < $inside_slack($side)} {
        set inside_slack($side) $slack
      }
      set found 1
      break
    }
    if {!$found} {
      lappend failures "no $side path inside $name among the [llength $ends] worst from it to it"
    }
  }
}

# Find the worst crossing paths
foreach {side delay} $sides {
  set cross_slack($side) ""
  set ends [find_timing_paths -path_delay $delay -through [get_pins -of_objects $lanes] -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    lappend failures "no $side path across a lane's edge"
    continue
  }
  set end [lindex $ends 0]
  set cross_slack($side) [ps [$end slack]]
  puts "flat $side across $label: $cross_slack($side) ps from [get_full_name [$end startpoint]] to [get_full_name [$end endpoint]]"
}

# Judge the session
foreach {side delay} $sides {
  if {$negative($side) || $failing($side) > 0} {
    lappend failures "$side slack $worst($side) ps, $failing($side) failing endpoints"
  }
}
foreach failure $failures {
  puts "Failed: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "flat timing %s %s %s: setup %s ps (tns %s, %d failing), hold %s ps (tns %s, %d failing),\
 inside lanes setup %s hold %s ps, across lane edges setup %s hold %s ps" \
  $mode $corner $verdict $worst(setup) $total(setup) $failing(setup) $worst(hold) $total(hold) $failing(hold) \
  $inside_slack(setup) $inside_slack(hold) $cross_slack(setup) $cross_slack(hold)]
if {[llength $failures] > 0} {
  exit 1
}
