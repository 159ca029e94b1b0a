# Placed layout checks

read_db $::env(DESIGN_ODB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set failures {}

# Check the macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
puts "Macros: [llength $macros] checked"

# Check that every supply pin is on a supply net with a port and a grid
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    lappend failures "supply net [$net getName] has no port"
  }
  if {[llength [$net getSWires]] == 0} {
    lappend failures "supply net [$net getName] has no grid"
  }
}
puts "Supply pins: $supply_pins checked"

# Check that no cell is of a barred master
set barred 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      lappend failures "cell [$inst getName] is a barred $master"
      incr barred
      break
    }
  }
}
puts "Barred cells: [llength $::env(DONT_USE_CELLS)] patterns checked, $barred found"

# Check that every cell with outputs drives a load
# A driver's net needs another instance pin or a port; fill, taps and ties to nothing have no outputs here.
set idle 0
foreach inst [$block getInsts] {
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set loaded 1
      break
    }
  }
  if {$outputs > 0 && !$loaded} {
    lappend failures "cell [$inst getName] ([[$inst getMaster] getName]) drives nothing"
    incr idle
  }
}
puts "Loads: every driving cell checked, $idle drive nothing"

# Check the standard cells' placement
if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}

# Count unconstrained endpoints and unclocked registers in the mode
# Scan input pins are left out: func mode cuts the scan ports, whose only loads they are.
read_sdc $::env(SDC_FILE)
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [sta::redirect_string_end]
set section ""
set loose {}
set scan_pins 0
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set section endpoints
  } elseif {[string match "Warning:*" $line]} {
    set section other
    puts $line
    lappend failures "$::env(SIGNOFF_MODE) mode: [string range $line 9 end]"
  } elseif {$section eq "endpoints" && [regexp {^\s+(\S+)} $line -> pin]} {
    if {[regexp {/(SI|scan_in\[\d+\])$} $pin]} {
      incr scan_pins
    } else {
      lappend loose $pin
    }
  }
}
if {[llength $loose] > 0} {
  puts "Unconstrained endpoints: [join [lrange $loose 0 19] {, }]"
  lappend failures "$::env(SIGNOFF_MODE) mode: [llength $loose] unconstrained endpoints, such as [lindex $loose 0]"
}
puts "Constraints: $::env(SIGNOFF_MODE) mode checked, $scan_pins scan input pins left out"

# Report and fail
foreach failure $failures {
  puts "Failed: $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 930 "Placed layout check: [llength $failures] failures."
}
puts "Placed layout check: no failure"
