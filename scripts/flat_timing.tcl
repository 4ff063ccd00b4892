source [file join [file dirname [info script]] flat_timing_load.tcl]

# The slow corner is judged for setup and the fast one for hold.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set min_slack [expr {$::env(FLAT_MIN_SLACK) * 1e-12}]
# failing endpoints past this count show as a plus
set path_limit 200000

# groups
set tile_inputs [get_pins -quiet -of_objects $tiles -filter "direction == input && name != clk"]
set tile_outputs [get_pins -quiet -of_objects $tiles -filter "direction == output"]

proc registers {pattern} {
    set found {}
    foreach cell [all_registers -edge_triggered -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

proc tile_pins {name} {
    get_pins -quiet -of_objects $::tiles -filter "name == $name"
}

# name, launching registers, tile pins passed; empty means any
set groups [list \
    all        {}                  {} \
    to_tiles   {}                  $tile_inputs \
    from_tiles {}                  $tile_outputs \
    stall      u_stall.stall_tile* [tile_pins stall] \
    tile_reset u_stall.tile_reset* [tile_pins rst] \
    broadcast  u_broadcast.*       $tile_inputs]

# slack by group
proc group_paths {from through args} {
    set options [list -path_delay $::side -sort_by_slack {*}$args]
    if {[llength $from]} {
        lappend options -from $from
    }
    if {[llength $through]} {
        lappend options -through $through
    }
    return [find_timing_paths {*}$options]
}

set summary {}
set paths_file $out_dir/flat_timing_${corner}_paths.txt
close [open $paths_file w]
foreach {name pattern through} $groups {
    set from {}
    if {$pattern ne ""} {
        set from [registers $pattern]
        if {![llength $from]} {
            lappend problems "group $name: no register matches $pattern"
            continue
        }
    }
    if {$name ne "all" && ![llength $through]} {
        lappend problems "group $name: no tile pin matches"
        continue
    }

    # The worst path of each endpoint counts once for TNS and for the failures.
    # A search frees the path ends of the one before, so each is read at once.
    # The slack bound is in the SDC's unit (ps).
    set failing_ends [group_paths $from $through -group_path_count $path_limit \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max [expr {$::env(FLAT_MIN_SLACK) - 0.001}]]
    set by_endpoint {}
    foreach path_end $failing_ends {
        set endpoint [get_full_name [$path_end pin]]
        set slack [$path_end slack]
        if {![dict exists $by_endpoint $endpoint] || $slack < [dict get $by_endpoint $endpoint]} {
            dict set by_endpoint $endpoint $slack
        }
    }
    set tns 0.0
    foreach slack [dict values $by_endpoint] {
        set tns [expr {$tns + min($slack, 0.0)}]
    }
    set failing [dict size $by_endpoint]
    if {[llength $failing_ends] >= $path_limit} {
        append failing +
    }

    set worst_ends [group_paths $from $through -group_path_count 5 -endpoint_path_count 1]
    set worst_ends [lrange $worst_ends 0 4]
    if {![llength $worst_ends]} {
        lappend problems "group $name has no timed path"
        continue
    }
    set worst {}
    foreach path_end $worst_ends {
        lappend worst [list [$path_end slack] [get_full_name [[[$path_end path] start_path] pin]] \
            [get_full_name [$path_end pin]]]
    }
    set wns [lindex $worst 0 0]
    dict set summary $name [list $wns $tns $failing $worst]
    if {$wns < $min_slack} {
        lappend problems [format "group %s %s WNS %.1f ps, below %.1f ps" $name $check \
            [expr {$wns * 1e12}] [expr {$min_slack * 1e12}]]
    }

    sta::redirect_file_append_begin $paths_file
    puts "\ngroup $name, $check at the $corner corner\n"
    sta::report_path_ends $worst_ends
    sta::redirect_file_end
}

# summary
set report [open $out_dir/flat_timing_$corner.txt w]
puts $report "flat timing of shr_top, $check at the $corner corner\n"
puts $report [describe_inputs]
puts $report [format "required slack %.1f ps\n" [expr {$min_slack * 1e12}]]
puts $report [format "%-11s %10s %12s %9s" group WNS_ps TNS_ps failing]
dict for {name figures} $summary {
    lassign $figures wns tns failing
    puts $report [format "%-11s %10.1f %12.1f %9s" $name [expr {$wns * 1e12}] [expr {$tns * 1e12}] $failing]
}
dict for {name figures} $summary {
    puts $report "\n$name, worst paths"
    puts $report [format "%10s  %-50s %s" slack_ps startpoint endpoint]
    foreach path [lindex $figures 3] {
        lassign $path slack start end
        puts $report [format "%10.1f  %-50s %s" [expr {$slack * 1e12}] $start $end]
    }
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

set report [open $out_dir/flat_timing_$corner.txt r]
puts [read $report]
close $report
exit [expr {[llength $problems] ? 1 : 0}]
