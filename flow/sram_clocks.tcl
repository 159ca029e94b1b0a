# Memory clock pins onto the register tree

set block [ord::get_db_block]

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Collect the trees' leaves: ungated clock buffers that drive register clock pins, by clock port
# An inverter leaf would clock the memory on the wrong edge, so only buffers count.
set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  set port [clock_port $net]
  if {$registers > 0 && $port ne ""} {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y $port]
  }
}
if {[llength $::sram_clock_pins] > 0 && [llength $leaves] == 0} {
  utl::error FLW 940 "No register leaf found for the memory clocks."
}

# Size the memories' clock gates as tree leaves, and feed them two tree levels above the leaves
set ::sram_gate_cell ICGx4_ASAP7_75t_L
set ::sram_gate_levels 2

# Give each memory a leaf of its own, beside its clock pin
# It copies the nearest register leaf, fed from the same net, so that the memory sees the registers' arrival.
# A memory pin on a register leaf would slow it: the pin alone loads it like fifty registers.
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name clock pin_name
  set sram [$block findInst $inst_name]
  set iterm [$sram findITerm $pin_name]

  # Move a memory's clock gate beside the memory's pin, sized as a tree leaf
  if {$pin_name eq "CLK"} {
    set memory_pin ""
    foreach load [[[$sram findITerm GCLK] getNet] getITerms] {
      if {[string match fakeram* [[[$load getInst] getMaster] getName]]} {
        set memory_pin $load
      }
    }
    if {$memory_pin eq ""} {
      utl::error FLW 943 "Clock gate $inst_name drives no memory."
    }
    $sram swapMaster [[ord::get_db] findMaster $::sram_gate_cell]
    lassign [$memory_pin getAvgXY] found mx my
    set memory_box [[$memory_pin getInst] getBBox]
    if {abs($mx - [$memory_box xMin]) < abs($mx - [$memory_box xMax])} {
      set mx [expr {$mx - 2 * $dbu - [[$sram getMaster] getWidth]}]
    } else {
      set mx [expr {$mx + 2 * $dbu}]
    }
    $sram setLocation $mx $my
    $sram setPlacementStatus PLACED
  }
  lassign [$iterm getAvgXY] found px py
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y port
    if {$port ne $clock} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "No register leaf of $clock for memory $inst_name."
  }
  set leaf_buffer [[net_driver $best] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  $iterm connect $feed

  # Feed a memory's clock gate above the leaves
  # The memory's inputs need 50 ps of hold at every corner. Clocked earlier than the registers,
  # the memory needs fewer hold cells on them, and its read data gains the same time.
  if {$pin_name eq "CLK"} {
    set feed_name "[$leaf_buffer getName]'s input"
    for {set level 0} {$level < $::sram_gate_levels} {incr level} {
      set parent [net_driver [$iterm getNet]]
      if {$parent eq "" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
        break
      }
      $iterm disconnect
      $iterm connect [[[$parent getInst] findITerm A] getNet]
      set feed_name "[[$parent getInst] getName]'s input"
    }
    set_dont_touch [get_cells $inst_name]
    puts "Memory clock: gate $inst_name as a $::sram_gate_cell, fed from $feed_name"
    continue
  }

  # Place the leaf two microns off the pin, on the side away from the macro
  set sram_box [$sram getBBox]
  if {abs($px - [$sram_box xMin]) < abs($px - [$sram_box xMax])} {
    set x [expr {$px / double($dbu) - 2.0}]
  } else {
    set x [expr {$px / double($dbu) + 2.0}]
  }
  set y [expr {$py / double($dbu)}]
  set pin [get_pins $inst_name/clk]
  set buffer [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $pin \
    -location [list $x $y] -buffer_name sram_clock_leaf -net_name sram_clock]

  # Mark the new leaf as clock, so that repair leaves it and the router treats it as the tree
  [$iterm getNet] setSigType CLOCK
  set_dont_touch $buffer
  puts "Memory clock: $inst_name on [get_full_name $buffer], a [[$leaf_buffer getMaster] getName] fed like [$leaf_buffer getName]"
}
