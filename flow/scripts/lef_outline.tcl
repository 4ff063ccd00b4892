# Obstructions over the whole outline
# write_abstract_lef obstructs the bounding box of the shapes, which differs
# between the placed and the routed tile (1.08 and 1.039 um from the west
# edge), while the top's database keeps the placed view's master and
# sign-off compares it with the routed view. Each layer's obstruction is
# widened to the tile's outline, which the top's router then keeps out of.
proc obstruct_outline {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set obstructions 0
    set result {}
    foreach line $lines {
        regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> width height
        if {[string trim $line] eq "OBS"} {
            set obstructions 1
        } elseif {$obstructions && [string trim $line] eq "END"} {
            set obstructions 0
        } elseif {$obstructions && [regexp {^(\s*)RECT } $line -> indent]} {
            set line "${indent}RECT  0 0 $width $height ;"
        }
        lappend result $line
    }
    set channel [open $file w]
    puts -nonewline $channel [join $result \n]
    close $channel
}
