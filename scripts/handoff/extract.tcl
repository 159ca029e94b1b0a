# Parasitics of a routed level

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Give the cut layers the kit's via resistances, in ohms
# The technology LEF has none, so that every via would otherwise extract as a short.
set file [open $::env(KIT_DIR)/setRC.tcl]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]]
close $file
foreach {line layer kilohms} $vias {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
}
puts "Vias: [expr {[llength $vias] / 3}] cut layers from [file tail $::env(KIT_DIR)]/setRC.tcl"
if {[llength $vias] == 0} {
  puts "Failed: no via resistance in $::env(KIT_DIR)/setRC.tcl"
  exit 1
}

# Extract with the kit's one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
