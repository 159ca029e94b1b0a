# Lane pin placement

# Put every pin on the south edge, toward the top's corridor
set_io_pin_constraint -pin_names [get_ports *] -region bottom:*
