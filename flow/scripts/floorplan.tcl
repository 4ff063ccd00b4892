define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# scan flops
# Swapped ahead of sizing the core, so that the larger scan flops count in it.
source $::env(FLOW_DIR)/scripts/scan_swap.tcl

# core size
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set site [[$db findMaster $::env(TAP_CELL)] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$cell_area * $::env(CORE_GROWTH) * 100.0 / $::env(CORE_UTILIZATION)}]
set core_side [expr {ceil(sqrt($core_area) / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)
set die_side [expr {$core_side + 2 * $margin}]
utl::info FLW 110 [format "cell area %.1f um2, core %.3f um square, die %.3f um square" \
    $cell_area $core_side $die_side]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL)

# pin order
# Buses in name order along the south edge, bits ascending, except that the
# window is ordered by column, then row, then bit, for the top's straight route.
set window_size 8
set texel_bits 16
set ordered {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "clk"} {
        continue
    }
    regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> bus bit
    if {$bit eq ""} {
        set bit 0
    }
    if {$bus eq "bc_window"} {
        set texel [expr {$bit / $texel_bits}]
        set column [expr {$texel % $window_size}]
        set row [expr {$texel / $window_size}]
        set bit [expr {($column * $window_size + $row) * $texel_bits + $bit % $texel_bits}]
    }
    lappend ordered [list $bus $bit $name]
}
set ordered [lsort -dictionary -index 0 [lsort -integer -index 1 $ordered]]
set left [expr {[llength $ordered] / 2}]
set ordered [linsert $ordered $left [list clk 0 clk]]

# pin slots
# Evenly spread over the core's width with clk in the middle. Layers alternate,
# and same-layer neighbours must stay a track apart after snapping, so the
# slot pitch may not fall below the coarser layer's track pitch.
set tracks {}
foreach layer_name $::env(PIN_LAYERS) {
    set layer [[$db getTech] findLayer $layer_name]
    set grid [[$block findTrackGrid $layer] getGridX]
    dict set tracks $layer_name [list [lindex $grid 0] [expr {[lindex $grid 1] - [lindex $grid 0]}] \
        [expr {double([$layer getWidth]) / $dbu}] [expr {4.0 * [$layer getPitch] / $dbu}]]
}
set right [expr {[llength $ordered] - $left - 1}]
set pitch [expr {$core_side / 2 / (max($left, $right) + 1)}]
foreach {layer_name track} $tracks {
    if {$pitch * $dbu < [lindex $track 1]} {
        utl::error FLW 112 [format "pin pitch %.3f um is below the %s track pitch" $pitch $layer_name]
    }
}

suppress_message PPL 70
set centre [expr {$die_side / 2}]
set index 0
foreach entry $ordered {
    set name [lindex $entry 2]
    set offset [expr {$index - $left}]
    set layer_name [lindex $::env(PIN_LAYERS) [expr {($offset % 2 == 0) ? 1 : 0}]]
    lassign [dict get $tracks $layer_name] first step width length
    set x [expr {$centre + $offset * $pitch}]
    set x [expr {double($first + round(($x * $dbu - $first) / $step) * $step) / $dbu}]
    place_pin -pin_name $name -layer $layer_name -location [list $x 0] \
        -pin_size [list $width $length] -force_to_die_boundary
    incr index
}
utl::info FLW 111 [format "%d pins on the south edge, %.3f um apart" [llength $ordered] $pitch]

# pin edge
# The input registers and port buffers crowd the rows behind the pins, and
# the router then can't reach every pin through them. The global placer keeps
# this strip at a lower density. The blockage is also made soft, since the
# detailed placer takes a partial blockage for a full one and empties the
# strip. create_blockage drops -soft when a density is given.
set pin_edge [create_blockage -region [list $margin $margin [expr {$margin + $core_side}] \
    [expr {$margin + $::env(PIN_EDGE_DEPTH)}]] -max_density $::env(PIN_EDGE_DENSITY)]
$pin_edge setSoft

# power grid
source $::env(PLATFORM_DIR)/openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl
pdngen

write_db $::env(BUILD_DIR)/2_floorplan.odb
