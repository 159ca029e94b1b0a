# Top clock trunk

# Price clock wires on M5 and take the memories off the tree
source $::env(PROJECT_ROOT)/flow/cts_setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]
# Stand a clock gate's tap at its trunk node where synthesis infers many gates
# Standing at the gates, the taps of 104 inferred gates hung up to 24 long wires on one node, whose
# slow edge made the balance's delay buffers move those taps earlier, not later (T49).
set taps_at_nodes $::env(CLOCK_GATE_TAPS_AT_NODES)
set gate_tap_master [$db findMaster [expr {$taps_at_nodes ? "BUFx4_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]]
set repeater_spacing 90.0

# Find the clock port and the corridor under the lanes
set port [$block findBTerm clk]
set clock_net [$port getNet]
set port_x [expr {[[$port getBBox] xCenter] / double($dbu)}]
set corridor_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eis_lane"} {
    set corridor_top [expr {min($corridor_top, [lindex [$inst getLocation] 1] / double($dbu))}]
  }
}

# Place a clock buffer on a net and return the net that it drives
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Lay a trunk along the corridor, both ways from a root, and return its nodes
proc lay_trunk {name master root_x y spacing die_width feed} {
  set root [clock_buffer ${name}_root $master $root_x $y $feed]
  set nodes [list [list $root_x $root]]
  foreach side {west east} direction {-1 1} {
    set feed $root
    for {set step 1} {1} {incr step} {
      set x [expr {$root_x + $direction * $step * $spacing}]
      if {$x < 10.0 || $x > $die_width - 10.0} {
        break
      }
      set feed [clock_buffer ${name}_${side}_$step $master $x $y $feed]
      lappend nodes [list $x $feed]
    }
  }
  return $nodes
}

# Find the trunk node nearest a place
proc nearest_node {nodes x} {
  set best ""
  foreach node $nodes {
    set distance [expr {abs([lindex $node 0] - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Take every load off the port's net
set loads {}
foreach iterm [$clock_net getITerms] {
  lappend loads $iterm
  $iterm disconnect
}

# Lay two trunks from the port: one to the lanes, and one behind it to the registers
# The lanes' own trees take most of a register tree's delay, so their pins are clocked first.
# The register trunk's root later takes the delay that balances the two (flow/top/clock_balance.tcl).
set lane_nodes [lay_trunk clock_lane_trunk $trunk_master $port_x [expr {$corridor_top - 2.0}] \
  $repeater_spacing $die_width $clock_net]
set register_nodes [lay_trunk clock_register_trunk $trunk_master $port_x [expr {$corridor_top - 6.0}] \
  $repeater_spacing $die_width $clock_net]
puts "Clock trunk: two trunks of [llength $lane_nodes] nodes along the corridor, from [format %.1f $port_x]"

# Give each lane and each clock gate a tap of its own, and group the other loads by node
# Taps take plain names: a bracket from an instance name breaks the parasitics file.
set ::clock_taps {}
set tree_nets {}
set groups [dict create]
set gates 0
foreach iterm $loads {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$master eq "eis_lane"} {
    set tap_name clock_tap_[$inst getName]
    set feed [lindex [nearest_node $lane_nodes $x] 1]
    $iterm connect [clock_buffer $tap_name $tap_master $x [expr {$corridor_top - 1.0}] $feed]
    lappend ::clock_taps [list $tap_name lane [$inst getName]]
  } elseif {[string match ICG* $master]} {
    set tap_name clock_tap_gate_$gates
    incr gates
    lassign [nearest_node $register_nodes $x] node_x feed
    if {$taps_at_nodes} {
      set x $node_x
      set y [expr {$corridor_top - 9.0}]
    }
    $iterm connect [clock_buffer $tap_name $gate_tap_master $x $y $feed]
    lappend ::clock_taps [list $tap_name gate [$inst getName]]
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  } else {
    dict lappend groups [lindex [nearest_node $register_nodes $x] 0] $iterm
  }
}

# Give each register group a tap at its node
foreach node $register_nodes {
  lassign $node node_x feed
  if {![dict exists $groups $node_x]} {
    continue
  }
  set tap_name clock_tap_[format %.0f $node_x]
  set net [clock_buffer $tap_name $tap_master $node_x [expr {$corridor_top - 9.0}] $feed]
  foreach iterm [dict get $groups $node_x] {
    $iterm connect $net
  }
  lappend tree_nets [$net getName]
  lappend ::clock_taps [list $tap_name registers [llength [dict get $groups $node_x]]]
}
puts "Clock taps: [llength $::clock_taps] taps, [dict size $groups] register groups"

# Remove trunk buffers that drive nothing, from the ends inwards
# The lane trunk's nodes west of the port feed no lane.
set removed 0
set pruning 1
while {$pruning} {
  set pruning 0
  foreach inst [$block getInsts] {
    if {![string match clock_*_trunk_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set pruning 1
  }
}
puts "Clock trunk: removed $removed buffers that drive nothing"

# Build trees of LVT buffers below the taps, behind the clock gates and on the ring clock
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
# and behind the clock gates on the ring clock, which take no tap: without a tree of its own, a gate
# drove its 55 registers straight, at 71 ps of slew against the sign-off's 60.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [lsearch -exact $tree_nets [$net getName]] >= 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[regexp {DFF|SDF} [[[$iterm getInst] getMaster] getName]]} {
      lappend tree_nets [$net getName]
      break
    }
  }
}
set ::env(CTS_ARGS) [list {*}$::env(CTS_SKEW_ARGS) -clk_nets $tree_nets -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}]
