# detailed route, extraction and timing of the top after the ECO's global
# route (sourced by top_eco.tcl and top_eco_droute.tcl); $block and $summary
# are set.

# Pins that the router found without an access point in an ECO's detailed
# route (DRT-1231), on nets that the ECO had not touched: the wires of every
# net on their cells are taken up, so that the router reaches them afresh.
# The committed list holds those of earlier runs, and the build folder's
# list those that this stage has met so far.
set found_pins $::env(BUILD_DIR)/eco_access_pins_found.txt
set access_nets 0
foreach list [list $::env(FLOW_DIR)/$::env(DESIGN_NAME)/eco_access_pins.txt $found_pins] {
    if {![file exists $list]} {
        continue
    }
    set channel [open $list]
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
}
puts $summary "access pins: wires of $access_nets nets taken up"

# detailed route
# A pin without access point stops the router with DRT-1231, which names the
# pin only in the log. The pin is added to the build folder's list and the
# stage ends with code 3, on which make runs the detailed route again from
# 5_eco_grt.odb.
if {[catch {detailed_route -output_drc $::env(BUILD_DIR)/reports/5_eco_drc.rpt -verbose 1 \
                -droute_end_iter $::env(ECO_ROUTE_ROUNDS)} message]} {
    if {$message ne "DRT-1231"} {
        error $message
    }
    set channel [open $::env(ROUTE_LOG)]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {![llength $pins]} {
        utl::error FLW 255 "DRT-1231 without a pin name in $::env(ROUTE_LOG)"
    }
    set channel [open $found_pins a]
    foreach {line pin} $pins {
        puts $channel $pin
    }
    close $channel
    puts $summary "detailed route stopped on a pin without access point: [lindex $pins end]"
    close $summary
    exit 3
}
# The sample band's keep-outs under the strap pairs (top_place.tcl) end
# with the last placement, so that the final stage's fill closes the rows
# under those straps.
set keepouts 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr keepouts
    }
}
puts $summary "placement keep-outs taken out before the fill: $keepouts"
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
