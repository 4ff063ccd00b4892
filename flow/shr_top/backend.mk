# clock tree
# The builder's buffers are of the fastest flavour too: at SS each stage of
# BUFx12 in LVT cost about 45 ps on the first trunk (runs/top-clock.rst).
export CTS_BUFFER = BUFx12_ASAP7_75t_SL
export CLOCK_WIRE_LAYER = M5
export MIN_CLOCK_ROUTING_LAYER = M4
# Clock gates whose registers spread over more than this many um are copied,
# one copy for each group of about CLOCK_GATE_SINKS registers
# (runs/top-clock.rst).
export CLOCK_GATE_SPAN = 100
export CLOCK_GATE_SINKS = 100
# Each such group is split again while its registers span more than
# CLOCK_GROUP_SPAN um in either direction (top_cts.tcl).
export CLOCK_GROUP_SPAN = 40
# The top's own clock trunk ends in one tap for each region of this many um
# square, with a repeater of CLOCK_TRUNK_BUFFER every CLOCK_REPEATER_DISTANCE
# um. Branches are then padded with CLOCK_DELAY_BUFFER to within
# CLOCK_LEAF_TOLERANCE ps of the latest (runs/top-clock.rst). The trunk uses
# the fastest flavour, since its stages, not its wires, set the insertion.
export CLOCK_REGION = 60
export CLOCK_REPEATER_DISTANCE = 180
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_LEAF_TOLERANCE = 10
# in ps, a delay buffer's delay in the first round of padding (top_cts.tcl)
export CLOCK_DELAY_STEP = 35
# The ECO stage takes delay buffers out of a clock branch while its latest
# register stays within this many ps of the tiles' latest register, read with
# the slow corner alone on the routed top (top_clock_trim.tcl), and none of
# its registers falls more than CLOCK_TRIM_RANGE ps below that register plus
# the tolerance (sign-off's skew limit is 100 ps).
export CLOCK_TRIM_TOLERANCE = 10
export CLOCK_TRIM_RANGE = 85
# At the tree stage, a clock gate whose registers miss setup as capture gets
# up to CLOCK_SKEW_PADS delay buffers in front of it, while the paths out of
# its registers keep CLOCK_SKEW_MARGIN ps of setup slack and its latest
# register stays CLOCK_INSERTION_MARGIN ps inside the insertion limit
# (clock_skew_pads.tcl). In the ECO's trim, the delay buffers above such
# registers stay, under the same slack margin, while the registers below
# them stay CLOCK_PAD_INSERTION_MARGIN ps inside the limit by the routed
# estimate, since on top-r that estimate of the top's latest register came
# 4.5 ps before flat timing (top_clock_trim.tcl).
export CLOCK_SKEW_PADS = 4
export CLOCK_SKEW_MARGIN = 20
export CLOCK_PAD_INSERTION_MARGIN = 10
# in ps, how far a tile's clk pin may stay ahead of its target on the trunk
export TILE_CLOCK_TOLERANCE = 10
# The specification's clock insertion limit at SS, in ps, and the margin below
# it at which the tree stage aims the tiles' latest register by its placement
# estimate (top_cts.tcl). That estimate came 15 to 45 ps above flat timing on
# top-r (runs/top-feeder.rst).
export CLOCK_INSERTION_LIMIT = 595
export CLOCK_INSERTION_MARGIN = 5
# the margin of the ECO's estimate on the routed top (top_clock_trim.tcl)
export CLOCK_TRIM_INSERTION_MARGIN = 25
# in ps, the SDC's unit
export HOLD_MARGIN = 5
export HOLD_BUFFERS = HB*xp67_ASAP7_75t_*
# The register tree clocked gated groups up to 270 ps apart on its first
# builds (runs/top-clock.rst), and hold repair on the 8,800 shift paths
# between them ran over 20 minutes without a result, so each repair may add
# at most this share of the cells, and what is left is counted. With the
# rebuilt tree, top-l's ECO reached the cap of 2% (1,417 hold buffers,
# RSZ-0060) and left the shift paths between registers 76 ps apart at FF
# 26.8 ps short (runs/top-eco.rst).
export HOLD_BUFFER_PERCENT = 4
# Setup repair after the tree runs about 4 iterations a second and keeps
# working on scan port paths into the tiles that it cannot mend, so it stops
# after 2,000.
export SETUP_REPAIR_ITERATIONS = 2000

# routing
# With the map macros at the west end the spine no longer overflows (48
# after three rip-up rounds at placement on top-l, 0 in the route stage of
# top-m and top-n, against 3,797 and 2,039 on top-j and top-k), so the route
# stage repairs after global route and routes in detail until the router's
# violations are gone or the rounds run out. That repair crashed on top-l in
# the router's pin access during the third incremental global route (signal
# 11), with the trunk nets then at double width, which the rules do not
# allow; on top-m's tree, with the trunk at the layers' width, it ran
# through in 1 hour 10 minutes and left setup +0.3 ps and hold -1.4 ps at FF
# by the global route estimate (runs/top-signoff.rst).
export ROUTING_ADJUSTMENT = 0.15
export ROUTE_REPAIR = 1
export DETAILED_ROUTE_ROUNDS = 20
export OVERFLOW_LIMIT = 2000
# The ECO's detailed route on top-l stood at 83 violations after round 5
# and 77 after round 8, each later round taking 15 to 20 minutes: what is
# left is the M5 rectangle rule on the double-width trunk nets, which more
# rounds do not mend (runs/top-eco.rst). The router counts the last
# iteration inclusively, so this runs seven rounds.
# On top-p the ECO's seven rounds left 65 violations, stuck from the fourth
# round on, and 20 further rounds on a copy of its database took them to 7,
# most of those rounds under three minutes (runs/release.rst). The stage
# now runs 21 rounds; the router stops early at none.
export ECO_ROUTE_ROUNDS = 20
# The router's default of 50 rip-up rounds ran over 15 minutes on top-h
# without a word. Ten rounds on the far more crowded top-d took about an
# hour.
export ROUTE_CONGESTION_ITERATIONS = 10
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
