# Clock tree settings

# Price clock wires on M5
# The platform's estimate takes 51 ohm/um for clock wires, while the tree's trunks run on M5 at 19.
set_wire_rc -clock -layer M5
