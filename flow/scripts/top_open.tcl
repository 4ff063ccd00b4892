# The top's session: both corners, the database named by $database, its
# constraints with the tree built, and the routing layers.
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
}
read_db $::env(BUILD_DIR)/$database
set ::clock_tree_built 1
# A session that reads parasitics first reads the constraints after them
# ($constraints_later).
if {![info exists constraints_later]} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
set_dont_use $::env(PLACE_DONT_USE)
set_max_fanout $::env(MAX_FANOUT) [current_design]
