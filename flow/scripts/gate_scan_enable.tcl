# Clock gates onto the scan-enable tree
# A copied clock gate joins its original's SE net, which then spans the die
# (2 ns of slew on top-k), and the resizer does not mend it. Each gate's SE
# pin moves to the scan-enable net of the nearest scan flop, a leaf of the
# tree built at placement, and buffers left without a load are removed.
# The nets whose pins changed are left in ::scan_enable_nets.
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm SE]
        if {[$iterm getNet] ne "NULL"} {
            lassign [$inst getLocation] x y
            lappend scan_flops [list $x $y [$iterm getNet]]
        }
    }
}

set ::scan_enable_nets [dict create]
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach flop $scan_flops {
        set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $flop 2]
            set best_distance $distance
        }
    }
    set iterm [$inst findITerm SE]
    set old [$iterm getNet]
    if {$best eq "" || $old eq "NULL" || $old eq $best} {
        continue
    }
    $iterm disconnect
    $iterm connect $best
    dict set ::scan_enable_nets [$old getName] $old
    dict set ::scan_enable_nets [$best getName] $best
    incr moved
}

# buffers left driving nothing
set removed 0
set nets [dict values $::scan_enable_nets]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
        continue
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    dict unset ::scan_enable_nets [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        dict set ::scan_enable_nets [$input getName] $input
        lappend nets $input
    }
}
utl::info FLW 245 "scan enable: $moved clock gates moved onto the tree, $removed idle buffers removed"
