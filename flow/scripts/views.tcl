set corner $::env(VIEW_CORNER)
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $file
}
read_db $::env(BUILD_DIR)/6_final.odb

# A timing model counts the clock port's driving cell into every arc, so the
# tile's SDC leaves it out when writing_views is set.
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/6_final_$corner.spef

# timing view
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name shr_tile_$corner -cell_name $::env(DESIGN_NAME) \
    $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib

# clock at this corner
set report_name views_$corner
source $::env(FLOW_DIR)/scripts/clock_report.tcl

# physical view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
    source $::env(FLOW_DIR)/scripts/lef_outline.tcl
    obstruct_outline $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
