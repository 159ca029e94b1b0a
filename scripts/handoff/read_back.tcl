# Read-back of a level's netlist, parasitics and constraints

set design $::env(DESIGN_NAME)
set failures {}

# Link the netlist with the slow corner's libraries
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $design
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

# Check the drivers' parasitics
# Pass a driver without wires only when its net has no load, such as an unused memory output.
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
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    lappend missing $name
    continue
  }
  set loads 0
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_full_name $other] ne [get_full_name $pin]} {
      incr loads
    }
  }
  if {$loads == 0} {
    incr loadless
  } else {
    lappend missing $name
  }
}
puts "Parasitics: $unannotated drivers without wires, $loadless of them without loads, $partial with part of their wires"
if {$loadless + [llength $missing] != $unannotated + $partial} {
  lappend failures "the annotation report names [expr {$loadless + [llength $missing]}] drivers for $unannotated unannotated and $partial partial"
}
if {[llength $missing] > 0} {
  puts "Unannotated drivers with loads: [join [lrange $missing 0 19] {, }]"
  lappend failures "[llength $missing] drivers with loads lack parasitics, such as [lindex $missing 0]"
}

# Report the worst paths
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 1
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]

# Compare the setup slack with sign-off's
# The figure is read as text, since the timer has no JSON reader.
set file [open $::env(SIGNOFF_REPORT)]
set report [read $file]
close $file
if {![regexp {"setup_slack_func_SS_ns":\s*(-?[0-9.eE+-]+)} $report -> signoff]} {
  lappend failures "sign-off's report holds no setup_slack_func_SS_ns"
  set signoff nan
} elseif {abs($setup - $signoff) * 1000 > $::env(SLACK_TOLERANCE_PS)} {
  lappend failures [format "setup slack %.1f ps is more than %s ps from sign-off's %.1f ps" \
    [expr {$setup * 1000}] $::env(SLACK_TOLERANCE_PS) [expr {$signoff * 1000}]]
}

# Judge the read-back
foreach failure $failures {
  puts "Failed: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "read-back %s %s: slow corner, func mode, setup slack %.1f ps (sign-off %.1f ps), hold %.1f ps" \
  $design $verdict [expr {$setup * 1000}] [expr {$signoff * 1000}] [expr {$hold * 1000}]]
if {[llength $failures] > 0} {
  exit 1
}
