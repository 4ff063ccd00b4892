set corner $::env(ABSTRACT_CORNER)
foreach file $::env(ABSTRACT_LIB_FILES) {
    read_liberty $file
}
read_db $::env(ABSTRACT_SOURCE)

# A timing model counts the clock port's driving cell into every arc, so the
# tile's SDC leaves it out when writing_views is set.
set ::writing_views 1
read_sdc $::env(TILE_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# timing view
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name shr_tile_$corner -cell_name shr_tile \
    $::env(ABSTRACT_DIR)/shr_tile_$corner.lib

# physical view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/shr_tile.lef
    source $::env(FLOW_DIR)/scripts/lef_outline.tcl
    obstruct_outline $::env(ABSTRACT_DIR)/shr_tile.lef
}
