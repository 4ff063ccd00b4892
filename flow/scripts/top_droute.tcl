# Detailed route of the top again from the database saved after global
# route (5_1_grt.odb), for a pass whose detailed route stopped.
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
}
read_db $::env(BUILD_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set summary [open $::env(BUILD_DIR)/reports/5_route_summary.txt a]

# A macro that moves by less than a track stays in its global route cells.
source $::env(FLOW_DIR)/scripts/top_tracks.tcl

source $::env(FLOW_DIR)/scripts/top_detail_route.tcl
