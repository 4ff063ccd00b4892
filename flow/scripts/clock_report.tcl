set clock_report [open $::env(BUILD_DIR)/reports/${report_name}_clock.txt w]

# latency and slew at the register clock pins per corner
# Latency is the rising edge's from the clk port, early for the minimum and
# late for the maximum. The SDC's 5% derates thus put about a tenth of the
# latency into the spread on top of the skew.
set clock_pins [all_registers -clock_pins]
puts $clock_report [format "%-8s %9s %8s %8s %9s %8s" corner registers \
    min_ps max_ps spread_ps slew_ps]
set details ""
foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    sta::with_output_to_variable latency \
        [list report_clock_latency -scenes $corner -digits 1]
    if {![regexp {\n\s*(\S+)\s+(\S+) latency\n\s+(\S+) skew} $latency -> earliest latest spread]} {
        utl::error FLW 140 "no clock latency at the $corner corner"
    }
    set slew 0.0
    foreach pin $clock_pins {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 1])}]
        }
    }
    puts $clock_report [format "%-8s %9d %8.1f %8.1f %9.1f %8.1f" $corner \
        [llength $clock_pins] $earliest $latest $spread $slew]

    sta::with_output_to_variable skew \
        "report_clock_skew -setup -scenes $corner -digits 1
         report_clock_skew -hold -scenes $corner -digits 1"
    append details "\n$corner corner\n$latency$skew"
}
puts $clock_report $details
close $clock_report
