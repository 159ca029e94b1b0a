# Lane power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Keep every M5 pair inside one global routing cell
# The M5 pitch is ten of the router's 0.57 um cells, and each pair sits in the middle of one. At a
# 5.4 um pitch some pairs had a cell edge between VSS and VDD, and the router charged the M2 to M5
# via stacks of both straps to that edge. Under the inner west banks (x = 27.9 um) this cut the
# filter strip's horizontal capacity by a track or two on every row and ended the global route
# three tracks over.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.7 -offset 0.22

# Start the M6 straps in the halo row under the banks
# The filter strip below the banks has only M2, M4 and M6 to cross under them, and the two M6
# pairs that stood in it took a row of M6 tracks each. Its rails reach the M6 grid through the M5
# straps, at most 12 um away.
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 11.313

# Vias from the rails to the straps
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Banks
# Their M4 rails meet the lane's M5 straps that pass over them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
