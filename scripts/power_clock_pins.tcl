# Register clock-pin power

proc stop {message} {
  puts "Failed: $message"
  exit 1
}

# Read the settings
foreach name {POWER_SIGNOFF POWER_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set signoff $::env(POWER_SIGNOFF)
set output $::env(POWER_OUTPUT)
set power_script $signoff/power/power.tcl
set odb_file $signoff/layout/final.odb
set spef_file $signoff/parasitics/TT.spef
set ports_file $signoff/power/ports.sdc
set activity_file $signoff/activity/activity.tcl
foreach file [list $power_script $odb_file $spef_file $ports_file $activity_file] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Take the Liberty list of the sign-off power run
# Only its libs line is evaluated, because the rest of that script writes into the sign-off folder.
set libs_line ""
set handle [open $power_script]
while {[gets $handle line] >= 0} {
  if {[string match {set ::so::libs *} $line]} {
    set libs_line $line
  }
}
close $handle
if {$libs_line eq ""} {
  stop "no ::so::libs line in $power_script"
}
namespace eval ::so {}
eval $libs_line
puts "power_clock_pins: [llength $::so::libs] Liberty files from $power_script"

# Load the layout and its parasitics
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $odb_file
set divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
sta::set_path_divider $divider
read_spef $spef_file
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_file

# Apply the workload activity
puts "power_clock_pins: applying $activity_file"
source $activity_file

# Silence the data and output pins of every flop
# The clock pin keeps its rate, and every other pin keeps its static probability at zero rate.
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set flops [all_registers -edge_triggered -cells]
set silenced 0
foreach inst $flops {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [dict exists $clock_pins [get_full_name $pin]]} {
      continue
    }
    set name [string map {\\ {} / .} [get_full_name $pin]]
    set probability 0
    if {[info exists ::so::activity($name)]} {
      set probability [lindex $::so::activity($name) 1]
    }
    sta::set_power_pin_activity $pin 0 $probability
    incr silenced
  }
}
puts "power_clock_pins: [llength $flops] flops, [dict size $clock_pins] clock pins kept, $silenced pins silenced"
if {[llength $flops] == 0} {
  stop "no flop found"
}

# Write each flop's power
set table [open $output.tmp w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst $flops {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr {$total + [lindex $power 0]}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
file rename -force $output.tmp $output
puts [format "power_clock_pins: %d flops, internal power %.4f mW with only the clock toggling" [llength $flops] [expr {$total * 1e3}]]
