set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set design shr_top

define_corners $corner
foreach file $::env(HANDOFF_LIB_FILES) {
    read_liberty $file
}
read_db $::env(HANDOFF_DB)

# constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# timing view
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# physical view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    source $::env(FLOW_DIR)/scripts/lef_outline.tcl
    obstruct_outline $out/$design.lef
}
