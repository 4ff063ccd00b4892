set database 4_cts.odb
source $::env(FLOW_DIR)/scripts/top_open.tcl

set summary [open $::env(BUILD_DIR)/reports/5_route_summary.txt w]

# clock nets without the builder's rule
# With overflow left after its rip-up rounds, the global router takes the
# rule off a dozen clock nets (GRT-0273) and starts all its rounds again; on
# top-h it did so over and over for an hour. The builder's rules come off,
# and only the trunk keeps its own.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
utl::info FLW 242 "non-default rule taken off $ndr_nets nets"

# global route
# The router writes its congestion report only where it overflows. A route
# over the limit stops here.
set congestion_report $::env(BUILD_DIR)/reports/5_route_congestion.rpt
file delete $congestion_report
pin_access
global_route -allow_congestion -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -verbose \
    -congestion_report_file $congestion_report
set overflow 0
if {[file exists $congestion_report]} {
    set congestion [open $congestion_report]
    foreach {-> count} [regexp -all -inline {overflow:(\d+)} [read $congestion]] {
        incr overflow $count
    }
    close $congestion
}
puts $summary "global route overflow $overflow"
if {$overflow > $::env(OVERFLOW_LIMIT)} {
    close $summary
    utl::error FLW 232 "global route overflow $overflow, over $::env(OVERFLOW_LIMIT): not worth a detailed route"
}

# Repair at global route, of timing and antennas, costs three incremental
# global routes and more in the antenna rounds: 1 hour 10 minutes on top-m's
# tree, 46 minutes of it in hold repair. A pass can leave it to the ECO
# stage (ROUTE_REPAIR = 0).
if {$::env(ROUTE_REPAIR)} {
    # repair at global route
    # Repair buffers on nets that cross a tile land over it, up to 38 um from
    # the nearest row, where the legalizer's default reach of 100 rows stopped
    # (DPL-0036 on top-h), so every legalization here may move a cell 150 um.
    set displacement {150 150}
    # The port budgets count from the register nearest the mean clock
    # arrival, which the SDC picks when it is read: read again on the global
    # route's parasitics, and those estimated again for the ports' loads.
    estimate_parasitics -global_routing
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    repair_design
    global_route -start_incremental
    detailed_placement -max_displacement $displacement
    global_route -end_incremental

    estimate_parasitics -global_routing
    repair_timing -setup
    # The SDC holds scan_en low. Here it is let free for hold repair, so that the
    # shift paths from QN to SI are mended too, with its setup paths cut, since
    # sign-off times them only in the shift mode at 5 ns.
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    unset_dont_use $::env(HOLD_BUFFERS)
    # hold repair stops with an error at its buffer cap, and the stage goes on
    if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
        utl::warn FLW 239 "hold repair stopped: $message"
    }
    set_dont_use $::env(HOLD_BUFFERS)
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    global_route -start_incremental
    detailed_placement -max_displacement $displacement
    global_route -end_incremental

    # Legalizing the hold buffers cost 18 ps of setup on the dev tile, won back
    # by a second pass.
    estimate_parasitics -global_routing
    repair_timing -setup
    global_route -start_incremental
    detailed_placement -max_displacement $displacement
    global_route -end_incremental
    check_placement -verbose

    # antennas
    repair_antennas -iterations 5
    puts $summary "antenna violations after global route [check_antennas]"
}

estimate_parasitics -global_routing
set report_name 5_grt
source $::env(FLOW_DIR)/scripts/report.tcl

# Saved so that detailed routing can start again from here.
write_db $::env(BUILD_DIR)/5_1_grt.odb

source $::env(FLOW_DIR)/scripts/top_detail_route.tcl
