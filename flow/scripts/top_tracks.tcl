# Macros onto the routing tracks
# The tiles and memories stand on the site grid (0.054 um) and the rows
# (0.27 um), and their pins then miss the top's tracks by up to half a pitch:
# the router found no access to the tiles' M3 and M5 pins (DRT-0073 on
# top-h), and no path to a memory's M4 pins on top-j (DRT-0255). Each macro
# moves by the least amount that puts one pin of each of its layers on a
# track: along x for vertical layers, along y for horizontal ones, under
# 0.15 um, which the halo of rows kept clear around each macro allows.
proc track_shift {inst direction} {
    set block [ord::get_db_block]
    set offsets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        if {[$layer getDirection] ne $direction || [dict exists $offsets [$layer getName]]} {
            continue
        }
        set tracks [$block findTrackGrid $layer]
        set box [$iterm getBBox]
        if {$direction eq "VERTICAL"} {
            set grid [$tracks getGridX]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            set grid [$tracks getGridY]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set first [lindex $grid 0]
        set pitch [expr {[lindex $grid 1] - $first}]
        dict set offsets [$layer getName] [list [expr {($centre - $first) % $pitch}] $pitch]
    }
    for {set step 0} {$step <= 150} {incr step} {
        foreach candidate [list $step [expr {-$step}]] {
            set fits 1
            dict for {name offset} $offsets {
                lassign $offset remainder pitch
                if {($remainder + $candidate) % $pitch != 0} {
                    set fits 0
                }
            }
            if {$fits} {
                return $candidate
            }
        }
    }
    utl::error FLW 240 "[$inst getName]: no shift within 0.15 um puts its pins on the tracks"
}

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set dx [track_shift $inst VERTICAL]
    set dy [track_shift $inst HORIZONTAL]
    if {$dx == 0 && $dy == 0} {
        continue
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
    utl::info FLW 241 "[$inst getName] moved by $dx nm in x and $dy nm in y onto the tracks"
}
