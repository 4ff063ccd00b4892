set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_READ)
set work $::env(HANDOFF_WORK)
set name $::env(HANDOFF_NAME)
set supplies {VDD VSS}

foreach file $::env(HANDOFF_LIB_FILES) {
    read_liberty $file
}

switch $mode {
    netlist {
        read_verilog $::env(HANDOFF_NETLIST)
        link_design $design
    }
    abstract {
        # The chip's view of the block: one instance of the Liberty cell in a
        # wrapper with the same ports, which the block's SDC then constrains.
        set cells [get_lib_cells -quiet $::env(HANDOFF_LIBRARY)/$design]
        if {[llength $cells] != 1} {
            error "no cell $design in library $::env(HANDOFF_LIBRARY)"
        }
        set ports {}
        set connections {}
        set iterator [[lindex $cells 0] liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port name] in $supplies} {
                continue
            }
            set direction [get_property $port direction]
            if {$direction ni {input output}} {
                error "port [$port name] of $design is $direction"
            }
            set range ""
            if {[$port is_bus]} {
                set bits {}
                set members [$port member_iterator]
                while {[$members has_next]} {
                    regexp {\[(\d+)\]$} [[$members next] name] -> bit
                    lappend bits $bit
                }
                $members finish
                set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
            }
            lappend ports "  $direction $range[$port name]"
            lappend connections "    .[$port name]([$port name])"
        }
        $iterator finish
        set wrapper $work/chip_$name.v
        set channel [open $wrapper w]
        puts $channel "module handoff_chip ("
        puts $channel "[join $ports ,\n]\n);"
        puts $channel "  $design u_block (\n[join $connections ,\n]\n  );"
        puts $channel "endmodule"
        close $channel
        read_verilog $wrapper
        link_design handoff_chip
    }
    default {
        error "unknown read mode $mode"
    }
}

# every instance bound to a Liberty cell
set instances 0
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
    incr instances
    if {[$inst liberty_cell] eq "NULL"} {
        lappend black_boxes [get_full_name $inst]
    }
}
if {[llength $black_boxes]} {
    error "[llength $black_boxes] instances without a Liberty cell: [lrange $black_boxes 0 4]"
}

read_sdc $::env(HANDOFF_SDC)
set clocks [llength [all_clocks]]
if {$clocks == 0} {
    error "$::env(HANDOFF_SDC) defines no clock"
}

# parasitics
if {[info exists ::env(HANDOFF_SPEF)]} {
    read_spef $::env(HANDOFF_SPEF)
    sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
            $annotation -> unannotated listed partial]} {
        error "no parasitic annotation report"
    }
    # Extraction leaves out nets without a load, such as those of the clock
    # tree's dummy loads, unread inputs and unused macro outputs, and the
    # report lists their drivers all the same.
    set missing {}
    foreach line [split [string trim $listed] \n] {
        set pin_name [string trim $line]
        set driver [get_pins -quiet $pin_name]
        if {$driver eq ""} {
            set driver [sta::get_port_pin [get_ports $pin_name]]
        }
        set net [$driver net]
        if {$net eq "NULL"} {
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            lappend missing $pin_name
        }
    }
    if {[llength $missing] || $partial} {
        error "[llength $missing] drivers without parasitics, $partial partly without: [lrange $missing 0 4]"
    }
    puts "parasitics on every driver with a load, [expr {$unannotated - [llength $missing]}] drivers without one"
}

# timing as read, for the log only
puts [format "%s %s: %d instances, %d clocks, ideal clocks: setup WNS %.1f ps, hold WNS %.1f ps" $design $name \
    $instances $clocks [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set ports {}
foreach port [get_ports *] {
    lappend ports [get_full_name $port]
}
set channel [open $work/ports_$name.txt w]
puts $channel [join [lsort $ports] \n]
close $channel
puts "READ OK"
