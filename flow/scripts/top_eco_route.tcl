# detailed route, extraction and timing of the top after the ECO's global
# route (sourced by top_eco.tcl and top_eco_droute.tcl); $block and $summary
# are set.

# Pins that the router found without an access point in an ECO's detailed
# route (DRT-1231), on nets that the ECO had not touched: the wires of every
# net on their cells are taken up, so that the router reaches them afresh.
set channel [open $::env(FLOW_DIR)/$::env(DESIGN_NAME)/eco_access_pins.txt]
set access_nets 0
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set inst [$block findInst [file dirname $line]]
    if {$inst eq "NULL"} {
        utl::error FLW 253 "no cell [file dirname $line] for the access pin $line"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr access_nets
        }
    }
}
close $channel
puts $summary "access pins: wires of $access_nets nets taken up"

# detailed route
detailed_route -output_drc $::env(BUILD_DIR)/reports/5_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_ROUNDS)
write_db $::env(BUILD_DIR)/5_eco.odb
puts $summary "detailed route violations [drt::detailed_route_num_drvs]"
puts $summary "antenna violations after detailed route \
    [check_antennas -report_file $::env(BUILD_DIR)/reports/5_eco_antenna.txt]"
close $summary

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/5_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_eco.spef
}
set report_name 5_eco
source $::env(FLOW_DIR)/scripts/report.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl
