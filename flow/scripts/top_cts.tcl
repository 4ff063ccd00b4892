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

# memories off the tree
# The tree builder puts memories on the tiles' macro tree, which clocks them
# well ahead of the registers that feed them. Their clock pins are taken off
# for the build and hung on the nearest leaf of the register tree after.
set detached {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
            lappend detached $iterm [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}
utl::info FLW 230 "[expr {[llength $detached] / 2}] memory clock pins taken off the tree"

# clock tree
# The tiles' views give their own insertion delay, which the builder
# subtracts at their clk pins.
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

foreach {iterm name} $detached {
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
estimate_parasitics -placement
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
# The SDC holds scan_en low. Here it is let free for hold repair, so that the
# shift paths from QN to SI are mended too, with its setup paths cut, since
# sign-off times them only in the shift mode at 5 ns.
repair_timing -setup
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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

write_db $::env(BUILD_DIR)/4_cts.odb
