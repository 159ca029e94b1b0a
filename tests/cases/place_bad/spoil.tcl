# Placed lane spoiled for the layout check

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

# Move the second bank onto the first
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
set first [lindex $banks 0]
set second [lindex $banks 1]
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setLocation $x $y
$second setPlacementStatus LOCKED
puts "Spoil: [$second getName] moved onto [$first getName]"

# Take one cell's ground pin off its net
foreach inst [$block getInsts] {
  set ground [$inst findITerm VSS]
  if {$ground ne "NULL" && [$ground getNet] ne "NULL" && ![[$inst getMaster] isBlock]} {
    $ground disconnect
    puts "Spoil: [$inst getName]/VSS disconnected"
    break
  }
}

write_db $::env(BAD_ODB)
