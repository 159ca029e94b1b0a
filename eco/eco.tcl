# Kit-update ECO of a routed level

# Read the frozen level with the updated kit at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Read the bans and the raised wire capacitance
set banned {}
set ban_file [open $::env(KIT_DIR)/dont_use.txt]
foreach line [split [read $ban_file] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend banned $line
  }
}
close $ban_file
source $::env(KIT_DIR)/setRC.tcl

# Keep each frozen cell's master and place
set physical {FILLER* DECAP* TAPCELL*}
set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "ECO: [dict size $frozen] instances in the frozen [$block getName]"

# Count the instances of banned masters
proc banned_instances {block banned} {
  set found {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $banned [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

# Replace banned cells by allowed ones of the same function
# A banned drive gives way to the smallest allowed drive with the same pins. An AOI or OAI gate
# with three inputs in two branches has no allowed twin, so it becomes its AO or OA gate and an inverter.
set replaced 0
foreach inst [banned_instances $block $banned] {
  set master [$inst getMaster]
  set name [$master getName]
  set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  regexp {^([A-Z0-9]+?)x[p0-9]+(_ASAP7_75t_\w+)$} $name -> stem flavour
  set twin ""
  set inverted 0
  foreach candidate [list $stem [regsub {^(AO|OA)I} $stem {\1}]] {
    foreach lib [$db getLibs] {
      foreach other [$lib getMasters] {
        set other_name [$other getName]
        if {![regexp "^${candidate}x\[p0-9\]+${flavour}\$" $other_name] || [lsearch -exact $banned $other_name] >= 0} {
          continue
        }
        if {[lsort [lmap term [$other getMTerms] {$term getName}]] ne $pins} {
          continue
        }
        if {$twin eq "" || [$other getWidth] < [$twin getWidth]} {
          set twin $other
        }
      }
    }
    if {$twin ne ""} {
      break
    }
    set inverted 1
  }
  if {$twin eq ""} {
    error "ECO: no allowed cell replaces [$inst getName] ($name)"
  }
  $inst swapMaster $twin
  if {$inverted} {
    set output [$inst findITerm Y]
    set net [$output getNet]
    set inner [odb::dbNet_create $block "[$inst getName]_inverted"]
    $output disconnect
    $output connect $inner
    set inverter [odb::dbInst_create $block [$db findMaster INVx1$flavour] "[$inst getName]_inverter"]
    [$inverter findITerm A] connect $inner
    [$inverter findITerm Y] connect $net
    $inverter setLocation {*}[$inst getLocation]
    $inverter setPlacementStatus PLACED
  }
  puts "ECO: replaced [$inst getName] ($name) with [$twin getName][expr {$inverted ? " and an inverter" : ""}]"
  incr replaced
}
puts "ECO: $replaced banned cells replaced"

# Bar any banned cell that a library still holds, and the flow's own barred cells
# The updated Liberty holds no banned cell, so repair can't reach them in any case.
set held [get_lib_cells -quiet $banned]
if {[llength $held] > 0} {
  set_dont_use $held
}
set_dont_use $::env(DONT_USE_CELLS)

# Constrain the flow mode with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Read the frozen wires' parasitics, extracted with the raised capacitance
# One set of rules serves both corners. The database is written before any extraction in this session,
# since extraction drops the router's patches.
read_spef -corner slow $::env(START_SPEF)
read_spef -corner fast $::env(START_SPEF)

# Report slack and electrical misses
proc report_state {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "ECO: %s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance misses" \
    $label [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $capacitance]
  return [list $setup $hold $slew $capacitance]
}
lassign [report_state "frozen layout, updated kit"] setup hold slew capacitance

# Repair only what the update broke
set setup_margin [expr {$::env(SETUP_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(HOLD_MARGIN) * 1e-12}]
set needs_repair [expr {$setup < $setup_margin || $hold < $hold_margin || $slew > 0 || $capacitance > 0 || $replaced > 0}]
if {$needs_repair} {
  remove_fillers
  global_route -start_incremental

  # Repair slew, capacitance, setup and hold, keeping logic and pins
  if {$slew > 0 || $capacitance > 0} {
    repair_design
  }
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }

  # Lock the unchanged frozen cells, so that legalization moves only new and resized ones
  # Repair runs before the lock, since it resizes no locked cell.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $frozen $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Reroute the nets of every new, resized or moved cell
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name] && [dict get $frozen $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $touched] nets rerouted"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 0

  # Repair once more on extracted wires, where the tool layer gives a step for it
  # Lock the clock tree's cells first, so that legalizing resized cells moves none of them.
  if {[info exists ::env(ECO_ROUTED_REPAIR_TCL)] && $::env(ECO_ROUTED_REPAIR_TCL) ne ""} {
    set clock_cells {}
    foreach inst [$block getInsts] {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"
            && [$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend clock_cells $inst
          break
        }
      }
    }
    source $::env(ECO_ROUTED_REPAIR_TCL)
    foreach inst $clock_cells {
      $inst setPlacementStatus PLACED
    }
  }

  # Fill the rows again and join the new cells to the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
} else {
  puts "ECO: timing, slew and capacitance hold under the updated kit; no cell changes"
}

# Count the changes against the frozen layout
set added 0
set resized 0
set moved 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set is_physical 0
  foreach pattern $physical {
    if {[string match $pattern $master]} {
      set is_physical 1
    }
  }
  if {$is_physical || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $frozen $name]} {
    incr added
    continue
  }
  incr cells
  lassign [dict get $frozen $name] was_master was_location
  if {$was_master ne $master} {
    incr resized
  } elseif {$was_location ne [$inst getLocation]} {
    incr moved
  }
}
puts "ECO: $added cells added, $resized resized, $moved moved of $cells standard cells kept"

# Stop on any banned cell that is left
set left [llength [banned_instances $block $banned]]
puts "ECO: $left banned instances"
if {$left > 0} {
  error "ECO: banned cells are left"
}

# Write the database, its DEF, netlist and constraints
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc $::env(RESULTS_DIR)/6_final.sdc
