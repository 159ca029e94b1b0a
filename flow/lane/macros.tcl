# Lane bank placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Find the banks and order them by bank number
# A bank's number is the last index in its name: 2 * row bank + column parity.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
    utl::error FLW 901 "Bank [$inst getName] has no number in its name."
  }
  lappend banks [list $number $inst]
}
if {[llength $banks] != 8} {
  utl::error FLW 902 "Found [llength $banks] banks, expected 8."
}
set banks [lsort -integer -index 0 $banks]

set master [[lindex $banks 0 1] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

# Columns from west to east, one row bank each
# Pins sit on the macro's west edge. The west columns are mirrored, so that every column's pins face
# the logic in the middle and only the outer columns' wires cross the inner ones, on M6. With both
# columns of a side facing one shared channel (L9), all their wires crossed the inner column and M6
# overflowed there by 747 tracks. A channel now serves only its outer column's pins.
set channel 5.0
set columns [list \
  [list $core_lx MY] \
  [list [expr {$core_lx + $bank_width + $channel}] MY] \
  [list [expr {$core_ux - 2 * $bank_width - $channel}] R0] \
  [list [expr {$core_ux - $bank_width}] R0]]

# Stack the two parity banks of a row bank at the north edge
# The filter strip stays free along the south edge.
foreach entry $banks {
  lassign $entry number inst
  set row_bank [expr {$number / 2}]
  set parity [expr {$number % 2}]
  lassign [lindex $columns $row_bank] x orientation
  set y [expr {$core_uy - (2 - $parity) * $bank_height}]
  puts "Bank $number: [$inst getName] at [format %.3f $x] [format %.3f $y] $orientation"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Keep logic out of the channels between bank columns
# Logic placed there (the miss queue in L9, the hint input in a later trial) wired across an inner
# column on M6 to the middle. The blockages are soft, so that repair may still put buffers there.
set channel_low [expr {$core_uy - 2 * $bank_height}]
foreach x [list [expr {$core_lx + $bank_width}] [expr {$core_ux - $bank_width - $channel}]] {
  create_blockage -region [list $x $channel_low [expr {$x + $channel}] $core_uy] -soft
  puts "Channel blockage: x [format %.3f $x] to [format %.3f [expr {$x + $channel}]], soft"
}

# Keep logic out of the strip under the outer east banks
# Its wires can leave only along the strip under the inner east column or up the east channel. With
# some placement seeds the placer filled it with the coefficient table, whose word registers and read
# muxes need more horizontal tracks than that, and the global route overflowed by 16 to 17 tracks at
# x 108 to 115 um. The blockage is soft, so that repair may still put buffers there.
set strip_lx [expr {$core_ux - $bank_width}]
set strip_uy [expr {$channel_low - 1.0}]
create_blockage -region [list $strip_lx [expr {[$core yMin] / double($dbu)}] $core_ux $strip_uy] -soft
puts "Strip blockage: x [format %.3f $strip_lx] to [format %.3f $core_ux], y up to [format %.3f $strip_uy], soft"
