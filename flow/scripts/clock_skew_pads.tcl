# Clock gates clocked early against the registers that launch into them
# (sourced by top_cts.tcl ahead of timing repair; on the routed top the
# ECO's trim keeps the delay buffers above such registers instead, in
# top_clock_trim.tcl).
#
# The tree stage evens every branch out to one arrival by the placement
# estimate, which the routed top does not keep: on top-r the ray link's
# output gate came 36 ps before the collector's lane gates once routed, 94 ps
# in the setup check with the derates, and the 890 ps path from the
# collector's rayed bits to the ray request data missed setup by 74 ps at SS.
# Here, for each clock gate of clk, the worst setup slack at SS is read at
# its registers' data pins (paths into them) and at their outputs (paths out
# of them). A gate whose registers miss setup as capture while their own
# paths have slack gets delay buffers of CLOCK_DELAY_BUFFER in front of its
# clock pin: as many as the capture miss asks, rounded up, as long as the
# paths out of the registers keep CLOCK_SKEW_MARGIN ps, the gate's latest
# register stays at or before the arrival given as the insertion end, and at
# most CLOCK_SKEW_PADS. Hold repair follows in both stages. A first build of
# this step without the end padded the broadcast copy gates by two buffers
# and took the top's latest register from 623.3 to 668.4 ps by the placement
# estimate, over the insertion limit.
#
# The buffers are named PREFIX_N, their outputs PREFIX_N_net. Sets
# ::skew_pad_nets (a dict of name to net) to the nets whose pins changed.

proc skew_pad_loads {net} {
    # the registers below a net of the clock tree, through its buffers
    set registers {}
    set work [list $net]
    while {[llength $work]} {
        set current [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend registers $inst
            } elseif {[$master getType] eq "CORE" && [[$iterm getMTerm] getName] eq "A"} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend work [$output getNet]
                }
            }
        }
    }
    return $registers
}

proc skew_pad_slack {inst pins} {
    set worst 1e30
    foreach pin_name $pins {
        if {[$inst findITerm $pin_name] eq "NULL"} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/$pin_name] slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc clock_skew_pads {prefix report_file insertion_end} {
    set block [ord::get_db_block]
    set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
    set margin $::env(CLOCK_SKEW_MARGIN)
    set limit $::env(CLOCK_SKEW_PADS)
    set ::skew_pad_nets [dict create]

    # one delay buffer's delay at SS, read off the tree's own delay buffers
    set delays {}
    foreach inst [$block getInsts] {
        if {[llength $delays] >= 200} {
            break
        }
        if {[string match clock_delay_* [$inst getName]]} {
            set rise [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
            set fall [get_property [get_pins [$inst getName]/A] arrival_max_rise]
            if {[string is double -strict $rise] && [string is double -strict $fall] && abs($rise) < 1e6} {
                lappend delays [expr {$rise - $fall}]
            }
        }
    }
    if {![llength $delays]} {
        utl::error FLW 260 "no delay buffer of the tree to measure"
    }
    set delays [lsort -real $delays]
    set step [lindex $delays [expr {[llength $delays] / 2}]]

    set clk_registers [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL"} {
            dict set clk_registers [[$iterm getInst] getName] 1
        }
    }

    set report [open $report_file w]
    puts $report [format "one %s at SS: %.1f ps (median of %d); margin %s ps, at most %s a gate, registers end by %.1f ps" \
        $::env(CLOCK_DELAY_BUFFER) $step [llength $delays] $margin $limit $insertion_end]
    puts $report [format "%-56s %5s %9s %9s %9s %5s" gate regs capture launch latest pads]
    set padded 0
    set added 0
    set plan {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set registers [lmap register [skew_pad_loads $output] {
            expr {[dict exists $clk_registers [$register getName]] ? $register : [continue]}
        }]
        if {![llength $registers]} {
            continue
        }
        set capture 1e30
        set launch 1e30
        set latest -1e30
        foreach register $registers {
            set capture [expr {min($capture, [skew_pad_slack $register {D}])}]
            set launch [expr {min($launch, [skew_pad_slack $register {Q QN}])}]
            set arrival [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                set latest [expr {max($latest, $arrival)}]
            }
        }
        if {$capture >= 0} {
            continue
        }
        set wanted [expr {int(ceil(-$capture / $step))}]
        set room [expr {$launch >= 1e29 ? $limit : int(floor(($launch - $margin) / $step))}]
        set below_end [expr {int(floor(($insertion_end - $latest) / $step))}]
        set count [expr {max(0, min($wanted, $room, $below_end, $limit))}]
        puts $report [format "%-56s %5d %9.1f %9.1f %9.1f %5d" [$inst getName] [llength $registers] \
            $capture [expr {min($launch, 1e6)}] $latest $count]
        if {$count > 0} {
            lappend plan [list $inst $count]
        }
    }

    # the edit: a chain in front of each gate's clock pin, beside the gate
    foreach entry $plan {
        lassign $entry inst count
        set input [$inst findITerm CLK]
        set net [$input getNet]
        dict set ::skew_pad_nets [$net getName] $net
        lassign [$inst getLocation] x y
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            set name ${prefix}_$added
            set pad [odb::dbInst_create $block $delay_master $name]
            $pad setLocation $x $y
            $pad setPlacementStatus PLACED
            [$pad findITerm A] connect $net
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$pad findITerm Y] connect $net
            dict set ::skew_pad_nets [$net getName] $net
            incr added
        }
        $input disconnect
        $input connect $net
        incr padded
    }
    puts $report "$padded gates padded with $added buffers"
    close $report
    utl::info FLW 261 "skew pads: $padded clock gates early against their launches, $added delay buffers"
}
