# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Find the macros by master and order them by name
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
proc size_of {inst dbu} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set lanes [macros_of $block eis_lane]
set staging [macros_of $block fakeram7_256x256]
set stores [macros_of $block fakeram_256x64]
if {[llength $lanes] != 4 || [llength $staging] != 1 || [llength $stores] != 6} {
  utl::error FLW 930 "Found [llength $lanes] lanes, [llength $staging] staging buffers and [llength $stores] stores."
}

# Lanes in one row along the north edge, lane 0 at the west end
# The corridor under them carries the fill bus, coordinates, hints, requests and samples.
set lane_channel 8.0
lassign [size_of [lindex $lanes 0] $dbu] lane_width lane_height
foreach inst $lanes {
  if {![regexp {u_lane(\d)$} [$inst getName] -> index]} {
    utl::error FLW 931 "Lane [$inst getName] has no index in its name."
  }
  set x [expr {$core_ux - (4 - $index) * $lane_width - (3 - $index) * $lane_channel}]
  set y [expr {$core_uy - $lane_height}]
  puts "Lane $index: [$inst getName] at [format %.3f $x] [format %.3f $y]"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}
set west_end [expr {$core_ux - 4 * $lane_width - 4 * $lane_channel}]

# Staging buffer beside the AXI registers at the west edge
# Its pins face west across the channel that holds the read registers.
set axi_channel 12.0
set staging [lindex $staging 0]
lassign [size_of $staging $dbu] staging_width staging_height
set x [expr {$core_lx + $axi_channel}]
set y [expr {$core_uy - $staging_height}]
puts "Staging: [$staging getName] at [format %.3f $x] [format %.3f $y]"
place_macro -macro_name [$staging getName] -location [list $x $y] -orientation R0

# Mesh and keyframe stores in three columns of two east of the staging buffer
# The first two columns face each other across a shared channel, the third faces the lanes.
set gap 4.0
set store_channel 8.0
lassign [size_of [lindex $stores 0] $dbu] store_width store_height
set first [expr {$x + $staging_width + $gap}]
set columns [list \
  [list $first MY] \
  [list [expr {$first + $store_width + $store_channel}] R0] \
  [list [expr {$first + 2 * $store_width + $store_channel + $gap}] MY]]
if {[lindex $columns 2 0] + $store_width > $west_end} {
  utl::error FLW 932 "The stores reach past the west region, which ends at [format %.3f $west_end]."
}

# Leave four rows between the two stores of a column
# Flush stores left an M4 spacing fault at the seam on the pin side of each lower store.
set seam 1.08
set index 0
foreach inst $stores {
  lassign [lindex $columns [expr {$index / 2}]] x orientation
  set y [expr {$core_uy - (1 + $index % 2) * $store_height - ($index % 2) * $seam}]
  puts "Store $index: [$inst getName] at [format %.3f $x] [format %.3f $y] $orientation"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  incr index
}
