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
# The platform's clock wire is 51 ohm/um. The tree is routed on M4 to M6, and
# its extracted latency matches a wire of about 12 ohm and 0.13 fF per um.
lassign $::env(CLOCK_WIRE_RC) resistance capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
set_max_fanout $::env(MAX_FANOUT) [current_design]

# scan enable tree
source $::env(FLOW_DIR)/scripts/scan_enable.tcl

# clock gates
# Every register sits behind one of the eight gates, and the placer leaves
# them next to their enable logic in the east. Each is moved to the centre of
# its registers, where its own tree starts.
set block [ord::get_db_block]
set gated_nets {}
foreach gate [get_cells -hierarchical * -filter "ref_name=~ICG*"] {
    set gate [sta::sta_to_db_inst $gate]
    set net [[$gate findITerm GCLK] getNet]
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
    lappend gated_nets [$net getName]
}
detailed_placement

# clock tree
# The tree builder balances the gated trees against each other with whole
# buffers, and put two levels between clk and the gates. Only the gated nets
# get a tree here, clk gets a single strong buffer at the pin, and the levels
# are balanced by tuning below.
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_BUFFER) \
    -clk_nets [join $gated_nets] -sink_clustering_enable -repair_clock_nets
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -net [get_nets clk] -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
    -buffer_name clkbuf_root -net_name clk_root \
    -location [list [expr {[[$pin getBBox] xCenter] / double($dbu)}] 1.0]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock tuning
# Arrivals are the late ones at the slow corner. Mean error counts for a node
# above other buffers, the midpoint of the range for a leaf.
set target $::env(CLOCK_TARGET_LATENCY)
foreach pin [all_registers -clock_pins] {
    set register_pin([get_full_name $pin]) 1
}

proc arrival_error {sinks mode target} {
    set low 1e9
    set high -1e9
    set sum 0.0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        set sum [expr {$sum + $arrival}]
    }
    if {$mode eq "mean"} {
        return [expr {$sum / [llength $sinks] - $target}]
    }
    return [expr {($low + $high) / 2 - $target}]
}

# Levels count from the gates. Each node keeps its register pins, direct
# and below, and whether it is a leaf.
proc read_tree {} {
    global register_pin nodes node_level node_sinks node_mode depth
    array unset node_level
    array unset node_sinks
    array unset node_mode
    set nodes {}
    set parents {}
    set frontier [get_cells -hierarchical * -filter "ref_name=~ICG*"]
    set depth 0
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            set name [get_full_name $inst]
            set node_level($name) $depth
            set node_sinks($name) {}
            set node_mode($name) mean
            set output [get_pins -of_objects $inst -filter "direction==output"]
            foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
                if {[info exists register_pin([get_full_name $pin])]} {
                    lappend node_sinks($name) $pin
                    set node_mode($name) range
                } elseif {[[[$pin instance] liberty_cell] is_buffer]} {
                    lappend next [$pin instance]
                    lappend parents [get_full_name [$pin instance]] $name
                }
            }
            lappend nodes $inst
        }
        set frontier $next
        incr depth
    }
    foreach {parent child} [lreverse $parents] {
        lappend node_sinks($parent) {*}$node_sinks($child)
    }
}

# A gate whose registers are far ahead of the target gets one more level.
read_tree
set delay_count 0
foreach gate [get_cells -hierarchical * -filter "ref_name=~ICG*"] {
    set error [arrival_error $node_sinks([get_full_name $gate]) mean $target]
    if {$error < -25} {
        set location [[sta::sta_to_db_inst $gate] getLocation]
        incr delay_count
        insert_buffer -net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction==output"]] \
            -buffer_cell $::env(CTS_BUFFER) -buffer_name clkdelay_$delay_count -net_name clkdelay_net_$delay_count \
            -location [lmap coordinate $location {expr {$coordinate / double($dbu)}}]
    }
}
read_tree
estimate_parasitics -placement

# Level by level from the gates down, every node tries each cell at once and
# keeps the one nearest the target. The parasitics are estimated again for
# each try, since replace_cell leaves them stale.
set gate_cells {}
foreach size {x1 x2 x3} {
    foreach flavour {R L SL} {
        lappend gate_cells ICG${size}_ASAP7_75t_$flavour
    }
}
set buffer_cells {}
foreach size {x4 x6f x8 x10 x12 x16f} {
    foreach flavour {R L SL} {
        lappend buffer_cells BUF${size}_ASAP7_75t_$flavour
    }
}
for {set step 0} {$step < $depth} {incr step} {
    set active {}
    foreach inst $nodes {
        set name [get_full_name $inst]
        if {$node_level($name) == $step && [llength $node_sinks($name)]} {
            lappend active $inst
            set best($name) [list 1e9 [get_property $inst ref_name]]
        }
    }
    foreach cell [expr {$step == 0 ? $gate_cells : $buffer_cells}] {
        foreach inst $active {
            replace_cell $inst $cell
        }
        estimate_parasitics -placement
        foreach inst $active {
            set name [get_full_name $inst]
            set error [expr {abs([arrival_error $node_sinks($name) $node_mode($name) $target])}]
            if {$error < [lindex $best($name) 0]} {
                set best($name) [list $error $cell]
            }
        }
    }
    foreach inst $active {
        replace_cell $inst [lindex $best([get_full_name $inst]) 1]
    }
}
estimate_parasitics -placement
detailed_placement

# port budgets against the built tree
# The SDC is read again, so that at_mean_arrival gives each port delay its
# reference pin now that the registers have a latency.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# input hold
# Every input has a minimum delay of 0 from the mean clock arrival, so some
# 1,200 of them fall short of the hold margin, by up to 34 ps. Their hold
# buffers crowded the rows behind the south edge to over 90%, and global
# routing overflowed there. Instead, each port buffer with setup to spare
# becomes a delay cell, which adds about 20 ps at the fast corner and 75 ps
# at the slow one. The delay cell is weak, so a port net that it drives too
# slowly gets its buffer back.
set setup_spare 150
set slew_limit 120
set swapped {}
foreach port [all_inputs -no_clocks] {
    set loads [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction==input"]
    if {[llength $loads] != 1} {
        continue
    }
    set buffer [[lindex $loads 0] instance]
    if {![[$buffer liberty_cell] is_buffer]} {
        continue
    }
    set output [get_pins -of_objects $buffer -filter "direction==output"]
    if {[get_property $output slack_min] < $::env(HOLD_MARGIN)
        && [get_property $output slack_max] > $setup_spare} {
        lappend swapped $buffer [get_property $buffer ref_name]
        replace_cell $buffer $::env(INPUT_DELAY_CELL)
    }
}
estimate_parasitics -placement
foreach {buffer master} $swapped {
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
    set slew [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $net] {get_property $pin slew_max}]]
    if {$slew > $slew_limit} {
        replace_cell $buffer $master
    }
}
estimate_parasitics -placement
repair_design

# hold repair
# scan_en is left free by the func SDC, so this also covers the shift paths
# from QN to SI. The margin covers the 4 to 6 ps by which flat timing of the
# top reads hold inside a tile worse. The delay cells are freed for it alone.
unset_dont_use $::env(HOLD_BUFFERS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_BUFFERS)

# legalization
# Legalizing the hold buffers costs the port paths into the clock gates'
# enables some 35 ps, which a second setup pass wins back.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# timing
set report_name 4_cts
source $::env(FLOW_DIR)/scripts/report.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl

write_db $::env(BUILD_DIR)/4_cts.odb
