# Clock tree and slack report

# Read the stage at one corner
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Extract a routed stage, estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef [file rootname $::env(DESIGN_ODB)]_$::env(CORNER_NAME).spef
  read_spef [file rootname $::env(DESIGN_ODB)]_$::env(CORNER_NAME).spef
} else {
  estimate_parasitics -placement
}

# Sum up the rising arrivals at a group of clock pins
# Arrivals are late ones, so that the spread leaves out the early and late derates.
proc summarize {label pins} {
  if {[llength $pins] == 0} {
    puts [format "%-10s %6d" $label 0]
    return
  }
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $arrivals] $low $mean $high [expr {$high - $low}]]
  return [list $low $mean $high]
}

# Sort the clock pins of registers, memories and partitions
# Registers on other clocks than the first are counted apart.
set main_clock [get_full_name [lindex [all_clocks] 0]]
set registers {}
set other_registers {}
set memories {}
set partitions {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
  set master [get_property [get_property $pin instance] ref_name]
  if {[string match fakeram* $master]} {
    lappend memories $pin
  } elseif {![regexp {DFF|SDF} $master]} {
    lappend partitions $pin
  } elseif {[get_full_name [lindex [get_property $pin clocks] 0]] eq $main_clock} {
    lappend registers $pin
  } else {
    lappend other_registers $pin
  }
}
foreach inst [get_cells -quiet -filter "ref_name == eis_lane"] {
  lappend partitions [get_pins -of_objects $inst -filter "name == clk"]
}

# Report insertion delay and spread at the clock pins
puts "Clock arrival at the $::env(CORNER_NAME) corner, late, in ps ([expr {$routed ? {extracted} : {estimated}}])"
puts [format "%-10s %6s %8s %8s %8s %8s" group pins min mean max spread]
set summary [summarize registers $registers]
summarize other $other_registers
summarize memories $memories
summarize partitions $partitions
lassign $summary low mean high
puts [format "clock tree %s, $main_clock: insertion %.1f ps mean, %.1f to %.1f, register spread %.1f ps" \
  $::env(CORNER_NAME) $mean $low $high [expr {$high - $low}]]

# Report the slack at this corner
puts "slack $::env(CORNER_NAME): setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
