set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_READ)
set work $::env(HANDOFF_WORK)
set supplies {VDD VSS}

proc read_lefs {} {
    foreach lef $::env(HANDOFF_LEFS) {
        read_lef $lef
    }
}

switch $mode {
    db {
        read_db $::env(HANDOFF_DB)
    }
    def {
        read_lefs
        read_def $::env(HANDOFF_DEF)
    }
    netlist {
        read_lefs
        read_verilog $::env(HANDOFF_NETLIST)
        link_design $design
    }
    default {
        utl::error FLW 310 "unknown read mode $mode"
    }
}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
    utl::error FLW 311 "no block $design read"
}
set instances [llength [$block getInsts]]
if {$instances == 0} {
    utl::error FLW 312 "$design holds no instance"
}

# placement
if {$mode in {db def}} {
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    if {$unplaced} {
        utl::error FLW 313 "$unplaced instances of $design are not placed"
    }
}

# abstract against the layout
# The LEF is written from the routed database, so each signal pin must have
# exactly the shapes of its port in the DEF.
if {$mode eq "def"} {
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        utl::error FLW 314 "no LEF macro $design"
    }
    set die [$block getDieArea]
    set width [$die dx]
    set height [$die dy]
    if {[$master getWidth] != $width || [$master getHeight] != $height} {
        utl::error FLW 315 "LEF size [$master getWidth] x [$master getHeight] differs from the die $width x $height"
    }

    set shapes_of {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes_of [$mterm getName] [lsort $shapes]
    }

    set table {}
    set mismatched {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in $supplies} {
            continue
        }
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set shapes [lsort $shapes]
        if {![dict exists $shapes_of $name] || [dict get $shapes_of $name] ne $shapes} {
            lappend mismatched $name
            continue
        }
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            if {$x0 == 0} {
                set edge west
                set along [expr {($y0 + $y1) / 2}]
            } elseif {$x1 == $width} {
                set edge east
                set along [expr {($y0 + $y1) / 2}]
            } elseif {$y0 == 0} {
                set edge south
                set along [expr {($x0 + $x1) / 2}]
            } elseif {$y1 == $height} {
                set edge north
                set along [expr {($x0 + $x1) / 2}]
            } else {
                lappend mismatched "$name (not on an edge)"
                continue
            }
            regsub {\[\d+\]$} $name {} bus
            set key [list $bus $edge]
            if {[dict exists $table $key]} {
                lassign [dict get $table $key] count layers first last
                dict set table $key [list [incr count] [lsort -unique [concat $layers $layer]] \
                    [expr {min($first, $along)}] [expr {max($last, $along)}]]
            } else {
                dict set table $key [list 1 $layer $along $along]
            }
        }
    }
    if {[llength $mismatched]} {
        utl::error FLW 316 "[llength $mismatched] pins differ between the LEF and the DEF: [lrange $mismatched 0 9]"
    }

    set extra {}
    dict for {name shapes} $shapes_of {
        if {$name ni $supplies && [$block findBTerm $name] eq "NULL"} {
            lappend extra $name
        }
    }
    if {[llength $extra]} {
        utl::error FLW 317 "[llength $extra] LEF pins are not ports of the DEF: [lrange $extra 0 9]"
    }

    # obstructions over the whole outline
    set covered {}
    foreach box [$master getObstructions] {
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    foreach layer $::env(HANDOFF_OBSTRUCTED_LAYERS) {
        if {$layer ni $covered} {
            utl::error FLW 318 "the LEF does not obstruct the outline on $layer"
        }
    }

    # supply pins
    foreach name $supplies {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL" || [$mterm getSigType] ni {POWER GROUND}} {
            utl::error FLW 319 "the LEF has no supply pin $name"
        }
        set layers {}
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
                incr shapes
            }
        }
        puts "supply $name: $shapes shapes on [lsort -unique $layers]"
    }

    set dbu [$block getDbUnitsPerMicron]
    set channel [open $work/pins.txt w]
    puts $channel [format "%-22s %-6s %5s %-8s %9s %9s" port edge pins layers from_um to_um]
    foreach key [lsort -index 1 [dict keys $table]] {
        lassign [dict get $table $key] count layers first last
        puts $channel [format "%-22s %-6s %5d %-8s %9.3f %9.3f" {*}$key $count [join $layers ,] \
            [expr {double($first) / $dbu}] [expr {double($last) / $dbu}]]
    }
    close $channel
    puts "obstructed outline on $covered"
}

# facts for the comparison between views
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $supplies} {
        lappend ports [$bterm getName]
    }
}
set channel [open $work/ports_$mode.txt w]
puts $channel [join [lsort $ports] \n]
close $channel
set channel [open $work/instances_$mode.txt w]
puts $channel $instances
close $channel

puts "$design from $mode: $instances instances, [llength $ports] signal ports, [llength [$block getNets]] nets"
puts "READ OK"
