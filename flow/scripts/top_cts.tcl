define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
}
read_db $::env(BUILD_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire is 51 ohm/um, and the tree is routed on M4 to M7
# at about 19 ohm/um.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
set_max_fanout $::env(MAX_FANOUT) [current_design]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro clock pins off the tree
# The builder puts every macro clock pin on one macro tree together with the
# clock gates, and balances that tree against the tiles' own insertion. The
# gates then fire about 200 ps ahead of the registers that drive their
# enables, and the memories ahead of their own registers. Both kinds of pin
# are taken off for the build, the memories are hung on the register tree
# after it and the tiles on a trunk of their own.
set memory_pins {}
set tile_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[string match fake* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
                lappend memory_pins $iterm [[$iterm getNet] getName]
                $iterm disconnect
            }
        }
    } else {
        set iterm [$inst findITerm clk]
        set tile_master [$master getName]
        lappend tile_pins $iterm
        $iterm disconnect
    }
}
utl::info FLW 230 "[expr {[llength $memory_pins] / 2}] memory and [llength $tile_pins] tile clock pins taken off the tree"

# clock tree
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_BUFFER) \
    -sink_clustering_enable -repair_clock_nets

# memories on the register tree
# Leaves are the nets of the ungated tree, reached from the root through
# buffers alone, that clock at least one register.
proc ungated_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[$master findMTerm SI] ne "NULL"} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

foreach {iterm name} $memory_pins {
    set leaves [ungated_leaves [$block findNet $name]]
    if {![llength $leaves]} {
        utl::error FLW 231 "no register leaf on the tree of $name"
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set nearest 0
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [[$driver getInst] getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$best eq "" || $distance < $nearest} {
                    set best $net
                    set nearest $distance
                }
            }
        }
    }
    $iterm connect $best
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tile clock target
# A tile's registers see its clk pin arrival plus the internal insertion
# that its Liberty view gives as clock tree path arcs. The trunk aims the
# middle of that range at the median of the top's registers at SS.
proc clock_tree_path {files cell} {
    foreach file $files {
        if {[file extension $file] ne ".lib"} {
            continue
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {[string first "cell (\"$cell\")" $text] < 0} {
            continue
        }
        set pattern {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
        set delays {}
        foreach type {min max} {
            if {![regexp [string map [list TYPE $type] $pattern] $text -> delay]} {
                utl::error FLW 233 "$file gives $cell no ${type}_clock_tree_path"
            }
            lappend delays $delay
        }
        return $delays
    }
    utl::error FLW 234 "no Liberty view of $cell"
}

proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] findMTerm SI] ne "NULL"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

set tile_delay_slow [clock_tree_path $::env(SLOW_LIB_FILES) $tile_master]
set tile_delay_fast [clock_tree_path $::env(FAST_LIB_FILES) $tile_master]
set register_pins [register_clock_pins]
set register_median [median [lmap pin $register_pins {get_property $pin arrival_max_rise}]]
set tile_target [expr {$register_median - ([lindex $tile_delay_slow 0] + [lindex $tile_delay_slow 1]) / 2}]
utl::info FLW 235 [format "top registers at %.1f ps median at SS, tile clk pins aimed at %.1f ps" \
    $register_median $tile_target]

# tile trunk
# It starts where the tree below the clk port first branches, and runs in
# the standard cell channels along the tile rows, so that its buffers stay
# clear of the memories in the spine. Each row is split in halves down to
# one buffer a tile, which is where the delay is trimmed.
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]

proc add_buffer {name x y input} {
    global block buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
    $inst setLocation [expr {round($x - [$buffer_master getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $inst
}

# a new buffer takes over the input of an existing one
proc add_buffer_before {name inst} {
    set input [$inst findITerm A]
    set net [$input getNet]
    lassign [$inst getLocation] x y
    $input disconnect
    set buffer [add_buffer $name [expr {$x + [[$inst getMaster] getWidth] / 2}] $y $net]
    $input connect [[$buffer findITerm Y] getNet]
    return $buffer
}

# pins: list of {iterm x y}, all in one row
proc tile_branch {name input pins} {
    global tile_leaves
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
    set y [lindex $pins 0 2]
    set buffer [add_buffer $name $x $y $input]
    set output [[$buffer findITerm Y] getNet]
    if {[llength $pins] == 1} {
        set iterm [lindex $pins 0 0]
        $iterm connect $output
        lappend tile_leaves $iterm $buffer
        return
    }
    set pins [lsort -real -index 1 $pins]
    set half [expr {[llength $pins] / 2}]
    tile_branch ${name}_0 $output [lrange $pins 0 [expr {$half - 1}]]
    tile_branch ${name}_1 $output [lrange $pins $half end]
}

set port [$block findBTerm clk]
set tap [$port getNet]
while {1} {
    set loads {}
    foreach iterm [$tap getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
        break
    }
    set tap [[[lindex $loads 0] findITerm Y] getNet]
}
set driver [$tap getFirstOutput]
if {$driver eq "NULL"} {
    set tap_y [[$port getBBox] yMin]
} else {
    set tap_y [lindex [[$driver getInst] getLocation] 1]
}
utl::info FLW 236 "tile trunk taps [$tap getName]"

# Buffers stand two microns inside the spine from the pins' row, on the
# side towards the die's middle.
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set inset [expr {2 * $dbu}]
set rows [dict create]
foreach iterm $tile_pins {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set y [expr {$y < $middle ? $y + $inset : $y - $inset}]
    dict lappend rows $y [list $iterm $x $y]
}
set all_x [lmap {y pins} $rows {lmap pin $pins {lindex $pin 1}}]
set all_x [concat {*}$all_x]
set root_x [expr {[tcl::mathop::+ {*}$all_x] / [llength $all_x]}]
set root_y ""
foreach y [dict keys $rows] {
    if {$root_y eq "" || abs($y - $tap_y) < abs($root_y - $tap_y)} {
        set root_y $y
    }
}
set root [add_buffer tile_clock_root $root_x $root_y $tap]
set tile_leaves {}
set row_number 0
foreach {y pins} $rows {
    tile_branch tile_clock_$row_number [[$root findITerm Y] getNet] $pins
    incr row_number
}

# trunk delay
# Buffers are added in front of the root until the latest tile is within
# half a buffer of the target, and then in front of each leaf that is still
# early by more than the tolerance. Each round counts the buffers from the
# delay that the last one gave.
proc tile_arrivals {} {
    global tile_leaves
    estimate_parasitics -placement
    set arrivals {}
    foreach {iterm buffer} $tile_leaves {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

set step 25.0
set delays 0
set arrivals [tile_arrivals]
for {set round 0} {$round < 4} {incr round} {
    set latest [tcl::mathfunc::max {*}$arrivals]
    set count [expr {$round ? int(($tile_target - $latest) / $step + 0.5) : ($latest < $tile_target - $step / 2)}]
    if {$count <= 0} {
        break
    }
    for {set buffer 0} {$buffer < $count} {incr buffer} {
        set root [add_buffer_before tile_clock_delay_$delays $root]
        incr delays
    }
    set arrivals [tile_arrivals]
    set step [expr {max(5.0, ([tcl::mathfunc::max {*}$arrivals] - $latest) / $count)}]
}

set tolerance $::env(TILE_CLOCK_TOLERANCE)
set trims 0
for {set round 0} {$round < 4} {incr round} {
    set added 0
    foreach {iterm leaf} $tile_leaves arrival $arrivals {
        set shortfall [expr {$tile_target - $arrival}]
        if {$shortfall > $tolerance} {
            set count [expr {max(1, int($shortfall / $step + 0.5))}]
            for {set buffer 0} {$buffer < $count} {incr buffer} {
                add_buffer_before tile_clock_trim_$trims $leaf
                incr trims
                incr added
            }
        }
    }
    if {!$added} {
        break
    }
    set arrivals [tile_arrivals]
}
utl::info FLW 237 [format "tile trunk: %d delay and %d trim buffers, clk pins at %.1f to %.1f ps" \
    $delays $trims [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
detailed_placement

# port budgets against the built tree
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# electrical repair
# The builder clones clock gates whose registers are spread out, and leaves
# the enable nets of the clones unbuffered across the die (one ENA pin saw
# 1.2 ns of slew), so those nets are repaired ahead of timing.
repair_design

# timing repair
# The SDC holds scan_en low. Here it is let free for hold repair, so that the
# shift paths from QN to SI are mended too, with its setup paths cut, since
# sign-off times them only in the shift mode at 5 ns.
repair_timing -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_dont_use $::env(HOLD_BUFFERS)
# hold repair stops with an error at its buffer cap, and the stage goes on
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    utl::warn FLW 238 "hold repair stopped: $message"
}
set_dont_use $::env(HOLD_BUFFERS)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# legalization
detailed_placement -max_displacement {60 80}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# timing
set report_name 4_cts
source $::env(FLOW_DIR)/scripts/report.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl

# tile clock report
# Arrivals are the rising edge's, late at SS and early at FF. A tile's
# registers span its clk pin arrival plus the view's min and max clock tree
# path at that corner.
set report [open $::env(BUILD_DIR)/reports/4_cts_tiles.txt w]
set register_pins [register_clock_pins]
set late [lsort -real [lmap pin $register_pins {get_property $pin arrival_max_rise}]]
set early [lsort -real [lmap pin $register_pins {get_property $pin arrival_min_rise}]]
puts $report [format "%-24s %9s %9s %9s %9s" {} slow_min slow_max fast_min fast_max]
puts $report [format "%-24s %9.1f %9.1f %9.1f %9.1f" "top registers" \
    [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
set tile_low_slow {}
set tile_high_slow {}
set tile_low_fast {}
set tile_high_fast {}
foreach {iterm buffer} $tile_leaves {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    lappend tile_low_slow [expr {$slow + [lindex $tile_delay_slow 0]}]
    lappend tile_high_slow [expr {$slow + [lindex $tile_delay_slow 1]}]
    lappend tile_low_fast [expr {$fast + [lindex $tile_delay_fast 0]}]
    lappend tile_high_fast [expr {$fast + [lindex $tile_delay_fast 1]}]
    puts $report [format "%-24s %9.1f %9.1f %9.1f %9.1f" [get_full_name $pin] $slow $slow $fast $fast]
}
puts $report [format "%-24s %9.1f %9.1f %9.1f %9.1f" "tile registers" \
    [tcl::mathfunc::min {*}$tile_low_slow] [tcl::mathfunc::max {*}$tile_high_slow] \
    [tcl::mathfunc::min {*}$tile_low_fast] [tcl::mathfunc::max {*}$tile_high_fast]]
set slow_low [tcl::mathfunc::min [lindex $late 0] {*}$tile_low_slow]
set slow_high [tcl::mathfunc::max [lindex $late end] {*}$tile_high_slow]
set fast_low [tcl::mathfunc::min [lindex $early 0] {*}$tile_low_fast]
set fast_high [tcl::mathfunc::max [lindex $early end] {*}$tile_high_fast]
puts $report [format "%-24s %9.1f %9.1f %9.1f %9.1f" "all registers" $slow_low $slow_high $fast_low $fast_high]
puts $report [format "\nspread %.1f ps at SS, %.1f ps at FF" [expr {$slow_high - $slow_low}] [expr {$fast_high - $fast_low}]]
foreach corner {slow fast} {
    sta::with_output_to_variable latency \
        [list report_clock_latency -clocks clk -scenes $corner -include_internal_latency -digits 1]
    puts $report "\n$corner corner, tile insertion included\n$latency"
}
close $report

write_db $::env(BUILD_DIR)/4_cts.odb
