set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_RELEASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RELEASE TIMING
# The release on the parasitics of its own repair stage, which the fill left alone
read_constraints
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_RELEASE_DIR)/eco.$corner.spef
}
report_stage release

# RELEASE CELLS
# Name, cell, place and orientation of every cell, for the count of what the
# ECO changed
set file [open $eco_dir/reports/release_cells.txt w]
foreach inst [$block getInsts] {
    puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
close $file

# FILLERS
# The release was filled. The new cells need the room, and the finish stage
# fills again.
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "removed $fillers fillers"

# FREE SITES
# Each area is the box of its cells, with a margin, and every site of a row
# inside it that no cell covers is free.
set area_margin [expr {round($eco_area_margin * $dbu)}]
set rows [$block getRows]
set report [open $eco_dir/reports/free_sites.txt w]
puts $report [format "%-36s %10s %10s %10s %8s" area sites used free free_pct]
foreach {area pattern} $eco_areas {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} {
        error "no cells match $pattern"
    }
    set x1 [expr {[tcl::mathfunc::min {*}$xs] - $area_margin}]
    set y1 [expr {[tcl::mathfunc::min {*}$ys] - $area_margin}]
    set x2 [expr {[tcl::mathfunc::max {*}$xs] + $area_margin}]
    set y2 [expr {[tcl::mathfunc::max {*}$ys] + $area_margin}]
    set sites 0
    foreach row $rows {
        set box [$row getBBox]
        if {[$box yMin] < $y1 || [$box yMax] > $y2} continue
        set site_width [[$row getSite] getWidth]
        set overlap [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
        if {$overlap > 0} {
            incr sites [expr {$overlap / $site_width}]
            set row_height [$box dy]
        }
    }
    set used 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set width [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
        set height [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
        if {$width <= 0 || $height <= 0} continue
        set covered [expr {$height / $row_height}]
        incr used [expr {$covered * $width / $site_width}]
    }
    set free [expr {max(0, $sites - $used)}]
    puts $report [format "%-36s %10d %10d %10d %7.1f%%" $area $sites $used $free [expr {100.0 * $free / max(1, $sites)}]]
}
close $report
puts [exec cat $eco_dir/reports/free_sites.txt]

write_db $eco_dir/start.odb
