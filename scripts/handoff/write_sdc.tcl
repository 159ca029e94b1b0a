# Plain constraints of a routed level in one mode

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
read_spef $::env(SPEF_FILE)

# Read the project's constraints as sign-off reads them
# The trees are built, so the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_sdc -no_timestamp $::env(OUT_FILE)
puts "Constraints: $::env(SIGNOFF_MODE) mode written to [file tail $::env(OUT_FILE)]"
