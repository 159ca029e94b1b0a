# Lane settings that break the targets
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 4
export SCAN_CHAIN_FIRST = 0
