# Top clock tap balance

# Read the lanes' insertion delay from their slow view, a table over the clock pin's slew
set view [open $::env(LANE_VIEWS)/eis_lane_slow.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
  utl::error FLW 950 "The lane's slow view has no clock tree path."
}
set ::lane_values [split $values ,]
set ::lane_slews [lrepeat [llength $::lane_values] 0.0]
if {$template ne "scalar"} {
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
  regexp $pattern $text -> slews
  set ::lane_slews [split $slews ,]
}

# Look up the lane's insertion delay at a clock pin's slew
proc lane_latency {slew} {
  set slews $::lane_slews
  set values $::lane_values
  set last [expr {[llength $values] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$slew <= [lindex $slews [expr {$i + 1}]]} {
      break
    }
  }
  if {$i == $last} {
    return [lindex $values end]
  }
  set low [lindex $slews $i]
  set high [lindex $slews [expr {$i + 1}]]
  set share [expr {$high > $low ? ($slew - $low) / ($high - $low) : 0.0}]
  return [expr {[lindex $values $i] + $share * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
}
puts "Clock balance: lane insertion delay [format %.1f [lane_latency 0.0]] ps at a sharp edge, from the slow view"

# Find the register clock pins below a net, through the tree's buffers and inverters
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[sinks_below $next]
      }
    } elseif {[regexp {DFF|SDF} $master]} {
      lappend sinks [$inst getName]/CLK
    }
  }
  return $sinks
}

# Time a tap: registers by their mean arrival, a lane by its pin plus its insertion delay
proc tap_arrival {tap} {
  set block [ord::get_db_block]
  lassign $tap name kind target
  if {$kind eq "lane"} {
    set pin [sta::find_pin $target/clk]
    return [expr {[get_property $pin arrival_max_rise] + [lane_latency [get_property $pin slew_max_rise]]}]
  }
  if {$kind eq "gate"} {
    set net [[[$block findInst $target] findITerm GCLK] getNet]
  } else {
    set net [[[$block findInst $name] findITerm Y] getNet]
  }
  set pins [sinks_below $net]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [sta::find_pin $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Time every tap, and return the latest lane and the mean register tap
proc tap_summary {} {
  set lane_latest 0.0
  set register_total 0.0
  set register_taps 0
  foreach tap $::clock_taps {
    set arrival [tap_arrival $tap]
    if {[lindex $tap 1] eq "lane"} {
      set lane_latest [expr {max($lane_latest, $arrival)}]
    } else {
      set register_total [expr {$register_total + $arrival}]
      incr register_taps
    }
  }
  return [list $lane_latest [expr {$register_total / max(1, $register_taps)}]]
}

# Delay a tap's input by one buffer
proc delay_tap {name {cell BUFx4_ASAP7_75t_R}} {
  insert_buffer -buffer_cell $cell -load_pins [sta::find_pin $name/A] \
    -buffer_name ${name}_delay -net_name ${name}_delay
  estimate_parasitics -placement
}

# Delay the register trunk until its taps come with the lanes
estimate_parasitics -placement
set added 0
lassign [tap_summary] lane_latest register_mean
set before $register_mean
while {$added < 16 && $register_mean < $lane_latest - 15.0} {
  delay_tap clock_register_trunk_root
  incr added
  lassign [tap_summary] lane_latest register_mean
}
puts [format "Clock balance: register trunk from %.1f to %.1f ps against lanes at %.1f, %d buffers" \
  $before $register_mean $lane_latest $added]

# Delay each early tap toward the latest one
set arrivals [dict create]
foreach tap $::clock_taps {
  dict set arrivals [lindex $tap 0] [tap_arrival $tap]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
foreach tap $::clock_taps {
  set name [lindex $tap 0]
  set before [dict get $arrivals $name]
  set arrival $before
  set added 0
  while {$added < 8} {
    set step [expr {$added > 0 ? ($arrival - $before) / $added : 30.0}]
    if {$target - $arrival < $step / 2} {
      break
    }
    delay_tap $name
    incr added
    set arrival [tap_arrival $tap]
  }

  # Close the rest with a faster buffer where it is over a quarter of a step
  # A whole step is about 35 ps at the slow corner, so the taps ended up to a step apart (T33).
  if {$added > 0 && $target - $arrival > ($arrival - $before) / $added / 4} {
    delay_tap $name BUFx2_ASAP7_75t_L
    incr added
    set arrival [tap_arrival $tap]
  }
  puts [format "Clock balance: %s (%s) from %.1f to %.1f ps, %d buffers" $name [lindex $tap 1] $before $arrival $added]
}
