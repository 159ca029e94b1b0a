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

# Legalize only if a register moved, so that other layouts stay as they were
if {$moved > 0} {
  detailed_placement
}
puts "Place hold: $moved shared registers moved back west of x [format %.1f [expr {$lane_west - 4.0}]]"
