define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
}
read_db $::env(BUILD_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
set_dont_use $::env(PLACE_DONT_USE)
set_max_fanout $::env(MAX_FANOUT) [current_design]
set summary [open $::env(BUILD_DIR)/reports/5_route_summary.txt w]

# global route
# The router writes its congestion report only where it overflows, and stops
# if it can't clear it.
set congestion_report $::env(BUILD_DIR)/reports/5_route_congestion.rpt
file delete $congestion_report
pin_access
global_route -congestion_report_file $congestion_report
set overflow 0
if {[file exists $congestion_report]} {
    set congestion [open $congestion_report]
    foreach {-> count} [regexp -all -inline {overflow:(\d+)} [read $congestion]] {
        incr overflow $count
    }
    close $congestion
}
puts $summary "global route overflow $overflow"

# repair at global route
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_BUFFERS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_BUFFERS)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Legalizing and routing the hold buffers costs setup again (18 ps on a
# placement of this tile), which a second pass wins back.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# antennas
repair_antennas -iterations 5
puts $summary "antenna violations after global route [check_antennas]"

estimate_parasitics -global_routing
set report_name 5_grt
source $::env(FLOW_DIR)/scripts/report.tcl

# detailed route
detailed_route -output_drc $::env(BUILD_DIR)/reports/5_route_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_ROUNDS)

# Written before extraction, which drops the router's patches.
write_db $::env(BUILD_DIR)/5_route.odb

puts $summary "detailed route violations [drt::detailed_route_num_drvs]"
puts $summary "antenna violations after detailed route \
    [check_antennas -report_file $::env(BUILD_DIR)/reports/5_route_antenna.txt]"
close $summary

# extracted timing
# The SPEF is read once for each corner, or the fast corner keeps the slow
# one's parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/5_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_route.spef
}
set report_name 5_route
source $::env(FLOW_DIR)/scripts/report.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl
