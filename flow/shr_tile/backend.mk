# scan enable tree, leaves first: cell and most loads per level
export SCAN_ENABLE_TREE = BUFx6f_ASAP7_75t_L 16 BUFx12f_ASAP7_75t_L 16 BUFx16f_ASAP7_75t_L 32

# clock tree
# Clock buffers take the flops' flavour, the first in ASAP7_USE_VT.
export CTS_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export MIN_CLOCK_ROUTING_LAYER = M4
# in ps, the SDC's unit
export HOLD_MARGIN = 10
export HOLD_BUFFERS = HB*xp67_ASAP7_75t_*
export INPUT_DELAY_CELL = HB4xp67_ASAP7_75t_R

# routing
export ROUTING_ADJUSTMENT = 0.15
# On the tile, the router's violations fell from 10,230 to about 900 in nine
# rounds, some 80 a round after the third, so the pass stops at round six.
export DETAILED_ROUTE_ROUNDS = 6
