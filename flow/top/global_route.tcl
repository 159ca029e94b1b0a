# Top global routing capacity

# Keep a tenth of each routing layer in hand, not the platform's quarter
# Every east-west wire between the west region and the lanes runs in the corridor under them.
# At a quarter the global route overflowed 4,900 tracks there, and its detours cost 50 ps before repair.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

# Settings of the router's own
source $::env(TOP_GLOBAL_ROUTE_TCL)
