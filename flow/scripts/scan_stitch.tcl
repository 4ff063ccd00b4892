set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# scan flops by position
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set total [llength $flops]
set longest [expr {($total + $chains - 1) / $chains}]
if {$longest > $::env(SCAN_MAX_LENGTH)} {
    utl::error FLW 120 "$total scan flops need chains of $longest, over $::env(SCAN_MAX_LENGTH)"
}

# Vertical stripes of equal count, left to right, one chain each. A chain
# climbs the left half of its stripe and comes down the right half, so that
# both of its ends lie near the south edge with the scan ports.
set flops [lsort -integer -index 0 $flops]
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set stripe [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set half [expr {($length + 1) / 2}]
    set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    set order {}
    foreach entry [concat $up $down] {
        lappend order [lindex $entry 2]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }

    # the port's old driver, tied low in the RTL, goes with its buffers
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            break
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
    }

    # QN feeds SI, so every stage inverts the shifted data
    puts $report [format "scan_in\[%d\] -> scan_out\[%d\]  %4d flops  %s  first %s  last %s" \
        $chain $chain $length [expr {$length % 2 ? "inverting" : "non-inverting"}] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts $report "total $total flops in $chains chains, longest $longest"
close $report
utl::info FLW 121 "stitched $total scan flops into $chains chains of at most $longest"
