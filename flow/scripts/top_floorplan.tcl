define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# scan flops
source $::env(FLOW_DIR)/scripts/scan_swap.tcl

# macros by master
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles {}
set rams {}
set regfiles {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        shr_tile { lappend tiles $inst }
        fakeram7_64x256 { lappend rams $inst }
        fakeregfile_128x64 { lappend regfiles $inst }
    }
}
utl::info FLW 200 "[llength $tiles] tiles, [llength $rams] map macros, [llength $regfiles] register files"

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

set tile_master [$db findMaster shr_tile]
set ram_master [$db findMaster fakeram7_64x256]
set regfile_master [$db findMaster fakeregfile_128x64]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set regfile_width [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]

# die
# Two tile rows and the spine set the height, and the width is twice that.
# The end zones take what the four tile columns leave.
set site [[$db findMaster $::env(TAP_CELL)] getSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set margin $::env(CORE_MARGIN)
set spine $::env(SPINE_HEIGHT)
set channel $::env(TILE_CHANNEL)
set die_height [expr {2 * $tile_height + $spine + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set zone [expr {($core_width - 4 * $tile_width - 3 * $channel) / 2}]
set zone [expr {floor($zone / $site_width + 1e-6) * $site_width}]
set spine_bottom [expr {$margin + $tile_height}]
set spine_top [expr {$spine_bottom + $spine}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
utl::info FLW 201 [format "die %.3f x %.3f um, tile %.3f x %.3f um, spine %.3f um, end zones %.3f um, channels %.3f um" \
    $die_width $die_height $tile_width $tile_height $spine $zone $channel]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

proc on_sites {x} {
    return [expr {round($x / $::site_width) * $::site_width}]
}

proc on_rows {y} {
    return [expr {$::margin + round(($y - $::margin) / $::row_height) * $::row_height}]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# tiles
# Tile t stands in column t / 2 from the west, in the north row for even t
# and the south row for odd t. Mirroring the south row turns its pin edge
# north, so both rows face the spine.
set column_pitch [expr {$tile_width + $channel}]
set west_column [expr {$margin + $zone}]
foreach inst $tiles {
    regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> tile
    set x [expr {$west_column + ($tile / 2) * $column_pitch}]
    if {$tile % 2 == 0} {
        place_fixed $inst $x $spine_top R0
    } else {
        place_fixed $inst $x $margin MX
    }
}

# map macros
# Two blocks at the west end, flush with the core's west edge, one at the
# north edge and one at the south edge, so that the band between them holds
# the sample input and the feeder and the spine between the tile rows holds
# no macro. Each block stacks two bank pairs. Buffer 0 is mirrored so that
# its pins, on the west edge of the master, face those of buffer 1 across
# the pin gap.
set gap $::env(MEMORY_PIN_GAP)
set stack_gap $::env(MEMORY_STACK_GAP)
set core_top [expr {$die_height - $margin}]
set pair_slots [dict create 0 [expr {$core_top - $ram_height}] 1 [expr {$core_top - 2 * $ram_height - $stack_gap}] \
    2 $margin 3 [expr {$margin + $ram_height + $stack_gap}]]
set pair_left $margin
set pin_gaps {}
foreach inst $rams {
    regexp {g_buffer\\?\[([0-9]+)\\?\]\.g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> buffer bank
    set y [dict get $pair_slots $bank]
    if {$buffer == 0} {
        place_fixed $inst [on_sites $pair_left] $y MY
    } else {
        set x [on_sites [expr {$pair_left + $ram_width + $gap}]]
        place_fixed $inst $x $y R0
        dict set pin_gaps $bank [list [expr {$x - $gap}] $y $x [expr {$y + $ram_height}]]
    }
}
set block_right [on_sites [expr {$pair_left + 2 * $ram_width + $gap}]]
set band_bottom [expr {$margin + 2 * $ram_height + $stack_gap}]
set band_top [expr {$core_top - 2 * $ram_height - $stack_gap}]
utl::info FLW 204 [format "map macro blocks %.3f um wide, band between them %.3f to %.3f um" \
    [expr {$block_right - $pair_left}] $band_bottom $band_top]

# register files
# One column near the east edge with the pins facing west into the reorder
# buffer. The strip east of them holds the retire output register, two
# groups of 128 bits, and the retire pins.
set retire_strip 10.8
set regfile_gap [expr {8 * $row_height}]
set regfile_x [on_sites [expr {$die_width - $margin - $retire_strip - $regfile_width}]]
set column_height [expr {[llength $regfiles] * $regfile_height + ([llength $regfiles] - 1) * $regfile_gap}]
set y [on_rows [expr {$spine_middle - $column_height / 2}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfiles] {
    place_fixed $inst $regfile_x $y R0
    set y [on_rows [expr {$y + $regfile_height + $regfile_gap}]]
}

# macros onto the routing tracks
source $::env(FLOW_DIR)/scripts/top_tracks.tcl

# M2 beside the map macros' pin edges
# The router left an M2 wire 13 nm short of the macro's M2 obstruction at
# the pin edge of two buffer-1 banks, in the route stage and again after 20
# further rounds on top-p's ECO database (runs/release.rst), though the
# rules want more. A strip of M2 obstruction along each pin edge keeps M2
# wires off the edge, and the M4 pins are still reached from M3 and M4.
set m2 [[$db getTech] findLayer M2]
set strip [expr {round($::env(MEMORY_PIN_EDGE_M2) * $dbu)}]
foreach inst $rams {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        odb::dbObstruction_create $block $m2 [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]
    } else {
        odb::dbObstruction_create $block $m2 [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]
    }
}

# taps and rows
# Rows stop 1.08 um (four rows) short of every macro. The tile channels and
# the backs of the map macro pairs are narrower than a channel once that is
# taken off, and lose their rows, which leaves them to routing.
set halo [expr {4 * $row_height}]
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo \
    -row_min_width $channel

# The strip between the south macro block and the south tiles loses its rows
# and their taps, so that it holds no logic. On top-l the placer put the
# buffer select of the south banks there, and their read nets crossed the
# memories on M6, the only horizontal layer that the memories leave free
# (about 190 of the 228 of global route overflow).
set strip_box [list [expr {round($block_right * $dbu)}] 0 [expr {round($west_column * $dbu)}] \
    [expr {round($spine_bottom * $dbu)}]]
lassign $strip_box strip_left strip_bottom strip_right strip_top
set removed_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $strip_left && [$box xMax] <= $strip_right && [$box yMax] <= $strip_top} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$box xMin] >= $strip_left \
            && [$box xMax] <= $strip_right && [$box yMax] <= $strip_top} {
        odb::dbInst_destroy $inst
    }
}
utl::info FLW 205 "$removed_rows rows removed east of the south macro block"

# pin gaps
# The placer keeps out of the memories' pin gaps, which are left to the hold
# buffers that their inputs will need. Soft blockages still let repair and
# legalization put buffers there.
dict for {bank region} $pin_gaps {
    create_blockage -region $region -soft
}

set regfile_pin_width 4.32
create_blockage -region [list [expr {$regfile_x - $regfile_pin_width}] [expr {$spine_middle - $column_height / 2}] \
    $regfile_x [expr {$spine_middle + $column_height / 2}]] -soft

# pins
# Runs of ports spread evenly over a stretch of one edge, alternating between
# two layers and snapped to their tracks.
proc place_run {names edge from to layers} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set step [expr {double($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set layer [$tech findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        if {$edge in {south north}} {
            set tracks [$grid getGridX]
        } else {
            set tracks [$grid getGridY]
        }
        set first [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $first}]
        if {2 * $step * $::dbu < $pitch} {
            utl::error FLW 202 [format "pins on %s are %.3f um apart, below the %s track pitch" $edge $step $layer_name]
        }
        set along [expr {($from + ($index + 0.5) * $step) * $::dbu}]
        set along [expr {($first + round(($along - $first) / $pitch) * $pitch) / $::dbu}]
        set width [microns [$layer getWidth]]
        set length [expr {4 * [microns [$layer getPitch]]}]
        switch $edge {
            south { set location [list $along 0]; set size [list $width $length] }
            north { set location [list $along $::die_height]; set size [list $width $length] }
            west { set location [list 0 $along]; set size [list $length $width] }
            east { set location [list $::die_width $along]; set size [list $length $width] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

proc scan_pairs {low high} {
    set names {}
    for {set chain $low} {$chain <= $high} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}

suppress_message PPL 70
set vertical $::env(PIN_LAYERS_VERTICAL)
set horizontal $::env(PIN_LAYERS_HORIZONTAL)
set core_left $margin
set core_right [expr {$die_width - $margin}]
set east_zone [expr {$core_right - $zone}]

# Samples on the west edge, level with the band between the macro blocks.
# The pin placer moves pins within about a micron of a run's ends, so the run
# stays that far inside the band.
place_run [concat [bits smp_data 0 383] smp_valid smp_ready [bits smp_data 384 767]] \
    west [expr {$band_bottom + 1.08}] [expr {$band_top - 1.08}] $horizontal

# retire on the east edge, level with the spine
place_run [concat [bits ret_data 0 63] ret_valid ret_ready [bits ret_data 64 127]] \
    east $spine_bottom $spine_top $horizontal

# The fill pins stand on the north edge between the north macro block and the
# west tile column, over the fill input register. Pins over a macro on M3
# would have no way down but the margin's few M4 tracks.
set strip_left [expr {$block_right + $halo}]
set strip_right [expr {$west_column - $halo}]
place_run [concat [bits fill_data 0 127] fill_valid fill_ready [bits fill_data 128 255]] \
    north $strip_left $strip_right $vertical

# ray requests and returns on the north edge over the east zone
place_run [concat ray_req_valid ray_req_ready [bits ray_req_data 0 63] ray_ret_valid [bits ray_ret_data 0 17]] \
    north $east_zone $core_right $vertical

# The clock enters at the south-west corner, over the south macro block, on
# M5, which the memories leave free. The core reset and the scan ports of the
# west half (top chains 0 to 23 and the chains of tiles 0 to 3) follow in the
# strip east of the block.
place_run clk south $core_left [expr {$core_left + 4.0}] M5
place_run [concat rst_n scan_en [scan_pairs 0 23] [scan_pairs 48 111]] \
    south $strip_left $strip_right $vertical

# register port and the scan ports of the east half
place_run [concat [scan_pairs 24 47] [scan_pairs 112 175] cfg_clk cfg_rst_n cfg_req cfg_we \
        [bits cfg_addr 0 7] [bits cfg_wdata 0 31] cfg_ack [bits cfg_rdata 0 31]] \
    south $east_zone $core_right $vertical

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 203 "[llength $unplaced] ports without a place: [lrange $unplaced 0 9]"
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps as in the tile, with M7 straps over the whole die.
# pdngen puts M6 to M7 cuts 34 nm apart where the rules want 45, so those
# vias take a cut pitch of 78 nm (32 nm cuts).
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# tiles, whose supply pins are their M6 straps
define_pdn_grid -name tile -macro -cells shr_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# memories, whose supply pins are M4 stripes
define_pdn_grid -name memory -macro -cells fakeram7_64x256 -voltage_domains CORE
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

# register files
# Their M4 stripes are 8.3 um long, so a 5.4 um strap pitch met each with one
# or two vias, and on top-l their supply pins had the top's worst static drop
# (1.11% on VDD against 0.6% at the tiles, runs/top-signoff.rst). Straps at
# a third of the pitch meet each stripe four or five times.
define_pdn_grid -name register_file -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.300
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}

pdngen

write_db $::env(BUILD_DIR)/2_floorplan.odb
