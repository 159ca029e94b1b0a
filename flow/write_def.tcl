# Placed database to DEF and netlist

read_db $::env(DESIGN_ODB)
write_def $::env(DEF_FILE)
write_verilog [file rootname $::env(DEF_FILE)].v
