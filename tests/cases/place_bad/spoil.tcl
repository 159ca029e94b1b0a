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

# Add a barred cell and a buffer that drives nothing
set first_net ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    set first_net $net
    break
  }
}
set barred [odb::dbInst_create $block [[ord::get_db] findMaster NAND2xp33_ASAP7_75t_R] spoil_barred]
$barred setLocation $x $y
[$barred findITerm Y] connect $first_net
puts "Spoil: spoil_barred, a NAND2xp33, added"
set idle [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] spoil_idle]
$idle setLocation $x $y
[$idle findITerm A] connect $first_net
puts "Spoil: spoil_idle, a buffer that drives nothing, added"

write_db $::env(BAD_ODB)
