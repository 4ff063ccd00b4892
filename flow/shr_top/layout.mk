# floorplan
# The die is two tiles and the spine high and twice that wide, so it follows
# the tile abstract. Rows are 0.27 um and sites 0.054 um, and every size below
# is a whole number of both.
#
# The tiles block M1 to M6, so the spine carries every east-west net, about
# 2,000 at its middle. Beside the macro row M2, M4 and M6 give 64 tracks a
# micron, over the 46.8 um of the macros only M6 gives 15.6. A spine of
# 95.04 um (352 rows) has 48.2 x 64 + 46.8 x 15.6 = 3,800 tracks, and its
# global route (top-h) still overflowed by 10,283, mostly along the bands
# beside the macros. 105.84 um (392 rows, top-j) gives 59.0 x 64 + 730 =
# 4,510 and overflowed by 3,797 where top-h did by 15,560 at placement
# (runs/top-spine.rst).
export CORE_MARGIN = 1.08
export SPINE_HEIGHT = 105.84
# Channels of 5.4 um, one strap pitch, keep the spine short. No route needs
# them, because every tile pin faces the spine.
export TILE_CHANNEL = 5.4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYERS_VERTICAL = M3 M5
export PIN_LAYERS_HORIZONTAL = M4 M6
export TAP_DISTANCE = 25

# Between the facing pin edges of a bank pair go about five hold buffers for
# each of the 265 inputs of both macros, 2,650 BUFx2 of 0.073 um2, which is
# 193 um2 or 4.1 um along the 46.8 um edge. At half density that is 8.3 um,
# and the rest of the 12.42 um (230 sites) lets the 512 read nets turn out.
export MEMORY_PIN_GAP = 12.42

# scan
export SCAN_CHAINS = 48
export SCAN_MAX_LENGTH = 300

# place
# Each broadcast buffer drives the two tile pins of its column, one beside
# it and one across the macro row.
export COLUMN_BUFFER = BUFx4f_ASAP7_75t_R
# Buffers of one band and column stand in this many rows, so they start
# about a micron apart.
export COLUMN_BUFFER_ROWS = 8
# Share of the broadcast trunks in the north band, the rest run in the south
# band. The north band also carries the ray queue and the results to the
# reorder buffer. With half of the trunks there (top-f) it overflowed ten
# times as much as the south band, with a third (top-g) half as much.
export NORTH_TRUNK_SHARE = 0.4
# Sample input registers stand in a column this far from the core's west edge.
export SAMPLE_COLUMN = 2.7
export PLACE_DENSITY = 0.60

# congestion
export CONGESTION_ITERATIONS = 3
export MAX_FANOUT = 24
