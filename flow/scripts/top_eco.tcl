# the routed top with its clock branches trimmed (top_clock_trim.tcl)
set database 5_trim.odb
set constraints_later 1
source $::env(FLOW_DIR)/scripts/top_open.tcl

set block [ord::get_db_block]
set summary [open $::env(BUILD_DIR)/reports/5_eco_summary.txt w]

# routed parasitics, then the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Read before the parasitics, it picked
# one by arrivals without wires, and top-r's ECO left hold +6.4 ps at SS by
# its own reading where sign-off, which reads the SDC on its parasitics,
# found -8.5 ps on scan_in[35]. The parasitics are read again after the SDC,
# whose port loads are timed wrongly until they are.
proc routed_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(BUILD_DIR)/5_route.spef
    }
}
routed_parasitics
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
routed_parasitics
set report_name 5_eco_before
source $::env(FLOW_DIR)/scripts/report.tcl

# Masters of the cells by name, so that a round can tell its new and resized
# cells from the rest.
proc masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalizes the cells that are new or resized against $before and takes up
# the wires of their nets and of the nets in $nets (a dict of name to net),
# so that the detailed route reaches them afresh. Cells that kept their
# master are locked, so that only the changed ones move and the rest keep
# their wires. Returns the count of changed cells and of nets taken up.
proc legalize_and_tear {block before nets} {
    set locked {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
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
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    set torn 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr torn
        }
    }
    return [list [llength $changed] $torn]
}

# first round: repair against the route's parasitics
set routed [masters $block]
global_route -start_incremental

# clock cells onto the core straps
# The tree stage puts each memory's clock buffer and its delay buffers beside
# the memory's clock pin, at the end of a row stub between the last core
# strap and the macro. Their current then runs 3 to 4 um along the M1 and M2
# rails to the nearest via stack. On top-n two BUFx12 on one VSS rail at the
# east end had the top's worst static drop, 7.4 mV against 4.3 mV anywhere
# else (runs/top-signoff.rst). Each clock cell within 6 um of a macro and
# more than 1.5 um from a core VSS strap is centred on the nearest strap pair
# clear of the macros, and is legalized and rerouted with the repair's cells.
set core [$block getCoreArea]
set straps {}
foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"
            && [$box yMax] - [$box yMin] > 0.9 * ([$core yMax] - [$core yMin])} {
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set straps [lsort -integer -unique $straps]
set pair_offset [expr {round(0.096 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set near_macro [expr {6 * [$block getDbUnitsPerMicron]}]
set off_strap [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set macro_distance 1e12
        foreach macro $macros {
            if {[$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
                set distance [expr {max([$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax])}]
                set macro_distance [expr {min($macro_distance, $distance)}]
            }
        }
        set order [lsort -integer -index 0 [lmap strap $straps {list [expr {abs($strap + $pair_offset - $centre)}] $strap}]]
        if {$macro_distance > $near_macro || [lindex $order 0 0] <= $off_strap} {
            continue
        }
        foreach candidate $order {
            set x [expr {[lindex $candidate 1] + $pair_offset - $width / 2}]
            set clear 1
            foreach macro $macros {
                if {$x + $width > [$macro xMin] - $margin && $x < [$macro xMax] + $margin
                    && [$box yMax] > [$macro yMin] - $margin && [$box yMin] < [$macro yMax] + $margin} {
                    set clear 0
                }
            }
            if {$clear} {
                break
            }
        }
        $inst setLocation $x [$box yMin]
        dict set routed [$inst getName] moved
        incr moved
    }
}
puts $summary "eco supply: $moved clock cells beside macros centred on core straps"

source $::env(FLOW_DIR)/scripts/gate_scan_enable.tcl

# Global route estimates under the routed parasitics, so that a net that the
# repair changes is timed by its route in the incremental global route.
# Without an estimate it is timed by the wire load model, with no wire at
# all: on top-r the repair's setup moved from -68.4 ps to +0.014 ps by that
# reading (EST-0027), and sign-off found -74.0 ps. Placement estimates
# stopped the repair on top-r's routed database (EST-0104 when made ahead of
# the edits above, GRT-0703 when made after them).
estimate_parasitics -global_routing
routed_parasitics

source $::env(FLOW_DIR)/scripts/top_repair.tcl

# wires of the nets whose pins changed, and of the clock nets that took the
# loads of a trimmed delay buffer
set nets $::scan_enable_nets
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
lassign [legalize_and_tear $block $routed $nets] changed torn
puts $summary "eco: $changed new or resized cells, wires of $torn nets taken up"
# The routed top still overflows, so the incremental route is allowed to.
global_route -end_incremental -allow_congestion \
    -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)

# second round: slews against global route parasitics
# The first round's electrical repair reads a new or torn net by its
# placement estimate, since the route's parasitics do not hold it: on top-m
# it left 38 slew misses at global route, one a hold buffer's net at 500 ps
# against the 320 ps limit (runs/top-eco.rst). This round repairs slews
# against the global route. The resizer cannot take its parasitics from the
# global route itself here: on top-m it stopped on a net whose global route
# reached one of its two pins (RSZ-0074). So they are written out and read
# back over placement estimates, as the route's were for the first round.
set grt_spef $::env(BUILD_DIR)/5_eco_grt1.spef
file delete {*}[glob -nocomplain [file rootname $grt_spef]*.spef]
estimate_parasitics -global_routing -spef_file $grt_spef
set report_name 5_eco_grt1
source $::env(FLOW_DIR)/scripts/report.tcl
estimate_parasitics -placement
foreach corner {slow fast} {
    set file [lindex [glob -nocomplain [file rootname $grt_spef]*$corner*.spef] 0]
    if {$file eq ""} {
        set file $grt_spef
    }
    if {![file exists $file]} {
        utl::error FLW 254 "no parasitics written for the $corner corner at global route"
    }
    read_spef -corner $corner $file
}
# The hold buffers are not held here: with them held, the first round's
# pass over their nets found 28 slew misses on top-m and mended none. A
# hold buffer that the resizer sizes to another cell gets its own master
# back, so that its delay stays, and buffers behind it stay too.
set repaired [masters $block]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] && [dict exists $repaired $name]} {
        set master [dict get $repaired $name]
        if {$master ne [[$inst getMaster] getName]} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr restored
        }
    }
}
puts $summary "eco slews at global route: $restored hold buffers given back their master"
lassign [legalize_and_tear $block $repaired [dict create]] changed torn
puts $summary "eco slews at global route: $changed new or resized cells, wires of $torn nets taken up"
global_route -end_incremental -allow_congestion \
    -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)

estimate_parasitics -global_routing
set report_name 5_eco_grt
source $::env(FLOW_DIR)/scripts/report.tcl
write_db $::env(BUILD_DIR)/5_eco_grt.odb

source $::env(FLOW_DIR)/scripts/top_eco_route.tcl
