# floorplan
# The die is two tiles and the spine high and twice that wide, so it follows
# the tile abstract. Rows are 0.27 um and sites 0.054 um, and every size below
# is a whole number of both.
#
# The tiles block M1 to M6, so the spine carries every east-west net, about
# 1,900 at the west end of the tile span. With the map macros at the west
# end, every layer of the spine is open: M2, M4 and M6 give about 62 tracks
# a micron. The first floorplan put the macros in a row in the spine, and
# its global route overflowed by 2,039 with this 105.84 um spine (top-k,
# runs/top-route.rst). The spine stays at 105.84 um (392 rows) until the
# new placement's global route gives its demand.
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

# The first read data pin of a map macro lies 48 nm from its edge, so with
# the banks of a block abutting, its M4 access came 48 nm from the next
# bank's obstruction, where M4 wants 72 nm (4 of top-m's 8 router
# violations after its route stage, runs/top-signoff.rst). The banks of a
# block stand one row apart.
export MEMORY_STACK_GAP = 0.27

# M2 is kept this far in um off each map macro's pin edge (top_floorplan.tcl).
export MEMORY_PIN_EDGE_M2 = 0.108

# scan
export SCAN_CHAINS = 48
export SCAN_MAX_LENGTH = 300

# place
# Each broadcast buffer drives the two tile pins of its column, one above
# it and one below. Its lane is one of this many, spread over the spine's
# height less this clearance in um at each tile edge, which the pins' own
# turns need.
export COLUMN_BUFFER = BUFx4f_ASAP7_75t_R
export COLUMN_BUFFER_LANES = 24
export COLUMN_BUFFER_CLEARANCE = 6.0
# The sample input registers stand in the gaps between this many of the
# first M5 strap pairs at the west edge, with the cells of the band kept off
# those pairs; the band runs this far in um beyond the first and the last
# sample pin.
export SAMPLE_GAPS = 4
export SAMPLE_BAND_MARGIN = 2.7
export PLACE_DENSITY = 0.60

# congestion
export CONGESTION_ITERATIONS = 3
export MAX_FANOUT = 24
