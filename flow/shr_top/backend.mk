# clock tree
# Clock buffers take the flops' flavour, the first in ASAP7_USE_VT.
export CTS_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export MIN_CLOCK_ROUTING_LAYER = M4
# in ps, the SDC's unit
export HOLD_MARGIN = 5
export HOLD_BUFFERS = HB*xp67_ASAP7_75t_*

# routing
# The spine is the only east-west passage, so detailed routing starts only
# from a global route without overflow.
export ROUTING_ADJUSTMENT = 0.15
# On the tile, the router's violations fell from 10,230 to about 900 in nine
# rounds, some 80 a round after the third, so the pass stops at round six.
export DETAILED_ROUTE_ROUNDS = 6
export OVERFLOW_LIMIT = 0
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
