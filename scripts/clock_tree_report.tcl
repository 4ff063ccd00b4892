source [file join [file dirname [info script]] flat_timing_load.tcl]

set clock_name clk
set max_insertion [expr {$::env(FLAT_MAX_INSERTION) * 1e-12}]
set max_skew [expr {$::env(FLAT_MAX_SKEW) * 1e-12}]
set clock [sta::find_clock $clock_name]
if {$clock eq "NULL"} {
    error "the SDC creates no clock $clock_name"
}
# OpenSTA searches arrivals only for a slack query.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc active_edge {vertex} {
    set edge rise
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set timing_edge [$edges next]
        if {[$timing_edge role] eq "Reg Clk to Q"} {
            set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $edge
}

# early and late latency of a pin's active edge, from the clk port
proc latency {pin {edge ""}} {
    set vertex [lindex [$pin vertices] 0]
    if {$edge eq ""} {
        set edge [active_edge $vertex]
    }
    set edge_time [$::clock time $edge]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL"} {
            return {}
        }
        lappend times [expr {[$path arrival] - $edge_time}]
    }
    return $times
}

# arrivals by group
# Tile registers go by copy, macros apart, and the rest are the top's.
set arrivals {}
set macro_arrivals {}
set unreached {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set instance [$pin instance]
    set name [get_full_name $instance]
    set times [latency $pin]
    if {![llength $times]} {
        lappend unreached $name
        continue
    }
    if {[is_macro $instance]} {
        dict set macro_arrivals $name $times
        continue
    }
    set group [tile_of $name]
    if {$group eq ""} {
        set group top
    }
    dict set arrivals $group $name $times
}

# registers of other clocks
set other_clocks {}
foreach other [all_clocks] {
    set other_name [get_name $other]
    if {$other_name ne $clock_name} {
        lappend other_clocks [list $other_name [llength [all_registers -clock $other_name -edge_triggered -clock_pins]]]
    }
}

# tile clk pins, at the first cells inside
proc clk_pin_latency {tile} {
    set late {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/clk] -filter "direction == input"] {
        if {[$pin is_hierarchical]} continue
        set times [latency $pin rise]
            if {[llength $times]} {
            lappend late [lindex $times 1]
        }
    }
    if {![llength $late]} {
        return ""
    }
    return [tcl::mathfunc::max {*}$late]
}

# Insertion and skew come from the late arrivals. Early against late would
# count the 5% derates of the whole tree as skew.
proc spread {times} {
    set early {}
    set late {}
    foreach pair $times {
        lappend early [lindex $pair 0]
        lappend late [lindex $pair 1]
    }
    set earliest [tcl::mathfunc::min {*}$late]
    set latest [tcl::mathfunc::max {*}$late]
    return [list [llength $times] [tcl::mathfunc::min {*}$early] $earliest $latest [expr {$latest - $earliest}]]
}

proc ps {value} {
    if {$value eq ""} {
        return -
    }
    format %.1f [expr {$value * 1e12}]
}

# summary
set report [open $out_dir/clock_tree_$corner.txt w]
puts $report "clock tree of shr_top, $clock_name at the $corner corner\n"
puts $report [describe_inputs]
puts $report [format "limits        insertion %s ps, skew %s ps, late arrivals from the port's BUFx4 driver" \
    [ps $max_insertion] [ps $max_skew]]
puts $report ""
puts $report [format "%-18s %9s %8s %9s %9s %9s %9s" group registers clk_pin early_min late_min late_max skew]
set all_times {}
foreach group [concat top $tile_names] {
    if {![dict exists $arrivals $group]} {
        lappend problems "no $clock_name register in $group"
        continue
    }
    set times [dict values [dict get $arrivals $group]]
    lappend all_times {*}$times
    lassign [spread $times] count early_min late_min late_max skew
    set clk_pin [expr {$group eq "top" ? "" : [clk_pin_latency $group]}]
    puts $report [format "%-18s %9d %8s %9s %9s %9s %9s" $group $count [ps $clk_pin] \
        [ps $early_min] [ps $late_min] [ps $late_max] [ps $skew]]
}
if {[llength $all_times]} {
    lassign [spread $all_times] count early_min late_min late_max skew
    puts $report [format "%-18s %9d %8s %9s %9s %9s %9s" all $count "" \
        [ps $early_min] [ps $late_min] [ps $late_max] [ps $skew]]
    if {$late_max > $max_insertion} {
        lappend problems "insertion [ps $late_max] ps over [ps $max_insertion] ps"
    }
    if {$skew > $max_skew} {
        lappend problems "skew [ps $skew] ps over [ps $max_skew] ps"
    }
} else {
    lappend problems "no register on $clock_name"
}

puts $report "\nmacro clock pins, not judged"
puts $report [format "%-50s %9s %9s" instance early late]
foreach name [lsort -dictionary [dict keys $macro_arrivals]] {
    lassign [dict get $macro_arrivals $name] early late
    puts $report [format "%-50s %9s %9s" $name [ps $early] [ps $late]]
}
foreach entry $other_clocks {
    lassign $entry other_name count
    puts $report "\n$count registers on $other_name, not judged"
}

if {[llength $unreached]} {
    lappend problems "[llength $unreached] registers with no arrival, first [lindex $unreached 0]"
}
if {[llength $problems]} {
    puts $report "\nFAIL"
    foreach problem $problems {
        puts $report "  $problem"
    }
} else {
    puts $report "\nPASS"
}
close $report

# every register
set listing [open $out_dir/clock_tree_${corner}_registers.txt w]
puts $listing [format "%-9s %9s  %-18s %s" early_ps late_ps group register]
dict for {group registers} $arrivals {
    dict for {name times} $registers {
        puts $listing [format "%9s %9s  %-18s %s" [ps [lindex $times 0]] [ps [lindex $times 1]] $group $name]
    }
}
dict for {name times} $macro_arrivals {
    puts $listing [format "%9s %9s  %-18s %s" [ps [lindex $times 0]] [ps [lindex $times 1]] macro $name]
}
close $listing

set report [open $out_dir/clock_tree_$corner.txt r]
puts [read $report]
close $report
exit [expr {[llength $problems] ? 1 : 0}]
