# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# Find the west region's end and the corridor's top, from the lanes
set west_end $die_width
set corridor_top [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eis_lane"} {
    lassign [$inst getLocation] x y
    set west_end [expr {min($west_end, $x / double($dbu))}]
    set corridor_top [expr {min($corridor_top, $y / double($dbu))}]
  }
}

# AXI port on the west edge, toward the NoC
set_io_pin_constraint -pin_names [get_ports axi_*] -region left:*

# Sample streams on the east edge of the corridor, toward the write DMA
# The lanes block M1 to M6 above the corridor, so no pin can be reached there.
set_io_pin_constraint -pin_names [get_ports sample_*] -region right:2.0-[format %.3f [expr {$corridor_top - 2.0}]]

# Ring and scan on the north edge of the west region
set_io_pin_constraint -pin_names [get_ports {ring_* scan_*}] -region top:2.0-[format %.3f [expr {$west_end - 2.0}]]

# Clock and reset at the middle of the south edge
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region bottom:[format %.3f [expr {$middle - 5.0}]]-[format %.3f [expr {$middle + 5.0}]]
