# clock tree
# Clock buffers take the flops' flavour, the first in ASAP7_USE_VT.
export CTS_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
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
