# ECO lane spoiled for the ECO check

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Move the first bank by two microns
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus LOCKED
    puts "Spoil: bank [$inst getName] moved by 2 um"
    break
  }
}

# Plant an xp33 drive in place of an allowed one
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^NAND2xp5(_ASAP7_75t_\w+)$} $name -> flavour]} {
    $inst swapMaster [$db findMaster NAND2xp33$flavour]
    puts "Spoil: [$inst getName] swapped from $name to NAND2xp33$flavour"
    break
  }
}

# Move the first pin by one micron
set bterm [lindex [$block getBTerms] 0]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [$block getDbUnitsPerMicron]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[lindex $corners 0] + $shift}] [lindex $corners 1] \
  [expr {[lindex $corners 2] + $shift}] [lindex $corners 3]
$bpin setPlacementStatus PLACED
puts "Spoil: pin [$bterm getName] moved by 1 um"

# Shift one standard cell in twelve by a site
set step [[[lindex [$block getRows] 0] getSite] getWidth]
set count 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]
      || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  incr count
  if {$count % 12 == 0} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step}] $y
    incr moved
  }
}
puts "Spoil: $moved of $count standard cells shifted by a site"

write_def $::env(BAD_DEF)
