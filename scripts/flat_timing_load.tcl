set start_time [clock seconds]
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set ideal [expr {[info exists ::env(FLAT_IDEAL)] && $::env(FLAT_IDEAL)}]
set problems {}
file mkdir $out_dir

# libraries
# The cells go first. OpenSTA takes the SDC's units from the first Liberty it
# reads, and the memories' views are in ns and pF while the SDC is in ps and fF.
foreach file [concat $::env(FLAT_CELL_LIBS) $::env(FLAT_MEMORY_LIBS)] {
    read_liberty $file
}
if {[llength [get_lib_cells -quiet */shr_tile]]} {
    error "a Liberty view of shr_tile is loaded, so the tiles would be timed as cells"
}

# netlists
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design shr_top

# tiles as modules
set tiles [get_cells -quiet -filter "ref_name == shr_tile" *]
set tile_names {}
foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} {
        error "[get_full_name $tile] is not linked to the tile netlist"
    }
    lappend tile_names [get_full_name $tile]
}
set tile_names [lsort -dictionary $tile_names]
if {![llength $tile_names]} {
    error "no shr_tile instance in the top netlist"
} elseif {[llength $tile_names] != 8} {
    lappend problems "[llength $tile_names] shr_tile instances found, 8 expected"
}

proc tile_of {name} {
    foreach tile $::tile_names {
        if {[string first "$tile/" $name] == 0} {
            return $tile
        }
    }
    return ""
}

# unlinked instances
# write_verilog keeps tap cells, which have no Liberty view and no pins. A
# black box with pins is a cell the libraries lack, and fails the run.
set unlinked {}
set physical_only 0
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {[get_property $instance liberty_cell] ne "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $instance]]} {
        lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    } else {
        incr physical_only
    }
}
if {[llength $unlinked]} {
    lappend problems "[llength $unlinked] unlinked instances, first [lindex $unlinked 0]"
}

# parasitics
# The SPEFs are read ahead of the SDC, so that at_mean_arrival sees the wires.
# A set_load after the first timing update drops that net's parasitics in
# OpenSTA. Every tile copy shares one layout and takes the same SPEF.
set annotated {}
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    lappend annotated top
}
if {$::env(FLAT_TILE_SPEF) ne ""} {
    foreach tile $tile_names {
        read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
    lappend annotated tile
}

# constraints
# With clock_tree_built set, the SDC's at_mean_arrival takes its reference
# register from the propagated flat tree, tile registers included.
if {!$ideal} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {!$ideal} {
    set_propagated_clock [all_clocks]
}
if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]] ne "0"} {
    lappend problems "scan_en is not held at 0 by the SDC"
}

# clock reach
set clocked {}
foreach sdc_clock [all_clocks] {
    foreach pin [all_registers -clock [get_name $sdc_clock] -edge_triggered -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    lappend problems "[llength $unclocked] registers reached by no clock, first [lindex $unclocked 0]"
}

# Drivers left without parasitics in a level that has a SPEF mean the SPEF and
# the netlist differ.
set bare_top 0
set bare_tile 0
if {[llength $annotated]} {
    set annotation [sta::with_output_to_variable report_parasitic_annotation -report_unannotated]
    foreach line [split $annotation \n] {
        set name [string map {\\ {}} [string trim $line]]
        if {$name eq "" || [string match Found* $name]} continue
        if {[tile_of $name] ne ""} {
            incr bare_tile
        } elseif {![string match */* $name]} {
            # top ports are driven from outside, so the SPEF has no driver for them
            continue
        } else {
            incr bare_top
        }
    }
    if {"top" in $annotated && $bare_top} {
        lappend problems "$bare_top top drivers have no parasitics"
    }
    if {"tile" in $annotated && $bare_tile} {
        lappend problems "$bare_tile tile drivers have no parasitics"
    }
}

# memories by the names of their Liberty files
set macro_cells {}
foreach file $::env(FLAT_MEMORY_LIBS) {
    lappend macro_cells [file rootname [file tail $file]]
}

proc is_macro {instance} {
    expr {[get_property $instance ref_name] in $::macro_cells}
}

proc describe_inputs {} {
    set lines {}
    lappend lines "corner        $::corner"
    lappend lines "top netlist   $::env(FLAT_TOP_NETLIST)"
    lappend lines "tile netlist  $::env(FLAT_TILE_NETLIST) ([llength $::tile_names] copies)"
    lappend lines "sdc           $::env(FLAT_SDC)"
    if {$::env(FLAT_TOP_SPEF) ne ""} {
        lappend lines "top spef      $::env(FLAT_TOP_SPEF), $::bare_top drivers without parasitics"
    } else {
        lappend lines "top spef      none, wires not counted"
    }
    if {$::env(FLAT_TILE_SPEF) ne ""} {
        lappend lines "tile spef     $::env(FLAT_TILE_SPEF), $::bare_tile drivers without parasitics"
    } else {
        lappend lines "tile spef     none, wires not counted"
    }
    lappend lines "clocks        [expr {$::ideal ? {ideal} : {propagated}}]"
    lappend lines "cells         [llength [get_cells -hierarchical -filter {is_hierarchical == 0} *]] leaf instances, $::physical_only without pins left out"
    lappend lines "session       [expr {[clock seconds] - $::start_time}] s"
    return [join $lines \n]
}
