# floorplan
export CORE_UTILIZATION = 58
# The clock tree, the scan-enable tree and hold repair added 3.6 points to
# the placed 57.6% (tile-g), so the core is sized for the routed cell area.
export CORE_GROWTH = 1.10
export CORE_MARGIN = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PIN_LAYERS = M3 M5
export TAP_DISTANCE = 25
# strip behind the pins: depth in um, placement density in percent
export PIN_EDGE_DEPTH = 10.8
export PIN_EDGE_DENSITY = 50

# scan
export SCAN_CHAINS = 16
export SCAN_MAX_LENGTH = 300
# scan enable tree, leaves first: cell and most loads per level
export SCAN_ENABLE_TREE = BUFx6f_ASAP7_75t_L 16 BUFx12f_ASAP7_75t_L 16 BUFx16f_ASAP7_75t_L 32

# place
export PLACE_DENSITY = 0.62
export MAX_FANOUT = 24
