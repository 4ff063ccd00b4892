# clock buffers under the straps
# The static drop of top-k peaked at a clock trunk buffer between two M5
# straps, where its supply current ran up to 2.7 um along the thin M1 and M2
# rails. Every clock buffer is centred on the nearest pair of M5 straps,
# which then feeds it through the via stacks beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_xs {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
            lappend strap_xs [$box xMin]
        }
    }
}
set strap_xs [lsort -unique -integer $strap_xs]
set pair_gap [expr {round(0.036 * $dbu)}]
set snapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^BUF} [$master getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
    }
    lassign [$inst getLocation] x y
    set centre [expr {$x + [$master getWidth] / 2}]
    set nearest ""
    foreach strap $strap_xs {
        if {$nearest eq "" || abs($strap - $pair_gap - $centre) < abs($nearest - $centre)} {
            set nearest [expr {$strap - $pair_gap}]
        }
    }
    $inst setLocation [expr {$nearest - [$master getWidth] / 2}] $y
    incr snapped
}
utl::info FLW 247 "$snapped clock buffers centred on the M5 straps"
