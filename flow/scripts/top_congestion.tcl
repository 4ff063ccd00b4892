read_db $::env(BUILD_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# placement picture
# save_image needs an explicit area when the GUI runs offscreen.
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 600 $::env(BUILD_DIR)/3_place.png

# global route
# One pass over the placed design for the overflow and the map, with its
# wires thrown away. A few rip-up rounds are enough to rank the hot spots,
# and each takes about six minutes here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_iterations $::env(CONGESTION_ITERATIONS) \
    -congestion_report_file $::env(BUILD_DIR)/reports/3_congestion.rpt

# congestion picture
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 600 $::env(BUILD_DIR)/3_congestion.png
