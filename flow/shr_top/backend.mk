# clock tree
# Clock buffers take the flops' flavour, the first in ASAP7_USE_VT.
export CTS_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export MIN_CLOCK_ROUTING_LAYER = M4
# in ps, how far a tile's clk pin may stay ahead of its target on the trunk
export TILE_CLOCK_TOLERANCE = 10
# in ps, the SDC's unit
export HOLD_MARGIN = 5
export HOLD_BUFFERS = HB*xp67_ASAP7_75t_*
# The register tree clocks gated groups up to 270 ps apart (runs/top-clock.rst),
# and hold repair on the 8,800 shift paths between them ran over 20 minutes
# without a result. Until the tree is rebuilt, each repair may add at most
# this share of the cells, and what is left is counted.
export HOLD_BUFFER_PERCENT = 2
# Setup repair after the tree runs about 4 iterations a second and keeps
# working on scan port paths into the tiles that it cannot mend, so it stops
# after 2,000.
export SETUP_REPAIR_ITERATIONS = 2000

# routing
# The spine is the only east-west passage. This first pass routes what a
# placement like top-h leaves (15,560 before the tree) to count the router's
# violations, and stops at global route on anything as crowded as top-e.
export ROUTING_ADJUSTMENT = 0.15
# On the tile, the router's violations fell from 10,230 to about 900 in nine
# rounds, some 80 a round after the third, so the pass stops at round six.
export DETAILED_ROUTE_ROUNDS = 6
export OVERFLOW_LIMIT = 40000
# The router's default of 50 rip-up rounds ran over 15 minutes on top-h
# without a word. Ten rounds on the far more crowded top-d took about an
# hour.
export ROUTE_CONGESTION_ITERATIONS = 10
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
