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

# wide clock gates cloned by region
# The register tree spread 276 ps on top-h: five gates each clocked 768 to
# 1,081 registers over 360 to 420 um of the die, so the builder drew each a
# deep tree and delayed every other branch to match it. A gate whose
# registers span more than CLOCK_GATE_SPAN um in either direction is split
# into groups of about CLOCK_GATE_SINKS registers by k-means on their
# places, and each group gets a copy of the gate at its centre, with the
# same clock, enable and scan enable.
proc sink_groups {points count} {
    # start from slices along the longer side
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set centres {}
    for {set group 0} {$group < $count} {incr group} {
        set slice [lrange $sorted [expr {$group * [llength $sorted] / $count}] \
                      [expr {($group + 1) * [llength $sorted] / $count - 1}]]
        lappend centres [list [expr {[tcl::mathop::+ {*}[lmap point $slice {lindex $point 1}]] / [llength $slice]}] \
                              [expr {[tcl::mathop::+ {*}[lmap point $slice {lindex $point 2}]] / [llength $slice]}]]
    }
    for {set round 0} {$round < 10} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point iterm x y
            set best 0
            set nearest ""
            set index 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set best $index
                }
                incr index
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set centres {}
        set groups {}
        foreach group $members {
            if {![llength $group]} {
                continue
            }
            lappend centres [list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}] \
                                  [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]]
            lappend groups $group
        }
        set count [llength $centres]
    }
    return [lmap group $groups centre $centres {list $centre $group}]
}

# A group of k-means can still hold registers far apart: on top-n one copy
# of the broadcast register's gate took shadow threshold registers 70 um
# east and 79 um south of the others, and the tree builder hung them on one
# leaf buffer, whose wire cost 80 ps and left 242 ps of slew at SS
# (runs/top-signoff.rst). A group that spans more than CLOCK_GROUP_SPAN um
# in either direction is split in two again, until none does.
proc span_of {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc bounded_groups {points count limit} {
    set done {}
    set work [sink_groups $points $count]
    while {[llength $work]} {
        set group [lindex $work 0]
        set work [lrange $work 1 end]
        set members [lindex $group 1]
        set halves {}
        if {[llength $members] > 1 && [span_of $members] > $limit} {
            set halves [sink_groups $members 2]
        }
        if {[llength $halves] > 1} {
            lappend work {*}$halves
        } else {
            lappend done $group
        }
    }
    return $done
}

set span_limit [expr {$::env(CLOCK_GATE_SPAN) * $dbu}]
set group_limit [expr {$::env(CLOCK_GROUP_SPAN) * $dbu}]
set clone_count 0
set split_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set points {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {![llength $points]} {
        continue
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $span_limit && \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $span_limit} {
        continue
    }
    set count [expr {max(2, int(ceil([llength $points] / double($::env(CLOCK_GATE_SINKS)))))}]
    set groups [bounded_groups $points $count $group_limit]
    # the first group stays on the gate, which moves to its centre
    set index 0
    foreach group $groups {
        lassign $group centre members
        lassign $centre x y
        if {$index == 0} {
            set gate $inst
            $gate setPlacementStatus PLACED
        } else {
            set gate [odb::dbInst_create $block $master "[$inst getName]_region_$index"]
            foreach pin {CLK ENA SE} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$gate findITerm $pin] connect $net
                }
            }
            set net [odb::dbNet_create $block "[$output getName]_region_$index"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach point $members {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clone_count
        }
        $gate setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
        $gate setPlacementStatus PLACED
        incr index
    }
    incr split_gates
}
utl::info FLW 243 "$split_gates wide clock gates split, $clone_count copies added"
detailed_placement
source $::env(FLOW_DIR)/scripts/gate_scan_enable.tcl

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

# a buffer with an output net and no input yet
proc new_buffer {name x y {master ""}} {
    global block buffer_master
    if {$master eq ""} {
        set master $buffer_master
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $inst
}

# The nearest point outside every macro and tile, with a margin of two
# microns, since rows stop short of them.
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {2 * $dbu}]
        lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set core [$block getCoreArea]
proc free_point {x y} {
    global blocked core
    for {set round 0} {$round < 4} {incr round} {
        set moved 0
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set best ""
                foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
                    set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance {*}$candidate]
                    }
                }
                lassign $best -> x y
                set moved 1
            }
        }
        set x [expr {min(max($x, [$core xMin] + 1000), [$core xMax] - 1000)}]
        set y [expr {min(max($y, [$core yMin] + 1000), [$core yMax] - 1000)}]
        if {!$moved} {
            break
        }
    }
    return [list $x $y]
}

# clock trunk
# The builder's tree for the whole die came out 14 to 21 buffers deep and
# spread 265 ps, even with the wide gates copied: it pads every branch to its
# slowest. The top's own trunk carries the clock from the port to one tap in
# each region of CLOCK_REGION um square that holds registers or clock gates.
# Each node splits its taps in four, twice in halves along the longer side,
# and a repeater stands every CLOCK_REPEATER_DISTANCE um. On a first trunk of
# two-way nodes every 100 um, each stage cost about 45 ps in its buffer and
# only 15 ps in its wire, and the taps came 517 to 567 ps after the port, so
# the trunk has few stages of CLOCK_TRUNK_BUFFER. The builder then draws only
# the trees below the taps and the clock gates, and the branches are evened
# out after it.
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set region [expr {round($::env(CLOCK_REGION) * $dbu)}]
set repeat [expr {$::env(CLOCK_REPEATER_DISTANCE) * $dbu}]
set port_net [[$block findBTerm clk] getNet]
set regions [dict create]
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend regions "[expr {$x / $region}],[expr {$y / $region}]" [list $iterm $x $y]
}
proc centre {sinks} {
    return [free_point [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}] \
                       [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]]
}
proc hang {sinks net} {
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
}
set taps {}
set tap_nets {}
set gate_groups {}
foreach key [lsort [dict keys $regions]] {
    set sinks [dict get $regions $key]
    lassign [centre $sinks] x y
    set tap [new_buffer clock_tap_[llength $taps] $x $y $trunk_master]
    set output [[$tap findITerm Y] getNet]
    set gates [lmap sink $sinks {expr {[string match ICG* [[[[lindex $sink 0] getInst] getMaster] getName]] ? $sink : [continue]}}]
    if {[llength $gates] && [llength $gates] < [llength $sinks]} {
        hang [lmap sink $sinks {expr {$sink in $gates ? [continue] : $sink}}] $output
        lappend gate_groups [list $tap $gates]
    } else {
        hang $sinks $output
    }
    lappend taps [list $tap $x $y]
    lappend tap_nets [$output getName]
}

set repeaters 0
# connects a buffer's input to a net driven at (x, y), with repeaters on the way
proc feed {net x y inst} {
    global repeat repeaters trunk_master
    lassign [$inst getLocation] to_x to_y
    set to_x [expr {$to_x + [[$inst getMaster] getWidth] / 2}]
    set count [expr {int((abs($to_x - $x) + abs($to_y - $y)) / $repeat)}]
    for {set step 1} {$step <= $count} {incr step} {
        set fraction [expr {double($step) / ($count + 1)}]
        lassign [free_point [expr {$x + ($to_x - $x) * $fraction}] [expr {$y + ($to_y - $y) * $fraction}]] rx ry
        set repeater [new_buffer clock_repeater_$repeaters $rx $ry $trunk_master]
        incr repeaters
        [$repeater findITerm A] connect $net
        set net [[$repeater findITerm Y] getNet]
    }
    [$inst findITerm A] connect $net
}

# taps: list of {inst x y}, split in halves along the longer side
proc halves {taps} {
    set xs [lmap tap $taps {lindex $tap 1}]
    set ys [lmap tap $taps {lindex $tap 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set taps [lsort -integer -index $axis $taps]
    set half [expr {[llength $taps] / 2}]
    return [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]]
}

set nodes 0
# returns the buffer that drives the taps
proc trunk_node {taps} {
    global nodes trunk_master
    if {[llength $taps] == 1} {
        return [lindex $taps 0 0]
    }
    set groups {}
    foreach half [halves $taps] {
        if {[llength $half] > 1 && [llength $taps] > 4} {
            lappend groups {*}[halves $half]
        } else {
            lappend groups $half
        }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap tap $taps {lindex $tap 1}]] / [llength $taps]}]
    set y [expr {[tcl::mathop::+ {*}[lmap tap $taps {lindex $tap 2}]] / [llength $taps]}]
    lassign [free_point $x $y] x y
    set node [new_buffer clock_node_$nodes $x $y $trunk_master]
    incr nodes
    set output [[$node findITerm Y] getNet]
    foreach group $groups {
        feed $output $x $y [trunk_node $group]
    }
    return $node
}
set root [trunk_node $taps]
set trunk_root $root
# The port's driver is a BUFx4 in the SDC, so a trunk buffer stands at the
# port.
set port_box [[$block findBTerm clk] getBBox]
lassign [free_point [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
                    [expr {([$port_box yMin] + [$port_box yMax]) / 2}]] port_x port_y
set port_buffer [new_buffer clock_port $port_x $port_y $trunk_master]
[$port_buffer findITerm A] connect $port_net
feed [[$port_buffer findITerm Y] getNet] $port_x $port_y $root
utl::info FLW 244 "clock trunk: [llength $taps] taps, $nodes nodes, $repeaters repeaters"

# gate taps
# The clock gates of a region with registers hang on a tap of their own
# beside the registers' tap, fed from the same trunk net, with a tree of
# their own below it. On top-r's tree the gates were sinks of the registers'
# tree below their region's tap, three buffers deep, so their registers came
# a gate and a second tree later than the ungated ones: the latest sink before
# the branches were evened out was a ray queue register behind its lane's
# head gate, 202 ps after its tap, and every other branch was padded to it
# (450 delay buffers, the top's latest register at 675.6 ps at SS by the
# placement estimate).
foreach group $gate_groups {
    lassign $group tap gates
    lassign [centre $gates] x y
    set gate_tap [new_buffer [$tap getName]_gates $x $y $trunk_master]
    [$gate_tap findITerm A] connect [[$tap findITerm A] getNet]
    set output [[$gate_tap findITerm Y] getNet]
    hang $gates $output
    lappend tap_nets [$output getName]
}
utl::info FLW 248 "[llength $gate_groups] clock gate taps beside the registers' taps"

# clock gates
# An ICGx1 drives the root of the tree below it. Every gate becomes the
# stronger CLOCK_GATE_CELL, of the fastest flavour like the tree's buffers:
# in top-r's regular flavour each gate cost 30 to 35 ps at SS on every
# gated branch.
foreach inst [$block getInsts] {
    if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
    }
}

# trees below the taps and the clock gates
set tree_nets $tap_nets
lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
            lappend tree_nets [$output getName]
        }
    }
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_BUFFER) \
    -sink_clustering_enable -repair_clock_nets -clk_nets [join $tree_nets " "]

# memories on the trunk
# Each memory clock pin gets a buffer of its own beside it, fed from the
# nearest tap, and the branches are evened out below with the registers'.
# Hung on the nearest register leaf instead, the map macros in the corners of
# the west end drew long wires from leaves sized for a few registers, came
# 300 ps after them and set the target for every other branch (top-l's
# first tree).
set memory_buffers 0
foreach {iterm name} $memory_pins {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    foreach tap $taps {
        lassign $tap inst tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set source $inst
        }
    }
    lassign [free_point $x $y] x y
    set buffer [new_buffer memory_clock_$memory_buffers $x $y]
    incr memory_buffers
    [$buffer findITerm A] connect [[$source findITerm Y] getNet]
    $iterm connect [[$buffer findITerm Y] getNet]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# branches evened out
# The latest sink sets the target. Each tap, then each clock gate and each
# ungated leaf net, then every leaf net, gets buffers of CLOCK_DELAY_BUFFER
# in front of it for as much as its latest sink falls short of the target,
# rounded down; the rounds stop when no branch is short by more than
# CLOCK_LEAF_TOLERANCE ps. A buffer's delay is taken high, since a branch
# padded past the target stays there: the first round counts CLOCK_DELAY_STEP
# ps a buffer, and each later one the four-fifths point of the delays that
# the last round's buffers gave. Counted at 20 ps and then at the median, the
# padding ended 34 ps past the target on top-r, and 54 ps past it on a first
# build with the clock gates on taps of their own.
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set memory_clock_pins [lmap {iterm name} $memory_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]

# For each sink of clk (registers and memories), its arrival and the taps,
# gates and leaf drivers above it.
proc sink_branches {} {
    global memory_clock_pins
    estimate_parasitics -placement
    set sinks {}
    foreach pin [concat [all_registers -clock clk -clock_pins] $memory_clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] eq "shr_tile"} {
            continue
        }
        set net [$iterm getNet]
        set leaf [[$net getFirstOutput] getInst]
        set tap ""
        set gate ""
        set inst $leaf
        for {set depth 0} {$depth < 64 && $inst ne "NULL"} {incr depth} {
            set name [$inst getName]
            if {[string match ICG* [[$inst getMaster] getName]] && $gate eq ""} {
                set gate $name
            }
            if {[string match clock_tap_* $name]} {
                set tap $name
                break
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                set input [$inst findITerm CLK]
            }
            set driver [[$input getNet] getFirstOutput]
            set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        }
        lappend sinks [list [get_property $pin arrival_max_rise] $tap \
                           [expr {$gate eq "" ? [$leaf getName] : $gate}] [$leaf getName]]
    }
    return $sinks
}

# latest arrival for each branch point at one level: 1 taps, 2 clock gates
# and ungated leaves, 3 every leaf
proc branch_latest {sinks level} {
    set latest [dict create]
    foreach sink $sinks {
        set name [lindex $sink $level]
        set arrival [lindex $sink 0]
        if {$name ne "" && (![dict exists $latest $name] || [dict get $latest $name] < $arrival)} {
            dict set latest $name $arrival
        }
    }
    return $latest
}

proc delay_in_front {name count} {
    global block delay_master delays
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    set net [$input getNet]
    lassign [$inst getLocation] x y
    set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
        set delay [new_buffer clock_delay_$delays $x $y $delay_master]
        incr delays
        [$delay findITerm A] connect $net
        set net [[$delay findITerm Y] getNet]
    }
    $input disconnect
    $input connect $net
}

set delays 0
set step $::env(CLOCK_DELAY_STEP)
set sinks [sink_branches]
set arrivals [lmap sink $sinks {lindex $sink 0}]
set target [tcl::mathfunc::max {*}$arrivals]
set first_spread [expr {$target - [tcl::mathfunc::min {*}$arrivals]}]
foreach level {1 2 2 3 3 3} {
    set added {}
    dict for {name latest} [branch_latest $sinks $level] {
        set count [expr {int(($target - $latest) / $step)}]
        if {$target - $latest > $::env(CLOCK_LEAF_TOLERANCE) && $count > 0} {
            delay_in_front $name $count
            dict set added $name [list $latest $count]
        }
    }
    if {![dict size $added]} {
        break
    }
    set sinks [sink_branches]
    set latest [branch_latest $sinks $level]
    set gains {}
    dict for {name record} $added {
        lassign $record before count
        lappend gains [expr {([dict get $latest $name] - $before) / $count}]
    }
    set gains [lsort -real $gains]
    set step [expr {max(5.0, [lindex $gains [expr {int(0.8 * ([llength $gains] - 1))}]])}]
    utl::info FLW 249 [format "level %d: %d branches padded, next round counts %.1f ps a buffer" \
        $level [dict size $added] $step]
}
set arrivals [lmap sink $sinks {lindex $sink 0}]
utl::info FLW 245 [format "branches: spread %.1f ps before and %.1f ps after %d delay buffers, latest %.1f ps" \
    $first_spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $delays \
    [tcl::mathfunc::max {*}$arrivals]]
detailed_placement

# tile clock target
# A tile's registers see its clk pin arrival plus the internal insertion
# that its Liberty view gives as clock tree path arcs. The trunk aims the
# tiles' latest register at the arrival to which the top's branches were
# evened out, and at no later than CLOCK_INSERTION_LIMIT less
# CLOCK_INSERTION_MARGIN ps at SS, so that the registers of both levels stay
# within the specification's insertion limit. Aimed at the median of the
# top's registers instead, the tile clk pins followed the padding's
# overshoot: on top-r that median came 11.5 ps later than on top-q, the pins
# 24 ps later, and the tiles' registers reached 634.0 ps in flat timing.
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


set tile_delay_slow [clock_tree_path $::env(SLOW_LIB_FILES) $tile_master]
set tile_delay_fast [clock_tree_path $::env(FAST_LIB_FILES) $tile_master]
set register_pins [register_clock_pins]
set register_median [median [lmap pin $register_pins {get_property $pin arrival_max_rise}]]
set tile_end [expr {min($target, $::env(CLOCK_INSERTION_LIMIT) - $::env(CLOCK_INSERTION_MARGIN))}]
set tile_target [expr {$tile_end - [lindex $tile_delay_slow 1]}]
utl::info FLW 235 [format "top registers at %.1f ps median at SS, evened out to %.1f ps; tile registers end at %.1f ps, clk pins aimed at %.1f ps" \
    $register_median $target $tile_end $tile_target]

# tile trunk
# An H from the middle of the tile span on the spine's centre line: a root
# there, one arm to the middle of the west and of the east tile pair, one
# buffer for each column, and beside it one for each tile, whose drop to the
# tile's clk pin is half the spine. The root shares the net that feeds the
# top trunk's root, so both start from the same point of the trunk from the
# port. A trunk fed from the west end put the north tiles' pins 140 to 190 ps
# after the south tiles' once routed (top-k).
set tap [[$trunk_root findITerm A] getNet]
utl::info FLW 236 "tile trunk taps [$tap getName]"
set columns [dict create]
set pin_ys {}
foreach iterm $tile_pins {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    dict lappend columns $x [list $iterm $y]
    lappend pin_ys $y
}
set middle [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set column_xs [lsort -integer [dict keys $columns]]
set root_x [expr {[tcl::mathop::+ {*}$column_xs] / [llength $column_xs]}]
set root [add_buffer tile_clock_root $root_x $middle $tap]
set tile_leaves {}
set half [expr {[llength $column_xs] / 2}]
set offset [expr {$dbu}]
foreach arm {0 1} pair [list [lrange $column_xs 0 [expr {$half - 1}]] [lrange $column_xs $half end]] {
    set arm_x [expr {[tcl::mathop::+ {*}$pair] / [llength $pair]}]
    set arm_buffer [add_buffer tile_clock_$arm $arm_x $middle [[$root findITerm Y] getNet]]
    foreach x $pair {
        set column [add_buffer tile_clock_${arm}_[lsearch $pair $x] $x $middle [[$arm_buffer findITerm Y] getNet]]
        foreach pin [dict get $columns $x] {
            lassign $pin iterm y
            set side [expr {$y > $middle ? 1 : -1}]
            set leaf [add_buffer tile_clock_${arm}_[lsearch $pair $x]_[expr {$side > 0}] \
                $x [expr {$middle + $side * $offset}] [[$column findITerm Y] getNet]]
            $iterm connect [[$leaf findITerm Y] getNet]
            lappend tile_leaves $iterm $leaf
        }
    }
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

source $::env(FLOW_DIR)/scripts/clock_straps.tcl
detailed_placement

# port budgets against the built tree
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock gates early against their launches, then repair
source $::env(FLOW_DIR)/scripts/clock_skew_pads.tcl
clock_skew_pads clock_skew $::env(BUILD_DIR)/reports/4_cts_skew_pads.txt \
    [expr {$::env(CLOCK_INSERTION_LIMIT) - $::env(CLOCK_INSERTION_MARGIN)}]
detailed_placement
estimate_parasitics -placement

source $::env(FLOW_DIR)/scripts/top_repair.tcl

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

# trunk rule
# The trunk from the port and the tile H carry the clock over hundreds of
# microns, so their nets keep double spacing from M4 up, which the route
# stage keeps. Their width stays the layers' own: the rules take no even
# multiple of a layer's minimum width (M4.W.3 to M7.W.3), and at double width
# 71 of top-l's 76 router violations and 72 of its 74 sign-off DRC width
# and bend markers lay on these nets (runs/top-signoff.rst). M1 to M3 carry
# the pin access beside other cells' pins, where double spacing cannot be
# kept.
create_ndr -name clock_trunk -spacing {M1:M3 *1 M4:M7 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach inst [$block getInsts] {
    if {[regexp {^(clock_port|clock_repeater_|clock_node_|tile_clock_)} [$inst getName]]} {
        [[$inst findITerm Y] getNet] setNonDefaultRule $trunk_rule
        incr trunk_nets
    }
}
utl::info FLW 246 "$trunk_nets trunk nets under the trunk rule"

write_db $::env(BUILD_DIR)/4_cts.odb
