# Crosstalk bound of a routed level

# Stop on a check that cannot run
proc stop {message} {
  puts "Failed: $message"
  exit 1
}

# Read the session's settings
foreach name {XTALK_LEVEL SIGNOFF_MODE CORNER_NAME COUPLING_FACTOR CORNER_LIBS SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(XTALK_LEVEL)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER_NAME)
set factor $::env(COUPLING_FACTOR)
if {$level ni {lane top flat} || $mode ni {func shift} || $corner ni {slow fast} || ![string is double -strict $factor]} {
  stop "no such session: level $level, mode $mode, corner $corner, factor $factor"
}

# Pick the side and the inputs of the session
# The slow corner is timed for setup and the fast one for hold, each at its own coupling factor.
if {$corner eq "slow"} {
  set side setup
  set delay max
} else {
  set side hold
  set delay min
}
set label "$level $mode $corner x$factor $side"
puts "xtalk session: level $level, mode $mode, corner $corner, coupling factor $factor, $side"
set needed [dict create lane {LANE_NETLIST LANE_SPEF} top {TOP_NETLIST TOP_SPEF} flat {LANE_NETLIST TOP_NETLIST LANE_SPEF TOP_SPEF}]
set files [list $::env(SDC_FILE) {*}$::env(CORNER_LIBS)]
foreach name [dict get $needed $level] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  lappend files $::env($name)
}
set timed_links [expr {$level ne "lane" && $mode eq "func" && $side eq "setup"}]
if {$timed_links} {
  if {![info exists ::env(LINKS_FILE)] || $::env(LINKS_FILE) eq ""} {
    stop "LINKS_FILE is not set"
  }
  lappend files $::env(LINKS_FILE)
}
foreach file $files {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}

# Count the couplings of a parasitics file
# A file without two-node capacitances gives the same delays at every factor, so it stops the session.
proc scan_parasitics {path} {
  set file [open $path]
  fconfigure $file -buffersize 1048576
  set names [dict create]
  set totals [dict create]
  set coupled [dict create]
  set couplings 0
  set grounds 0
  set unparsed 0
  set section ""
  set net ""
  set sum 0.0
  while {[gets $file line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set fields [split $line]
      set word [lindex $fields 0]
      switch -- $word {
        *NAME_MAP - *PORTS - *CONN - *RES - *END {
          set section [string tolower [string range $word 1 end]]
        }
        *CAP {
          set section cap
        }
        *D_NET {
          if {$net ne ""} {
            dict set coupled $net $sum
          }
          set section net
          set net [lindex $fields 1]
          set sum 0.0
          dict set totals $net [lindex $fields 2]
        }
        default {
          if {$section eq "name_map"} {
            dict set names $word [string map {\\ {}} [lindex $fields 1]]
          }
        }
      }
      continue
    }
    if {$section ne "cap" || [string trim $line] eq ""} {
      continue
    }
    set fields [split [string trim $line]]
    if {[llength $fields] == 3 && [string is double -strict [lindex $fields 2]]} {
      incr grounds
    } elseif {[llength $fields] == 4 && [string is double -strict [lindex $fields 3]]} {
      incr couplings
      set sum [expr {$sum + [lindex $fields 3]}]
    } else {
      incr unparsed
    }
  }
  close $file
  if {$net ne ""} {
    dict set coupled $net $sum
  }

  # Key the nets by name, in fF
  set nets [dict create]
  set total_sum 0.0
  set coupled_sum 0.0
  dict for {key total} $totals {
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
    set coupling [dict get $coupled $key]
    dict set nets $name [list [expr {1000.0 * $total}] [expr {1000.0 * $coupling}]]
    set total_sum [expr {$total_sum + $total}]
    set coupled_sum [expr {$coupled_sum + $coupling}]
  }
  puts [format "Couplings: %s: %d nets, %d two-node and %d grounded capacitances, %.1f pF coupled of %.1f pF" \
    [file tail $path] [dict size $nets] $couplings $grounds $coupled_sum $total_sum]
  if {$unparsed > 0} {
    stop "$unparsed lines of the capacitance sections of $path could not be read"
  }
  if {[dict size $nets] == 0} {
    stop "$path holds no net"
  }
  if {$couplings == 0} {
    stop "$path has no coupling capacitance, so no crosstalk can be bounded with it"
  }
  return $nets
}

set parasitics [dict create]
foreach name {TOP_SPEF LANE_SPEF} {
  if {$name in [dict get $needed $level]} {
    dict set parasitics $name [scan_parasitics $::env($name)]
  }
}

# Read the libraries and netlists
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
set lanes {}
set lane_names {}
switch $level {
  lane {
    read_verilog $::env(LANE_NETLIST)
    link_design eis_lane
  }
  top {
    read_verilog $::env(TOP_NETLIST)
    link_design grassquit_eis
  }
  flat {
    read_verilog $::env(LANE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier grassquit_eis
  }
}
if {$level ne "lane"} {
  set lanes [get_cells -quiet -filter "ref_name == eis_lane" *]
  set lane_names [lmap lane $lanes {get_full_name $lane}]
  puts "Lanes: [llength $lanes] copies of eis_lane ([join $lane_names {, }])"
  if {[llength $lanes] == 0} {
    stop "no copy of eis_lane in the top"
  }
}

# Read the parasitics at the factor
switch $level {
  lane {
    read_spef -coupling_reduction_factor $factor $::env(LANE_SPEF)
  }
  top {
    read_spef -coupling_reduction_factor $factor $::env(TOP_SPEF)
  }
  flat {
    read_spef -coupling_reduction_factor $factor $::env(TOP_SPEF)
    foreach name $lane_names {
      read_spef -coupling_reduction_factor $factor -path $name $::env(LANE_SPEF)
    }
  }
}

# Constrain the mode
# Mark the trees as built, so that the SDC's port budgets follow the registers' clock arrivals.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Check the drivers' parasitics
# Pass a driver without wires only when its net has no load, such as an unused memory output.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  stop "the parasitic annotation report could not be read"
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
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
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
puts "Parasitics: $unannotated drivers without wires, $loadless of them without loads, $partial with part of their wires"
if {$loadless + [llength $missing] != $unannotated + $partial} {
  stop "the annotation report names [expr {$loadless + [llength $missing]}] drivers for $unannotated unannotated and $partial partial"
}
if {[llength $missing] > 0} {
  stop "[llength $missing] drivers with loads lack parasitics, such as [lindex $missing 0]"
}

# Convert a time to ps
proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Find the coupling of a net from its level's file
proc net_parasitics {name} {
  global parasitics level
  set key TOP_SPEF
  if {$level eq "lane"} {
    set key LANE_SPEF
  } elseif {$level eq "flat" && [regexp {^u_lane\d+/(.*)$} $name -> inner]} {
    set key LANE_SPEF
    set name $inner
  }
  set nets [dict get $parasitics $key]
  if {[dict exists $nets $name]} {
    return [dict get $nets $name]
  }
  return {}
}

# Report the worst slack and the failing endpoints of each path group
set worst_ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $worst_ends] == 0} {
  stop "no $side path was found"
}
set groups [dict create]
foreach end $worst_ends {
  dict set groups [$end path_group] [list [$end slack] [dict create]]
}
foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  if {[$end slack] >= 0} {
    continue
  }
  set group [$end path_group]
  if {![dict exists $groups $group]} {
    stop "failing endpoint [get_full_name [$end endpoint]] in group $group, which had no worst path"
  }
  lassign [dict get $groups $group] slack ends
  dict set ends [get_full_name [$end endpoint]] 1
  dict set groups $group [list $slack $ends]
}
if {![dict exists $groups clk]} {
  stop "no $side path in the group of clk"
}
set failing_ends [dict create]
set worst ""
dict for {group data} $groups {
  lassign $data slack ends
  puts "xtalk $side group $group: worst [ps $slack] ps, [dict size $ends] failing endpoints"
  set failing_ends [dict merge $failing_ends $ends]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
set failing [dict size $failing_ends]

# List the ten worst paths with their nets
# Each driving pin is listed with its wire delay to the next pin and its net's capacitance.
set listed [lrange [lsort -real -index 0 [lmap end [find_timing_paths -path_delay $delay -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack] {list [$end slack] $end}]] 0 9]
set rank 0
foreach item $listed {
  lassign $item slack end
  incr rank
  puts "Path $rank: [ps $slack] ps, group [$end path_group], from [get_full_name [get_property $end startpoint]]\
 to [get_full_name [get_property $end endpoint]]"
  set points [get_property $end points]
  puts [format "  data leaves at %.1f ps and arrives at %.1f ps, capture clock at %.1f ps" \
    [get_property [lindex $points 0] arrival] [get_property $end arrival] [sta::time_sta_ui [$end target_clk_delay]]]
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {!($direction eq "output" && [string first / $name] >= 0) && !($direction eq "input" && [string first / $name] < 0)} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    set net_name [get_full_name $net]
    set wire [expr {[get_property [lindex $points $index+1] arrival] - [get_property [lindex $points $index] arrival]}]
    set caps [net_parasitics $net_name]
    if {[llength $caps] == 2} {
      lassign $caps total coupling
      set capacitance [format "%.2f fF, %.2f fF coupled" $total $coupling]
    } else {
      set capacitance "not in the parasitics"
    }
    puts [format "  net %s from %s: wire %.1f ps, %s" $net_name $name $wire $capacitance]
  }
}

# Time the links of the link table
# The table holds the top's one-cycle register-to-register paths in func mode at the slow corner, so they
# are timed there alone. In the flat top a link to a lane pin runs on to the lane's register.
set link_count 0
set link_failing 0
set link_worst ""
if {$timed_links} {
  set file [open $::env(LINKS_FILE)]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set header [dict create]
  set closing ""
  set links {}
  foreach line $lines {
    set fields [split $line "\t"]
    if {[regexp {^# (\S+) (.*)$} $line -> key value]} {
      dict set header $key $value
    } elseif {[lindex $fields 0] eq "link" && [llength $fields] == 10} {
      lappend links [lrange $fields 1 2]
    } elseif {[regexp {^end (\d+)$} $line -> closing]} {
    } else {
      stop "unparsed line of $::env(LINKS_FILE): $line"
    }
  }
  if {$closing eq "" || $closing != [llength $links]} {
    stop "$::env(LINKS_FILE) closes on '$closing' but holds [llength $links] links"
  }
  if {![dict exists $header stage] || [dict get $header stage] ne "6_final.odb"
      || ![dict exists $header parasitics] || ![string match extracted* [dict get $header parasitics]]} {
    stop "$::env(LINKS_FILE) was not found on the routed top with its extraction"
  }
  if {[file mtime $::env(LINKS_FILE)] < [file mtime $::env(TOP_SPEF)]} {
    stop "$::env(LINKS_FILE) is older than $::env(TOP_SPEF)"
  }
  puts "Links: [llength $links] from [file tail $::env(LINKS_FILE)], [dict get $header parasitics]"
  foreach link $links {
    lassign $link from to
    set from_pin [get_pins -quiet [string map {[ \\[ ] \\]} $from]]
    set to_pin [get_pins -quiet [string map {[ \\[ ] \\]} $to]]
    if {[llength $from_pin] != 1 || [llength $to_pin] != 1} {
      stop "link pin not found: $from to $to"
    }
    if {$level eq "flat" && [regexp {^u_lane\d+/} $to]} {
      set ends [find_timing_paths -through $from_pin -through $to_pin -path_delay max -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    } else {
      set ends [find_timing_paths -through $from_pin -to $to_pin -path_delay max -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    }
    if {[llength $ends] == 0} {
      stop "no path for the link from $from to $to"
    }
    set slack [lindex [lsort -real [lmap end $ends {$end slack}]] 0]
    incr link_count
    if {$slack < 0} {
      incr link_failing
    }
    if {$link_worst eq "" || $slack < $link_worst} {
      set link_worst $slack
    }
    puts [join [list "xtalk link" $from $to [ps $slack]] "\t"]
  }
  puts "xtalk links: worst [ps $link_worst] ps, $link_failing of $link_count failing"
}

# Hand the listed endpoints to the session at factor 1, or time those of the bound session
# Parasitics read a second time in one session do not give the slacks of a fresh session,
# so each factor has a session of its own.
if {[info exists ::env(XTALK_LISTED)] && $::env(XTALK_LISTED) ne ""} {
  if {$factor != 1} {
    set file [open $::env(XTALK_LISTED) w]
    foreach item $listed {
      puts $file [get_full_name [[lindex $item 1] endpoint]]
    }
    close $file
  } else {
    if {![file readable $::env(XTALK_LISTED)]} {
      stop "$::env(XTALK_LISTED) is missing"
    }
    set file [open $::env(XTALK_LISTED)]
    set names [split [string trim [read $file]] "\n"]
    close $file
    if {[llength $names] == 0} {
      stop "$::env(XTALK_LISTED) names no endpoint"
    }
    foreach name $names {
      set pattern [string map {[ \\[ ] \\]} $name]
      set pin [get_pins -quiet $pattern]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $pattern]
      }
      if {[llength $pin] != 1} {
        stop "endpoint $name of the bound session not found"
      }
      set ends [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        stop "no $side path to $name"
      }
      puts "xtalk again: [ps [lindex [lsort -real [lmap end $ends {$end slack}]] 0]] ps at $name"
    }
  }
}

# List the worst endpoints
set rank 0
foreach item $listed {
  lassign $item slack end
  incr rank
  puts "xtalk worst $rank: [ps $slack] ps, group [$end path_group],\
 from [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}

# Close the session
set links_text ""
if {$timed_links} {
  set links_text ", links worst [ps $link_worst] ps, $link_failing of $link_count failing"
}
puts "xtalk $label: worst [ps $worst] ps, $failing failing endpoints$links_text"
