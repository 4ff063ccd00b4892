# Detailed route of the top again from the database saved after global
# route (5_1_grt.odb), for a pass whose detailed route stopped.
set database 5_1_grt.odb
source $::env(FLOW_DIR)/scripts/top_open.tcl
set summary [open $::env(BUILD_DIR)/reports/5_route_summary.txt a]

# A macro that moves by less than a track stays in its global route cells.
source $::env(FLOW_DIR)/scripts/top_tracks.tcl

source $::env(FLOW_DIR)/scripts/top_detail_route.tcl
