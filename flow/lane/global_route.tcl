# Lane global routing capacity

# Keep a fifth of each routing layer in hand, not the platform's quarter
# At a quarter, the filter's strip along the south edge ended the global route one track over its
# capacity on seven edges, which the detailed route would have had to settle.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
