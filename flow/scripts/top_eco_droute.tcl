# Detailed route of the ECO again from its database saved after global
# route (5_eco_grt.odb), for a pass whose detailed route stopped.
set database 5_eco_grt.odb
source $::env(FLOW_DIR)/scripts/top_open.tcl
set block [ord::get_db_block]
set summary [open $::env(BUILD_DIR)/reports/5_eco_summary.txt a]
source $::env(FLOW_DIR)/scripts/top_eco_route.tcl
