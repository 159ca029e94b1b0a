# Release of the link registers after global placement

# Free the registers that the anchor hook held, so that detailed placement can legalize them
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "FIRM" && ([string match "DFF*" $master] || [string match "SDF*" $master])} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Anchor: released $released registers"

# Stitch the scan chains by location
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
