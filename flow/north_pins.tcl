source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]

# NORTH EDGE
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == $die_top} {
                lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] \
                    [[$box getTechLayer] getName]]
            }
        }
    }
}

# ORDER FILE
# One pin a line, west to east: position, port, x in um, layer.
set out [open $::env(NORTH_PINS) w]
set position 0
foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x name layer
    puts $out [format "%4d %-16s %10.3f %s" $position $name [ord::dbu_to_microns $x] $layer]
    incr position
}
close $out
puts "$position pins on the north edge written to $::env(NORTH_PINS)"
