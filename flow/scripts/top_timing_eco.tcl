# A second ECO round on the routed top, against the parasitics extracted
# after the ECO. It runs with BUILD_DIR set to a folder of its own, so that
# the ECO's route script (top_eco_route.tcl) writes this round's database,
# parasitics and reports there under the ECO's names.
set database ../5_eco.odb
set constraints_later 1
source $::env(FLOW_DIR)/scripts/top_open.tcl

set block [ord::get_db_block]
set summary [open $::env(BUILD_DIR)/reports/5_eco_summary.txt w]

# extracted parasitics, then the constraints, then the parasitics again
# (the order of top_eco.tcl, for the same reason)
proc extracted_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(BUILD_DIR)/../5_eco.spef
    }
}
extracted_parasitics
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extracted_parasitics
set report_name 5_timing_eco_before
source $::env(FLOW_DIR)/scripts/report.tcl

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
# The pins of each net, so that nets whose pins the repair changes without
# changing a cell's master are routed again too: a removed buffer merges its
# two nets, and a pin swap moves nets between a cell's pins. Kept with their
# wires, such nets broke the router's connectivity check on top-u (DRT-0206,
# 40 nets with a pin not visited).
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend list [$bterm getName]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
set pins_before [net_pins $block]
# Nets that the repair changes are read by their placement estimate, and
# the rest keep their extracted parasitics. The incremental global route
# starts only after the repair: started before it, on top-t's ECO database
# the resizer stopped on a net whose global route reached one of its two
# pins (RSZ-0074) with global route estimates, and the setup repair stopped
# with GRT-0703 with placement estimates.
estimate_parasitics -placement
extracted_parasitics

# slews
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup
# The ECO's repair read its changed nets by their global route and the
# trimmed clock nets by the route stage's parasitics, and ended at +0.2 ps
# where the extraction after it found -28.6 ps on top-s. Here every unchanged
# net has its extracted parasitics. The margin covers the reading of the
# changed ones: on a try on top-t's route stage database, a repair to +5.2 ps
# read -5.5 ps at the global route after it (runs/top-clock-mend.rst).
# Buffers are not removed: on top-u, 45 of the 47 buffers that the setup
# repair removed were the ECO's hold buffers.
set setup_margin 15
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal \
    -max_iterations $::env(SETUP_REPAIR_ITERATIONS)

# hold
# Against the constraints as they are, without the flow's hold margin, and
# keeping the setup repair's margin. On top-u, the 5 ps margin gave 259 hold
# buffers on 288 endpoints, most of them on the sample inputs, where the
# extraction after the route read setup at -65.6 ps (a hold buffer's output
# at 452 ps of slew), and hold stayed at -3.6 ps at FF.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_dont_use $::env(HOLD_BUFFERS)
if {[catch {repair_timing -hold -hold_margin 0 -setup_margin $setup_margin \
        -max_buffer_percent 1} message]} {
    utl::warn FLW 320 "hold repair stopped: $message"
}
set_dont_use $::env(HOLD_BUFFERS)
set_case_analysis 0 [get_ports scan_en]

# nets of the changed cells and nets with changed pins, made again for the
# incremental global route
# The incremental global route routes the nets that change while it runs.
# Nets that the repair made before it started got no guides (96 of them on
# a try on top-t's ECO database), so every net of a new or resized cell, and
# every net whose pins changed, is made again under the same name, with the
# same pins, once it has started.
set remade [dict create]
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set remade $name [$block findNet $name]
    }
}
puts $summary "timing eco: [dict size $remade] nets with pins changed"
global_route -start_incremental
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set remade [$net getName] $net
        }
    }
}
dict for {name net} $remade {
    set type [$net getSigType]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    foreach iterm $iterms {
        $iterm disconnect
    }
    foreach bterm $bterms {
        $bterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms {
        $iterm connect $net
    }
    foreach bterm $bterms {
        $bterm connect $net
    }
}
puts $summary "timing eco: [dict size $remade] nets of new or resized cells made again"

# cells to legalize and nets to route again
# Cells that kept their master are locked, so that only new and resized
# cells move. The nets of the first ECO's router violations are routed again
# too (reports/5_eco_drc.rpt).
set torn [dict create]
set changed 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set torn [$net getName] $net
        }
    }
}
set origin [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set origin [$inst getName] [$inst getLocation]
    }
}
detailed_placement -max_displacement {150 150}
# cells that the legalizer moved more than 5 um from where the repair put them
set microns [$block getDbUnitsPerMicron]
dict for {name location} $origin {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / double($microns)}]
    if {$distance > 5} {
        puts $summary [format "timing eco: %s (%s) legalized %.1f um away" $name [[$inst getMaster] getName] $distance]
    }
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set violations $::env(BUILD_DIR)/../reports/5_eco_drc.rpt
if {![file exists $violations]} {
    utl::error FLW 321 "no router violation report $violations"
}
set channel [open $violations]
# The report writes a net's name as the database holds it, escapes and all.
foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set torn [$net getName] $net
    }
}
close $channel
set wires 0
dict for {name net} $torn {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts $summary "timing eco: $changed new or resized cells, wires of $wires nets taken up"
global_route -end_incremental -allow_congestion \
    -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)

estimate_parasitics -global_routing
set report_name 5_eco_grt
source $::env(FLOW_DIR)/scripts/report.tcl
write_db $::env(BUILD_DIR)/5_eco_grt.odb

# Pins that this round's detailed route found without an access point
# (DRT-1231) go to the build folder's list that the ECO's route script reads,
# so that the wires of every net on their cells are taken up. They are kept
# apart from the ECO's own list, whose change would run the ECO again.
set channel [open $::env(FLOW_DIR)/$::env(DESIGN_NAME)/timing_eco_access_pins.txt]
set pins [read $channel]
close $channel
set channel [open $::env(BUILD_DIR)/eco_access_pins_found.txt a]
puts -nonewline $channel $pins
close $channel

source $::env(FLOW_DIR)/scripts/top_eco_route.tcl
