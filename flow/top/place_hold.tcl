# Shared registers back into the own region

# Move the shared units' registers that the repair's legalization pushed east of the own region
# The anchor hook holds them only through global placement. In T51 the legalization after the
# placement repair moved a fill-engine register 10 um east, past lane 0's edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_west ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eis_lane"} {
    set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    if {$lane_west eq "" || $x < $lane_west} {
      set lane_west $x
    }
  }
}
set limit [expr {round(($lane_west - 1.0) * $dbu)}]
set target [expr {round(($lane_west - 4.0) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(u_control\.|u_datapath\.(u_fill_engine|u_vertex_arbiter|g_lane\[\d\]\.u_fetch_queue)\.)} $name]
      || [regexp {^u_control\.g_lane_reset} $name] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $limit} {
    continue
  }
  $inst setLocation [expr {$target - [$box getDX]}] [$box yMin]
  incr moved
}

# Move each lane's walker and prefetcher cells that lie west of the lane back under it
# A gate fed from the own region can settle far west of the rest. In T56 one inverter of lane
# 1's walker lay 47 um west of the lane and stretched the group to 140.5 um.
set lane_wests {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eis_lane"} {
    lappend lane_wests [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
}
set lane_wests [lsort -real $lane_wests]
set strays 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_datapath\.g_lane\[(\d)\]\.(u_walker|u_prefetcher)\.} $name -> lane]} {
    continue
  }
  set west [lindex $lane_wests $lane]
  set box [$inst getBBox]
  if {[$box xMin] >= round(($west - 4.0) * $dbu)} {
    continue
  }
  $inst setLocation [expr {round(($west + 1.0) * $dbu)}] [$box yMin]
  incr strays
}

# Legalize only if a cell moved, so that other layouts stay as they were
if {$moved > 0 || $strays > 0} {
  detailed_placement
}
puts "Place hold: $moved shared registers moved back west of x [format %.1f [expr {$lane_west - 4.0}]]"
puts "Place hold: $strays walker and prefetcher cells moved back under their lane"
