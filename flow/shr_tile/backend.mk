# clock tree
export CTS_BUFFER = BUFx12_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_WIRE_LAYER = M5
# Clock wire for the tree stage in kohm and fF per um, fitted to the extracted
# latency of the routed tile-h tree (M5 read it 17 ps high).
export CLOCK_WIRE_RC = 0.012 0.13
# late arrival at the slow corner, in ps, to which every leaf is tuned
export CLOCK_TARGET_LATENCY = 196
export MIN_CLOCK_ROUTING_LAYER = M4
# in ps, the SDC's unit
export HOLD_MARGIN = 10
# Setup fell 19 ps from global to detailed route on tile-g, so repair aims
# above zero.
export SETUP_MARGIN = 30
export HOLD_BUFFERS = HB*xp67_ASAP7_75t_*
export INPUT_DELAY_CELL = HB4xp67_ASAP7_75t_R

# routing
export ROUTING_ADJUSTMENT = 0.15
# the router's own limit
export DETAILED_ROUTE_ROUNDS = 64
