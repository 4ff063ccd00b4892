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
# The platform's clock wire is 51 ohm/um, and the tree is routed on M4 to M6
# at about 19 ohm/um.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
set_max_fanout $::env(MAX_FANOUT) [current_design]

# scan enable tree
source $::env(FLOW_DIR)/scripts/scan_enable.tcl

# clock tree
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_BUFFER) \
    -sink_clustering_enable -repair_clock_nets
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
