# Netlists of a routed level

read_db $::env(DESIGN_ODB)

# Find the cells without signal pins, such as taps, fill and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# Write the logic alone, then every cell with its supplies
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd $::env(PG_NETLIST_FILE)
puts "Netlists: [llength [[ord::get_db_block] getInsts]] instances, [llength $physical] masters without signal pins left out of [file tail $::env(NETLIST_FILE)]"
