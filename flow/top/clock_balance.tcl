# Top clock tap balance

# Read the lanes' insertion delay from a view, a table over the clock pin's slew
proc read_lane_view {corner} {
  set view [open $::env(LANE_VIEWS)/eis_lane_$corner.lib]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    utl::error FLW 950 "The lane's $corner view has no clock tree path."
  }
  set values [split $values ,]
  set slews [lrepeat [llength $values] 0.0]
  if {$template ne "scalar"} {
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
    regexp $pattern $text -> slews
    set slews [split $slews ,]
  }
  set ::lane_slews($corner) $slews
  set ::lane_values($corner) $values
}

# The corners of the session, slow first: the trunk is balanced at the slow one, the taps at all
set ::balance_corners $::env(CORNERS)
foreach corner $::balance_corners {
  read_lane_view $corner
}
set ::slow_corner [lindex $::balance_corners 0]

# Look up the lane's insertion delay at a clock pin's slew
proc lane_latency {corner slew} {
  set slews $::lane_slews($corner)
  set values $::lane_values($corner)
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
foreach corner $::balance_corners {
  puts "Clock balance: lane insertion delay [format %.1f [lane_latency $corner 0.0]] ps at a sharp edge, from the $corner view"
}

# The latest rising clock arrival at a pin in one corner
# With several corners loaded, a pin's arrival property is the slow one's, so each corner is read on its own.
proc corner_arrival {pin corner} {
  sta::redirect_string_begin
  sta::report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> value]} {
    utl::error FLW 951 "No rising clock arrival at [get_full_name $pin] in the $corner corner: $text"
  }
  return $value
}

# The clock slew at a pin in one corner
proc corner_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set text [sta::Vertex_slew_scenes_string $vertex rise [list [sta::find_scene $corner]] max 0 3]
  if {![regexp {^\s*([-0-9.]+)} $text -> value]} {
    utl::error FLW 952 "No slew at [get_full_name $pin] in the $corner corner: $text"
  }
  return $value
}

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

# Time a tap at the slow corner: registers by their mean arrival, a lane by its pin plus its insertion delay
proc tap_arrival {tap} {
  set block [ord::get_db_block]
  lassign $tap name kind target
  if {$kind eq "lane"} {
    set pin [sta::find_pin $target/clk]
    return [expr {[get_property $pin arrival_max_rise] + [lane_latency $::slow_corner [get_property $pin slew_max_rise]]}]
  }
  set total 0.0
  set pins [tap_sinks $tap]
  foreach pin $pins {
    set total [expr {$total + [get_property [sta::find_pin $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# The register clock pins that a tap drives
proc tap_sinks {tap} {
  set block [ord::get_db_block]
  lassign $tap name kind target
  if {$kind eq "gate"} {
    set net [[[$block findInst $target] findITerm GCLK] getNet]
  } else {
    set net [[[$block findInst $name] findITerm Y] getNet]
  }
  return [sinks_below $net]
}

# Time a tap in every corner
# A register tap is its registers' mean arrival when it was first timed, moved by as much as the tap's
# output has moved since; a lane is its pin plus its insertion delay in that corner's view.
proc tap_corner_arrivals {tap} {
  lassign $tap name kind target
  set arrivals {}
  foreach corner $::balance_corners {
    if {$kind eq "lane"} {
      set pin [sta::find_pin $target/clk]
      lappend arrivals [expr {[corner_arrival $pin $corner] + [lane_latency $corner [corner_slew $pin $corner]]}]
      continue
    }
    set output [corner_arrival [sta::find_pin $name/Y] $corner]
    if {![info exists ::tap_offset($name,$corner)]} {
      set total 0.0
      set pins [tap_sinks $tap]
      foreach pin $pins {
        set total [expr {$total + [corner_arrival [sta::find_pin $pin] $corner]}]
      }
      set ::tap_offset($name,$corner) [expr {$total / max(1, [llength $pins]) - $output}]
    }
    lappend arrivals [expr {$output + $::tap_offset($name,$corner)}]
  }
  return $arrivals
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

# Delay a tap's input by one buffer, and return the buffer
proc delay_tap {name {cell BUFx4_ASAP7_75t_R}} {
  insert_buffer -buffer_cell $cell -load_pins [sta::find_pin $name/A] \
    -buffer_name ${name}_delay -net_name ${name}_delay
  estimate_parasitics -placement
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

# Take a buffer back out of a tap's input
proc undelay_tap {name buffer} {
  if {[llength [get_cells -quiet $buffer]] != 1 || ![string match ${name}_delay* $buffer]} {
    utl::error FLW 953 "Clock balance: no delay buffer $buffer on $name to take back."
  }
  remove_buffers $buffer
  estimate_parasitics -placement
}

# How far a tap lies from the targets, in the corner where it lies furthest
# A lane is judged at the slow corner alone, where its links' setup binds.
proc tap_miss {arrivals {kind registers}} {
  set miss 0.0
  foreach arrival $arrivals target $::tap_targets corner $::balance_corners {
    if {$kind eq "lane" && $corner ne $::slow_corner} {
      continue
    }
    set miss [expr {max($miss, abs($target - $arrival))}]
  }
  return $miss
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

# Delay each early tap toward the latest one, the register taps in every corner at once
# Balanced at the slow corner alone, the taps near the root, which are mostly delay buffers, came
# 35 ps before those at the trunk's ends at the fast corner, whose delay is more wire (T46: the register
# taps' mean arrivals 279 to 314 ps estimated, 262 to 316 ps at sign-off). A buffer's delay shrinks more
# from the slow corner to the fast one than a wire's, and more in RVT than in LVT, so each step takes the
# buffer that brings the tap nearest the latest arrival of each corner in the corner where it is
# furthest, and the tap stops where no buffer brings it nearer. The lanes are judged at the slow corner
# alone, where their links' setup binds: judged at both, they came up to 33 ps early there, and the
# repairs put in about 900 buffers and hold cells more (T47).
set arrivals [dict create]
foreach tap $::clock_taps {
  dict set arrivals [lindex $tap 0] [tap_corner_arrivals $tap]
}
set ::tap_targets {}
foreach corner $::balance_corners {
  set latest 0.0
  foreach tap $::clock_taps {
    if {$corner ne $::slow_corner && [lindex $tap 1] eq "lane"} {
      continue
    }
    set values [dict get $arrivals [lindex $tap 0]]
    set latest [expr {max($latest, [lindex $values [lsearch -exact $::balance_corners $corner]])}]
  }
  lappend ::tap_targets $latest
}
puts "Clock balance: latest taps at [join [lmap corner $::balance_corners target $::tap_targets {format "%.1f ps %s" $target $corner}] {, }]"
set delay_cells {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
foreach tap $::clock_taps {
  set name [lindex $tap 0]
  set before [dict get $arrivals $name]
  set current $before
  set miss [tap_miss $current [lindex $tap 1]]
  set added 0
  while {$added < 10} {
    set best ""
    foreach cell $delay_cells {
      set buffer [delay_tap $name $cell]
      set trial [tap_corner_arrivals $tap]
      undelay_tap $name $buffer
      set trial_miss [tap_miss $trial [lindex $tap 1]]
      if {$trial_miss < $miss - 0.5 && ($best eq "" || $trial_miss < [lindex $best 1])} {
        set best [list $cell $trial_miss]
      }
    }
    if {$best eq ""} {
      break
    }
    delay_tap $name [lindex $best 0]
    incr added
    set current [tap_corner_arrivals $tap]
    set miss [tap_miss $current [lindex $tap 1]]
  }
  puts [format "Clock balance: %s (%s) from %s to %s ps, %d buffers, %.1f ps from the latest" $name [lindex $tap 1] \
    [join [lmap value $before {format %.1f $value}] /] [join [lmap value $current {format %.1f $value}] /] $added $miss]
}
