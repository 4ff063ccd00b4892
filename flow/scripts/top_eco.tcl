# the routed top with its clock branches trimmed (top_clock_trim.tcl)
set database 5_trim.odb
source $::env(FLOW_DIR)/scripts/top_open.tcl

set block [ord::get_db_block]
set summary [open $::env(BUILD_DIR)/reports/5_eco_summary.txt w]

# routed parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_route.spef
}
set report_name 5_eco_before
source $::env(FLOW_DIR)/scripts/report.tcl

# masters as routed
set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [[$inst getMaster] getName]
}

# repair
global_route -start_incremental
source $::env(FLOW_DIR)/scripts/gate_scan_enable.tcl

source $::env(FLOW_DIR)/scripts/top_repair.tcl

# legalization of new and resized cells
# Cells that kept their master are locked, so that only the new and resized
# ones move and the rest keep their wires.
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement -max_displacement {150 150}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the nets whose pins changed
set torn 0
set nets $::scan_enable_nets
# the clock nets that took the loads of a trimmed delay buffer
set channel [open $::env(BUILD_DIR)/reports/5_clock_trim_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 252 "trimmed clock net $name is not in the database"
        }
        dict set nets $name $net
    }
}
close $channel
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr torn
    }
}
puts $summary "eco: [llength $changed] new or resized cells, wires of $torn nets taken up"
# The routed top still overflows, so the incremental route is allowed to.
global_route -end_incremental -allow_congestion \
    -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)

estimate_parasitics -global_routing
set report_name 5_eco_grt
source $::env(FLOW_DIR)/scripts/report.tcl
write_db $::env(BUILD_DIR)/5_eco_grt.odb

source $::env(FLOW_DIR)/scripts/top_eco_route.tcl
