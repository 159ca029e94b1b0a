# Long register-to-register links of a level

foreach name {CORNER_LIBS DESIGN_ODB SDC_FILE PLATFORM_DIR LINKS_FILE LINK_DISTANCE} {
  if {![info exists ::env($name)]} {
    puts "Failed: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CORNER_LIBS) $::env(DESIGN_ODB) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    puts "Failed: $file is missing"
    exit 1
  }
}

# Read the libraries and the stage
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)

# Constrain and load the wires
# A routed stage brings its extracted parasitics and propagated clocks, so the port budgets
# of the SDC follow the registers' clock arrivals there.
set spef ""
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  set spef $::env(SPEF_FILE)
  if {![file readable $spef]} {
    puts "Failed: $spef is missing"
    exit 1
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set parasitics "extracted ([file tail $spef]), propagated clocks"
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates, ideal clocks"
}
puts "Links: [file tail $::env(DESIGN_ODB)], $parasitics"

# Pin locations in microns
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set limit [expr {$::env(LINK_DISTANCE) * $dbu}]
set locations [dict create]

proc pin_location {pin} {
  global locations
  set name [get_full_name $pin]
  if {[dict exists $locations $name]} {
    return [dict get $locations $name]
  }
  set term [sta::sta_to_db_pin $pin]
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict set locations $name [list $x $y]
  return [list $x $y]
}

# Collect the starts
# Registers start at their clock pins. The lanes and memories start at each data output, so that
# every output pin gets its own worst path to each endpoint.
set starts {}
set macro_outputs 0
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      lappend starts $output
      incr macro_outputs
    }
  } else {
    lappend starts $pin
  }
}
puts "Links: [llength $starts] starts, $macro_outputs of them macro outputs"
if {[llength $starts] == 0} {
  puts "Failed: no register in the design"
  exit 1
}

# Find the worst path from each start to each of its endpoints
# Only setup checks of one period of the launching clock are kept. Path delays (the ring crossings),
# output delays and multicycle paths are left out, as are the scan shift hops into SI and SE.
set periods [dict create]
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}
set output [open $::env(LINKS_FILE) w]
puts $output "# stage [file tail $::env(DESIGN_ODB)]"
puts $output "# parasitics $parasitics"
puts $output "# distance manhattan $::env(LINK_DISTANCE)"
set path_ends 0
set checked 0
set scan_hops 0
set links 0
set started [clock milliseconds]
set count 0
foreach start $starts {
  incr count
  if {$count % 2000 == 0} {
    puts "Links: $count of [llength $starts] starts, $path_ends path ends, $links links"
  }
  foreach path_end [find_timing_paths -from $start -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    incr path_ends
    if {![$path_end is_check] || [$path_end is_path_delay] || [$path_end is_output_delay]} {
      continue
    }
    set source_clock [get_name [$path_end source_clk]]
    set target_clock [get_name [$path_end target_clk]]
    set target_time [sta::time_sta_ui [$path_end target_clk_time]]
    if {$source_clock ne $target_clock || abs($target_time - [dict get $periods $target_clock]) > 0.01} {
      continue
    }
    incr checked
    set from [get_property $path_end startpoint]
    set to [get_property $path_end endpoint]
    lassign [pin_location $from] from_x from_y
    lassign [pin_location $to] to_x to_y
    set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    if {$distance <= $limit} {
      continue
    }
    set to_name [get_full_name $to]
    if {[regexp {/(SI|SE|scan_in\[\d+\]|scan_en)$} $to_name]} {
      incr scan_hops
      continue
    }
    incr links
    puts $output [join [list link [get_full_name $from] $to_name \
      [format %.3f [expr {double($from_x) / $dbu}]] [format %.3f [expr {double($from_y) / $dbu}]] \
      [format %.3f [expr {double($to_x) / $dbu}]] [format %.3f [expr {double($to_y) / $dbu}]] \
      [format %.3f [expr {double($distance) / $dbu}]] [format %.1f [get_property $path_end slack]] \
      $source_clock] "\t"]
  }
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts $output "# starts [llength $starts] path_ends $path_ends one_cycle $checked scan_hops $scan_hops links $links seconds $seconds"
puts $output "end $links"
close $output
puts "Links: [llength $starts] starts, $path_ends path ends, $checked one-cycle checks, $links links over\
  $::env(LINK_DISTANCE) um and $scan_hops scan hops left out, in $seconds s"

# Stop on an empty search
if {$checked == 0} {
  puts "Failed: no one-cycle register-to-register path was found"
  exit 1
}
