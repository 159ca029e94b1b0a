# Top power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 between the macros
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Keep every M5 pair inside one global routing cell
# The router charges the via stacks from the rails up to M5 to the routing cells that hold a pair.
# At a 5.4 um pitch the pairs drifted across the 0.57 um cells, and many straddled two, so that twice
# as many columns of the corridor lost horizontal tracks. At 5.7 um, ten cells, each pair stays in one.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps on M7 over everything, M8 and M9 above
# M8 carries no signals, so its straps stand close: each M7 strap then meets the supply every 5.2 um.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the vias above M6 as the deck wants
# The grid's default via arrays stand closer than the V6 and V8 spacing rules allow.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memories: their M4 rails meet the M5 straps over them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x256} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

# Lanes: their M6 supply pins meet the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells eis_lane -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# Strap the lanes on M7, with three pairs over each lane's centre
# A macro grid's straps replace the top's over the macro, so the lane grid repeats the top's
# pitch at both sides. The drop analysis draws a lane's whole current at its centre, from each
# M6 pin shape there, and the centre pairs carry it to M8. M7 straps may be at most 0.64 um wide.
set lane_master [[ord::get_db] findMaster eis_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_centre [expr {$lane_width / 2.0}]
set side_pairs [expr {int(($lane_centre - 4.9) / 10.8)}]
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 \
  -number_of_straps $side_pairs
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset [expr {$lane_centre - 2.72}] \
  -number_of_straps 3
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 \
  -offset [expr {$lane_width - 2.0 - 1.088 - ($side_pairs - 1) * 10.8}] -number_of_straps $side_pairs
add_pdn_connect -grid lanes -layers {M7 M8}
