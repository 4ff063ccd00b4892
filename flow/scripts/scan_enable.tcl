set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# placed tree
# repair_design leaves scan_en with fanout buffers six deep, which miss setup
# at the slow corner on the 0.4 of the period that the port budget leaves.
# They are taken out and the tree is built again, balanced by location.
set old_buffers {}
set nets [list [get_nets scan_en]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net] {
        if {[$pin is_top_level_port] || ![$pin is_load]} {
            continue
        }
        set inst [$pin instance]
        if {![[$inst liberty_cell] is_buffer]} {
            continue
        }
        lappend old_buffers $inst
        lappend nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
    }
}
# remove_buffers strips every buffer in the design, the clock tree too, when
# its argument is empty or matches nothing.
if {[llength $old_buffers]} {
    remove_buffers {*}$old_buffers
}

# sinks by position
# Clock gates join only the last level, since their enables are checked
# against the ungated clock, about 160 ps before the registers'.
set flop_sinks {}
set gate_sinks {}
foreach pin [get_pins -of_objects [get_nets scan_en]] {
    if {[$pin is_top_level_port]} {
        continue
    }
    set inst [$pin instance]
    set box [[sta::sta_to_db_inst $inst] getBBox]
    set sink [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
    if {[[$inst liberty_cell] find_liberty_port SI] ne "NULL"} {
        lappend flop_sinks $sink
    } else {
        lappend gate_sinks $sink
    }
}

# Splits at the median of the longer extent until no group holds more than
# limit sinks.
proc bisect {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    return [concat [bisect [lrange $sinks 0 [expr {$half - 1}]] $limit] \
        [bisect [lrange $sinks $half end] $limit]]
}

# levels, leaves first
set sinks $flop_sinks
set levels [expr {[llength $::env(SCAN_ENABLE_TREE)] / 2}]
set level 0
foreach {cell limit} $::env(SCAN_ENABLE_TREE) {
    incr level
    if {$level == $levels} {
        set sinks [concat $sinks $gate_sinks]
    }
    set drivers {}
    foreach group [bisect $sinks $limit] {
        set count [llength $group]
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / $count}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / $count}]
        set buffer [insert_buffer -buffer_cell $cell -net scan_en \
            -load_pins [lmap sink $group {lindex $sink 2}] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name scan_enable_$level]
        lappend drivers [list $x $y [get_pins -of_objects $buffer -filter "direction==input"]]
    }
    utl::info FLW 130 "scan_en level $level: [llength $drivers] $cell for [llength $sinks] loads"
    set sinks $drivers
}
