set report [open $::env(BUILD_DIR)/reports/$report_name.txt w]

# slack per corner
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-5s setup WNS %8.4f ns  TNS %10.4f ns  hold WNS %8.4f ns" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}

# worst paths at the slow corner
# Levels are the cell outputs after the startpoint, buffers included, and the
# delay runs from the launching clock edge to the endpoint.
puts $report "\nworst setup paths, slow corner"
puts $report [format "%9s %9s %6s  %-45s %s" slack_ns delay_ns levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set levels 0
    set counting 0
    foreach pin [lreverse [$path pins]] {
        if {$counting && [$pin is_driver] && ![$pin is_top_level_port]} {
            incr levels
        }
        if {$pin eq $start} {
            set counting 1
        }
    }
    puts $report [format "%9.4f %9.4f %6d  %-45s %s" \
        [expr {[$path_end slack] * 1e9}] [expr {[$path_end data_arrival_time] * 1e9}] $levels \
        [get_full_name $start] [get_full_name [$path_end pin]]]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
    > $::env(BUILD_DIR)/reports/${report_name}_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 \
    >> $::env(BUILD_DIR)/reports/${report_name}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(BUILD_DIR)/reports/${report_name}_electrical.txt
