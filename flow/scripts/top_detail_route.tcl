# detailed route, extraction and timing of the top, after global route
# (sourced by top_route.tcl and top_droute.tcl); $summary is open.

# detailed route
# The first pass stops after a set number of rounds and counts what is left.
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
