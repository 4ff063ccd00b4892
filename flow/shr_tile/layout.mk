# floorplan
export CORE_UTILIZATION = 58
export CORE_GROWTH = 1.035
export CORE_MARGIN = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PIN_LAYERS = M3 M5
export TAP_DISTANCE = 25

# scan
export SCAN_CHAINS = 16
export SCAN_MAX_LENGTH = 300

# place
export PLACE_DENSITY = 0.62
export MAX_FANOUT = 24
