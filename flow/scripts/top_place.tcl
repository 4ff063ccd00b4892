define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
}
read_db $::env(BUILD_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PLACE_DONT_USE)
set_max_fanout $::env(MAX_FANOUT) [current_design]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesis buffers
remove_buffers

# broadcast column buffers
# A broadcast net drives the same pin of all eight tiles. Left to the
# resizer, it is split into a tree for each tile row, and each tree runs the
# length of the spine, so the spine carries every broadcast bit twice. Each
# net instead gets one buffer for each tile column, and only the net to
# those four buffers runs along the spine.
set candidates {}
foreach net [$block getNets] {
    set columns [dict create]
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {![regexp {^g_tile\\?\[([0-9]+)\\?\]} [[$iterm getInst] getName] -> tile]} {
            incr others
            continue
        }
        dict lappend columns [expr {$tile / 2}] $iterm
    }
    if {!$others && [dict size $columns] > 1 && ![llength [$net getBTerms]]} {
        lappend candidates $net $columns
    }
}

# Each column's buffers are fixed while the placer runs, in lanes spread
# over the spine's height, so that the trunks to them fill the spine evenly
# and each buffer's drops to its north and south tile pins add up to the
# spine's height. The nets are ranked by their pin's place along the tile
# edge and dealt to the lanes in turn, so that neighbouring pins start their
# drops from different lanes.
set master [[ord::get_db] findMaster $::env(COLUMN_BUFFER)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set edges [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> tile]} {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            dict set edges [expr {$tile / 2}] north [$box yMin]
        } else {
            dict set edges [expr {$tile / 2}] south [$box yMax]
        }
    }
}
set ranked {}
foreach {net columns} $candidates {
    set iterm [lindex [dict get $columns [lindex [dict keys $columns] 0]] 0]
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    lappend ranked [list [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getBBox] xMin]}] $net $columns]
}
set ranked [lsort -integer -index 0 $ranked]
set lanes $::env(COLUMN_BUFFER_LANES)
set clearance [expr {round($::env(COLUMN_BUFFER_CLEARANCE) * $dbu)}]
set count 0
set fixed {}
set rank 0
foreach entry $ranked {
    lassign $entry -> net columns
    set lane [expr {$rank % $lanes}]
    incr rank
    dict for {column iterms} $columns {
        set x 0
        foreach iterm $iterms {
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        }
        set x [expr {$x / [llength $iterms] - [$master getWidth] / 2}]
        set bottom [expr {[dict get $edges $column south] + $clearance}]
        set top [expr {[dict get $edges $column north] - $clearance - $row_height}]
        set y [expr {$bottom + ($top - $bottom) * ($lane + 0.5) / $lanes}]
        set y [expr {[dict get $edges $column south] + round(($y - [dict get $edges $column south]) / $row_height) * $row_height}]
        incr count
        set buffer [odb::dbInst_create $block $master column_buffer_$count]
        set output [odb::dbNet_create $block column_net_$count]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        $output setDoNotTouch 1
        lappend fixed $buffer
    }
}
set column_nets [llength $ranked]
utl::info FLW 225 "$column_nets broadcast nets get a buffer for each tile column, $count buffers"

# sample band
# The placer pulls the sample input registers towards the feeder and the
# spine, far from their 768 pins, and the paths from the pins then miss
# setup. A region fence for them made the placer diverge (GPL-0305), so each
# register whose D comes straight from a port is moved beside that port's
# pin, and legalization finds it a site there.
#
# Both entries of the sample input load from the ports, so two registers
# stand beside each pin, with the port's buffer and the hold buffers that
# the input paths take. On top-p all of them were moved to one column and
# legalized into three columns within 9 um of the west edge, where 177
# registers and 172 hold buffers filled 8 um of height, and the middle
# column stood under the second VDD and VSS strap pair on M5, whose via
# stacks land on M2, M3 and M4 in every row. Seven of the route stage's ten
# violations lay on those landings (runs/release.rst). The band of the
# sample pins now keeps its cells off the first strap pairs, and the
# registers are dealt to the gaps between those pairs, one pin after the
# other, so that each gap takes the two registers of one pin in each row
# and has room left for the buffers.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set band_bottom {}
set band_top {}
foreach bterm [$block getBTerms] {
    if {[string match {smp_*} [$bterm getName]]} {
        set box [$bterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$band_bottom eq "" || $y < $band_bottom} {
            set band_bottom $y
        }
        if {$band_top eq "" || $y > $band_top} {
            set band_top $y
        }
    }
}
if {$band_bottom eq ""} {
    utl::error FLW 226 "no sample pins"
}
set band_margin [expr {round($::env(SAMPLE_BAND_MARGIN) * $dbu)}]
set band_bottom [expr {max([$core yMin], $band_bottom - $band_margin)}]
set band_top [expr {min([$core yMax], $band_top + $band_margin)}]

# strap pairs on M5 across the band, west to east, merged where VDD and VSS
# stand side by side
set straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} {
                continue
            }
            if {[$sbox yMin] < $band_top && [$sbox yMax] > $band_bottom} {
                lappend straps [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }
}
set pairs {}
foreach strap [lsort -integer -index 0 -unique $straps] {
    lassign $strap left right
    if {[llength $pairs] && $left - [lindex $pairs end 1] <= 2 * $site_width} {
        lset pairs end 1 [expr {max([lindex $pairs end 1], $right)}]
    } else {
        lappend pairs [list $left $right]
    }
}
set gaps $::env(SAMPLE_GAPS)
if {[llength $pairs] < $gaps + 1} {
    utl::error FLW 227 "[llength $pairs] strap pairs across the sample band, [expr {$gaps + 1}] needed"
}

# A keep-out from one site west of each pair to one site east of it, on the
# site grid, and not over the endcaps at the core's edge.
set endcap [[[ord::get_db] findMaster $::env(TAP_CELL)] getWidth]
set slots {}
set keepouts 0
foreach pair [lrange $pairs 0 $gaps] {
    lassign $pair left right
    set left [expr {max([$core xMin] + $endcap, ($left / $site_width - 1) * $site_width)}]
    set right [expr {(($right + $site_width - 1) / $site_width + 1) * $site_width}]
    odb::dbBlockage_create $block $left $band_bottom $right $band_top
    incr keepouts
    lappend slots $right
}
utl::info FLW 228 [format "%d keep-outs under the M5 strap pairs from %.3f to %.3f um" \
    $keepouts [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}]]

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach buffer $fixed {
    $buffer setPlacementStatus PLACED
}

# sample registers to their pins
# Each register whose D comes straight from a port is moved beside that
# port's pin, into the strap gap that the band above deals it, and
# legalization finds it a site there.
set registers [dict create]
foreach inst [$block getInsts] {
    if {![string match {u_sample_in.*} [$inst getName]] || [[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        continue
    }
    set pin [[lindex [$net getBTerms] 0] getBBox]
    dict lappend registers [expr {([$pin yMin] + [$pin yMax]) / 2}] $inst
}
set moved 0
set index 0
foreach y [lsort -integer [dict keys $registers]] {
    set x [lindex $slots [expr {$index % $gaps}]]
    incr index
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $registers $y]] {
        $inst setLocation $x $y
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        incr moved
    }
}
utl::info FLW 224 "$moved sample input registers of $index pins moved beside their pins, into $gaps strap gaps"

# scan chains
# Flops are found by their SI pin and sorted into clock domains by the port
# that their clock comes from, through buffers and clock gates.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        # through a clock gate by its CLK pin, through a buffer by its only input
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && ($net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK")} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# The flop whose D input a QN output reaches, through inverters and buffers.
proc captured_by {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master findMTerm SI] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                }
            } elseif {[regexp {^(INV|BUF)} [$master getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# A synchronizer's first stage is always followed by its own second stage,
# so that no chain ends on it and its output reaches nothing else.
set first_stages {}
set second_stages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || ![regexp {sync\.first} [$inst getName]]} {
        continue
    }
    set captured [captured_by [[$inst findITerm QN] getNet]]
    if {[llength $captured] != 1} {
        utl::error FLW 220 "[$inst getName] reaches [llength $captured] flops, not one second stage"
    }
    dict set first_stages [$inst getName] [lindex $captured 0]
    dict set second_stages [[lindex $captured 0] getName] 1
}

set units [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || [dict exists $second_stages [$inst getName]]} {
        continue
    }
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $units $domain]} {
        utl::error FLW 221 "[$inst getName] is clocked from '$domain'"
    }
    set members [list $inst]
    if {[dict exists $first_stages [$inst getName]]} {
        lappend members [dict get $first_stages [$inst getName]]
    }
    lassign [$inst getLocation] x y
    dict lappend units $domain [list $x $y $members]
}

# Chain 47 takes the cfg_clk flops. The clk flops are cut into vertical
# stripes of equal count, west to east, one chain each. A chain climbs the
# west half of its stripe and comes down the east half, so both of its ends
# lie low, towards the scan ports on the south edge.
set cfg_chain [expr {$::env(SCAN_CHAINS) - 1}]
set chains {}
dict set chains $cfg_chain [lsort -integer -index 1 [dict get $units cfg_clk]]
set clk_units [lsort -integer -index 0 [dict get $units clk]]
set total 0
foreach unit $clk_units {
    incr total [llength [lindex $unit 2]]
}
set index 0
set count 0
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
    set stripe {}
    set goal [expr {round(double($chain + 1) * $total / $cfg_chain)}]
    while {$count < $goal && $index < [llength $clk_units]} {
        set unit [lindex $clk_units $index]
        lappend stripe $unit
        incr count [llength [lindex $unit 2]]
        incr index
    }
    set half [expr {([llength $stripe] + 1) / 2}]
    set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    dict set chains $chain [concat $up $down]
}

set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
set longest 0
set stitched 0
dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
    set flops {}
    foreach unit $order {
        lappend flops {*}[lindex $unit 2]
    }
    set length [llength $flops]
    if {$length > $::env(SCAN_MAX_LENGTH) || $length == 0} {
        utl::error FLW 222 "chain $chain would hold $length flops"
    }
    set longest [expr {max($longest, $length)}]
    incr stitched $length

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $flops {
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

    set domain [expr {$chain == $cfg_chain ? "cfg_clk" : "clk"}]
    puts $report [format "scan_in\[%d\] -> scan_out\[%d\]  %-7s %4d flops  first %s  last %s" \
        $chain $chain $domain $length [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts $report "total $stitched flops in [dict size $chains] chains, longest $longest, [dict size $first_stages] synchronizers kept in order"
close $report
utl::info FLW 223 "stitched $stitched scan flops into [dict size $chains] chains of at most $longest"

# electrical repair
# Ports are buffered only now, because stitching moves the scan outputs.
# scan_en is constant in both modes, and neither buffer_ports nor
# repair_design touches a constant net, so its case analysis is lifted
# while its tree to every scan flop is built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
foreach tie_pin $::env(TIE_PINS) {
    repair_tie_fanout $tie_pin
}
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup repair
repair_timing -setup

# legalization
# Repair buffers on nets from the edge ports to the tile pins are put down
# over the tiles, up to a tile height from the nearest row, so the legalizer
# may move them that far. A second repair mends the nets whose buffers moved.
detailed_placement -max_displacement {60 80}
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement -max_displacement {60 80}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# timing
set report_name 3_place
source $::env(FLOW_DIR)/scripts/report.tcl

# own cells
set counts [dict create logic 0 flops 0 buffers 0 taps 0 macros 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
    } else {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master findMTerm SI] ne "NULL"} {
            dict incr counts flops
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            dict incr counts buffers
        } else {
            dict incr counts logic
        }
    }
}
set summary [open $::env(BUILD_DIR)/reports/3_place_area.txt w]
puts $summary [format "own cells %d (scan flops %d, buffers and inverters %d, other logic %d), %.1f um2" \
    [expr {[dict get $counts flops] + [dict get $counts buffers] + [dict get $counts logic]}] \
    [dict get $counts flops] [dict get $counts buffers] [dict get $counts logic] $cell_area]
puts $summary "macros [dict get $counts macros], taps and endcaps [dict get $counts taps]"
close $summary

write_db $::env(BUILD_DIR)/3_place.odb
write_def $::env(BUILD_DIR)/3_place.def
