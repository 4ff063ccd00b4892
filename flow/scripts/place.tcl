define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
}
read_db $::env(BUILD_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
set_max_fanout $::env(MAX_FANOUT) [current_design]

# scan netlist area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# global placement
# remove_buffers without names strips every buffer, which is safe only while
# there is no clock tree.
remove_buffers
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# scan chains
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# scan enable tree
# The placer's own fanout repair leaves scan_en a chain of BUFx2 up to six
# deep behind a repeater at the port. buffer_ports then skips the port and
# repair_design finds nothing to mend, so setup repair started 412 ps short
# on 2,059 SE pins. The tree is built here as it is after the clock tree.
source $::env(FLOW_DIR)/scripts/scan_enable.tcl

# electrical repair
# Ports are buffered only now, because stitching moves the scan outputs.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# port buffers
# buffer_ports leaves its buffers on the pins, and 1,284 of them filled the
# first ten rows to 84%. Each is moved halfway towards the other cells on its
# nets, but no further than the strip behind the pins, and legalized later.
set core [$block getCoreArea]
set strip_top [expr {[$core yMin] + round($::env(PIN_EDGE_DEPTH) * $dbu)}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![[$buffer getMaster] isCore] || ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$buffer getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || $other eq $net || [$other getSigType] ne "SIGNAL"} {
            continue
        }
        foreach peer [$other getITerms] {
            if {[$peer getInst] ne $buffer} {
                lassign [[$peer getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set x [expr {($pin_x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]
    set y [expr {([$core yMin] + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, $strip_top - $height))}]
    $buffer setLocation $x $y
}

foreach tie_pin $::env(TIE_PINS) {
    repair_tie_fanout $tie_pin
}
repair_design

# setup repair
repair_timing -setup

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# timing
set report_name 3_place
source $::env(FLOW_DIR)/scripts/report.tcl

# area and threshold flavours
set placed_area 0.0
set counts [dict create L 0 R 0 SL 0]
set flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour
    dict incr counts $flavour
    if {[$master findMTerm SI] ne "NULL"} {
        incr flops
    }
    if {[string match ICG* [$master getName]]} {
        incr gates
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]

set summary [open $::env(BUILD_DIR)/reports/3_place_area.txt w]
puts $summary [format "core %.1f um2, placed cells and taps %.1f um2, utilization %.1f%%" \
    $core_area $placed_area [expr {100.0 * $placed_area / $core_area}]]
puts $summary [format "growth over the scan netlist %.3f" [expr {$placed_area / $logic_area}]]
puts $summary "cells $cells, scan flops $flops, clock gates $gates"
foreach flavour {L R SL} {
    puts $summary [format "%-3s %7d  %5.1f%%" ${flavour}VT [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
close $summary

write_db $::env(BUILD_DIR)/3_place.odb
write_def $::env(BUILD_DIR)/3_place.def
