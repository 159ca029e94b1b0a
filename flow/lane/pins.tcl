# Lane pin placement

# Hold the clock pin near the middle of the south edge
# Left free, it moved with the placement between x 20 and 125 um, and the tree's insertion delay at
# the slow corner between 187 and 231 ps.
set_io_pin_constraint -pin_names clk -region bottom:69.0-71.0

# Put every other pin on the south edge, toward the top's corridor
set others {}
foreach port [get_ports *] {
  if {[get_name $port] ne "clk"} {
    lappend others $port
  }
}
set_io_pin_constraint -pin_names $others -region bottom:*
