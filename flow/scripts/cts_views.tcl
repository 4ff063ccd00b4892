set corner $::env(VIEW_CORNER)
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
}
read_db $::env(BUILD_DIR)/4_cts.odb

# early views
# Written from the tile's clock tree stage, so that the top's tree can be
# built before the tile is routed. Their latency runs a few tens of ps over
# the routed tile's, and the top's route stage repairs hold against the
# routed views.
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name shr_tile_$corner -cell_name $::env(DESIGN_NAME) \
    $::env(EARLY_VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
