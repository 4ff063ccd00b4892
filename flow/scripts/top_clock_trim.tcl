# Clock branches of the routed top brought back to the tiles' window
# (ECO stage, first session).
#
# The tree stage pads every branch to its latest sink in a session with both
# corners loaded, where the arrivals that it reads are not the slow corner's
# alone, and the padding overshoots: on top-l the stall and tile reset
# copies went from 346.3 to 609.5 ps at SS, read with the slow corner alone
# as sign-off reads it (runs/top-floorplan.rst). This session loads only the
# slow corner and the route stage's parasitics, measures every clock pin of
# clk, and takes delay buffers of the tree stage (clock_delay_*) out of
# branches that come later than the tiles' registers, from the root down.
# Each buffer's own delay is read from the timing, so one measurement serves
# the whole step. The nets that lose a buffer are listed for the ECO
# session, which routes them again.

define_corners slow
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
}
read_db $::env(BUILD_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/5_route.spef

set block [ord::get_db_block]
set report [open $::env(BUILD_DIR)/reports/5_clock_trim.txt w]

# the tile's internal insertion at SS, from its view's clock tree path arcs
proc tile_insertion {} {
    foreach file $::env(SLOW_LIB_FILES) {
        if {![string match *shr_tile_slow.lib $file]} {
            continue
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        set insertion {}
        foreach kind {min max} {
            set pattern [string map [list KIND $kind] \
                {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
            if {![regexp $pattern $text -> value]} {
                utl::error FLW 250 "$file has no ${kind}_clock_tree_path"
            }
            lappend insertion $value
        }
        return $insertion
    }
    utl::error FLW 251 "no slow view of shr_tile among SLOW_LIB_FILES"
}

# the instance that drives an instance's clock or buffer input
proc clock_driver {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return NULL
    }
    set driver [[$input getNet] getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# every clock pin of clk: arrival, kind, and the delay buffers above it
lassign [tile_insertion] tile_min tile_max
set delay_of [dict create]
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential] && ![string match ICG* [$master getName]]} {
        set kind register
    } elseif {[$master getName] eq "shr_tile"} {
        set kind tile
    } elseif {[$master isBlock]} {
        set kind memory
    } else {
        continue
    }
    foreach pin_name {CLK clk wclk rclk} {
        set clock [$inst findITerm $pin_name]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set sink [$inst getName]/$pin_name
        set arrival [get_property [get_pins $sink] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        # only the sinks below clk's port buffer; cfg_clk has a tree of its own
        set above {}
        set trunk {}
        set on_clk 0
        set driver [[$clock getNet] getFirstOutput]
        set driver [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        for {set depth 0} {$depth < 64 && $driver ne "NULL"} {incr depth} {
            set name [$driver getName]
            if {$name eq "clock_port"} {
                set on_clk 1
                break
            }
            if {[string match clock_delay_* $name] || [string match tile_clock_delay_* $name]} {
                if {![dict exists $delay_of $name]} {
                    dict set delay_of $name [expr {[get_property [get_pins $name/Y] arrival_max_rise] \
                                                    - [get_property [get_pins $name/A] arrival_max_rise]}]
                }
            }
            if {[string match clock_delay_* $name]} {
                lappend above $name
            } elseif {[string match tile_clock_delay_* $name]} {
                lappend trunk $name
            }
            set driver [clock_driver $driver]
        }
        if {$on_clk} {
            if {[llength $trunk] && $kind ne "tile"} {
                utl::error FLW 253 "$sink is below the tile trunk's delay buffers"
            }
            lappend sinks [list $sink $kind $arrival $above $trunk]
        }
    }
}

# the window: the tiles' registers
set tile_low {}
set tile_high {}
foreach sink $sinks {
    lassign $sink name kind arrival
    if {$kind eq "tile"} {
        lappend tile_low [expr {$arrival + $tile_min}]
        lappend tile_high [expr {$arrival + $tile_max}]
    }
}
set window_low [tcl::mathfunc::min {*}$tile_low]
set window_high [tcl::mathfunc::max {*}$tile_high]
set tolerance $::env(CLOCK_TRIM_TOLERANCE)
# The latest sink that no trim can bring earlier (its arrival less every
# delay buffer above it) or the tiles' latest register ends the tree; no trim
# takes a sink more than CLOCK_TRIM_RANGE ps below that end.
set natural [tcl::mathfunc::max {*}[lmap sink $sinks {
    expr {[lindex $sink 2] - [tcl::mathop::+ 0 {*}[lmap buffer [lindex $sink 3] {dict get $delay_of $buffer}]]}
}]]

# tile trunk delay
# The tree stage aims the tiles' latest register below the insertion limit by
# the placement estimate, and the routed top can still end it past the limit
# (top-q: 592.4 ps in flat timing, 16.5 ps after this estimate). The delay
# buffers in front of the tile trunk's root come out one at a time while that
# register is estimated after the limit less CLOCK_TRIM_INSERTION_MARGIN ps,
# as long as the tiles stay within the tolerance of the latest sink that no
# trim can bring earlier, so that the skew to it does not grow.
set tile_window_end [expr {$::env(CLOCK_INSERTION_LIMIT) - $::env(CLOCK_TRIM_INSERTION_MARGIN)}]
set trunk_buffers [lsort -unique [concat {*}[lmap sink $sinks {lindex $sink 4}]]]
set trunk_removed {}
set trunk_delay 0.0
foreach name $trunk_buffers {
    set delay [dict get $delay_of $name]
    if {$window_high <= $tile_window_end || $window_high - $delay < $natural - $tolerance} {
        break
    }
    lappend trunk_removed $name
    set trunk_delay [expr {$trunk_delay + $delay}]
    set window_low [expr {$window_low - $delay}]
    set window_high [expr {$window_high - $delay}]
}
set sinks [lmap sink $sinks {
    expr {[llength [lindex $sink 4]] ? [lreplace $sink 2 2 [expr {[lindex $sink 2] - $trunk_delay}]] : $sink}
}]

set end [expr {max($window_high + $tolerance, $natural)}]
set floor [expr {min($window_low, $end - $::env(CLOCK_TRIM_RANGE))}]

proc summary {title sinks} {
    global report
    foreach kind {register memory} {
        set values [lsort -real [lmap sink $sinks {expr {[lindex $sink 1] eq $kind ? [lindex $sink 2] : [continue]}}]]
        if {[llength $values]} {
            puts $report [format "%-8s %-9s %6d pins  %7.1f to %7.1f ps, median %7.1f" $title $kind \
                [llength $values] [lindex $values 0] [lindex $values end] \
                [lindex $values [expr {[llength $values] / 2}]]]
        }
    }
}
puts $report [format "tile clk pins + view insertion %.1f to %.1f ps: tile registers %.1f to %.1f ps at SS" \
    $tile_min $tile_max $window_low $window_high]
puts $report [format "%d of %d tile trunk delay buffers out (%.1f ps): %s" [llength $trunk_removed] \
    [llength $trunk_buffers] $trunk_delay [join $trunk_removed " "]]
puts $report [format "latest sink without its delay buffers %.1f ps, end of the tree %.1f ps" $natural $end]
puts $report [format "a branch is trimmed while its latest sink is more than %s ps after the tiles' latest register, \
    and none of its sinks falls below %.1f ps" $tolerance $floor]
summary before $sinks

# trims from the root down: a buffer with more sinks below it comes first
set cone [dict create]
foreach sink $sinks {
    foreach name [lindex $sink 3] {
        dict lappend cone $name [lindex $sink 0]
    }
}
set arrival_of [dict create]
foreach sink $sinks {
    dict set arrival_of [lindex $sink 0] [lindex $sink 2]
}
set order [lsort -integer -decreasing -index 1 \
    [lmap name [dict keys $cone] {list $name [llength [dict get $cone $name]]}]]
# Registers clocked early against their launches keep their delay buffers:
# a buffer stays where a register below it misses setup as capture while the
# paths out of it keep CLOCK_SKEW_MARGIN ps beside the buffer's delay, as
# long as every register below it stays at or before the insertion limit less
# CLOCK_PAD_INSERTION_MARGIN ps by this estimate. On
# top-r the ray link's output register came 94 ps before the collector in
# the setup check after the route stage, and its path missed by 68.4 ps.
# (The tree stage pads such gates instead, and the ECO's own session cannot
# add cells before its repair: new nets there stopped the repair's
# estimates, EST-0005 and EST-0104.)
proc worst_slack_at {inst pins} {
    set worst 1e30
    foreach pin_name $pins {
        if {[$inst findITerm $pin_name] ne "NULL"} {
            set slack [get_property [get_pins [$inst getName]/$pin_name] slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}
set early_captures [dict create]
foreach sink $sinks {
    lassign $sink name kind
    if {$kind ne "register"} {
        continue
    }
    set inst [$block findInst [file dirname $name]]
    set capture [worst_slack_at $inst {D}]
    if {$capture < 0} {
        dict set early_captures $name [worst_slack_at $inst {Q QN}]
    }
}
set kept {}
set removed {}
foreach entry $order {
    set name [lindex $entry 0]
    set delay [dict get $delay_of $name]
    set below [lmap sink [dict get $cone $name] {dict get $arrival_of $sink}]
    set latest [tcl::mathfunc::max {*}$below]
    set earliest [tcl::mathfunc::min {*}$below]
    set early 0
    foreach sink [dict get $cone $name] {
        if {[dict exists $early_captures $sink] &&
            [dict get $early_captures $sink] >= $::env(CLOCK_SKEW_MARGIN) + $delay} {
            set early 1
            break
        }
    }
    if {$early && $latest <= $::env(CLOCK_INSERTION_LIMIT) - $::env(CLOCK_PAD_INSERTION_MARGIN)} {
        lappend kept $name
        continue
    }
    # out only if the latest sink stays at or after the window's end less the
    # tolerance, and the earliest one above the floor
    if {$latest - $delay >= $window_high - $tolerance && $earliest - $delay >= $floor} {
        lappend removed $name
        foreach sink [dict get $cone $name] {
            dict set arrival_of $sink [expr {[dict get $arrival_of $sink] - $delay}]
        }
    }
}

# the edit: each removed buffer's loads go to its input net
set nets {}
foreach name [concat $trunk_removed $removed] {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set nets [$input getName] 1
}
set trimmed [lmap sink $sinks {lreplace $sink 2 2 [dict get $arrival_of [lindex $sink 0]]}]
summary after $trimmed
puts $report "latest sinks after the trim, with the delay buffers left above them:"
foreach sink [lrange [lsort -real -decreasing -index 2 $trimmed] 0 9] {
    lassign $sink name kind arrival above
    set left [lmap buffer $above {expr {$buffer in $removed ? [continue] : $buffer}}]
    puts $report [format "  %7.1f ps  %s  (%d left: %s)" $arrival $name [llength $left] [join $left " "]]
}

set channel [open $::env(BUILD_DIR)/reports/5_clock_trim_nets.txt w]
set listed 0
# A net listed here may have gone with a later buffer of the same chain,
# whose input net then took its loads and is listed too.
foreach name [dict keys $nets] {
    if {[$block findNet $name] ne "NULL"} {
        puts $channel $name
        incr listed
    }
}
close $channel
puts $report "[llength $removed] delay buffers out, their loads on $listed nets; arrivals after the trim\
    estimated from each buffer's own delay"
puts $report "[dict size $early_captures] registers miss setup as capture; [llength $kept] delay buffers kept\
    above those whose own paths have room: [join $kept " "]"
close $report
write_db $::env(BUILD_DIR)/5_trim.odb
