# LIMITS
# Utilization targets by level, and the band around them that the repair after
# placement may use, in points
set targets {rrc_group 0.53 rrc_top 0.50}
set below 0.02
set above 0.03
set channel_limit 30.0

set level $::env(LEVEL)
read_db $::env(DATABASE)
if {[info exists ::env(FAULT_SCRIPT)] && $::env(FAULT_SCRIPT) ne ""} {
    puts "fault: $::env(FAULT_SCRIPT)"
    source $::env(FAULT_SCRIPT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failed 0
proc judge {name figure limit held} {
    if {$held} {
        incr ::passed
        set verdict pass
    } else {
        incr ::failed
        set verdict FAIL
    }
    puts [format "%-40s %10s  limit %-14s  %s" $name $figure $limit $verdict]
}

proc area_um2 {box} {
    expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}
}

# UTILIZATION
# Standard cells and SRAMs over the level's own core, which leaves out the
# partition footprints. Fill, taps and antenna diodes are not logic.
set core [$block getCoreArea]
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [area_um2 [$inst getBBox]]
    if {[$master isBlock] && [$master getName] eq "rrc_group"} {
        set partition_area [expr {$partition_area + $area}]
        lappend partitions $inst
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set own_core [expr {[area_um2 $core] - $partition_area}]
set utilization [expr {($cell_area + $sram_area) / $own_core}]
set target [dict get $targets $level]
puts [format "%s: cells %.0f um2, SRAMs %.0f um2, own core %.0f um2" $level $cell_area $sram_area $own_core]
# The figure is judged on the detailed placement, scan flops in, as the design
# plan defines it. A later stage's figure is only reported beside it.
set stage [file rootname [file tail $::env(DATABASE)]]
if {[info exists ::env(REPORT_ONLY)] && $::env(REPORT_ONLY)} {
    puts [format "%-40s %10s  (reported, not judged)" "$level utilization at $stage" \
        [format "%.1f%%" [expr {100 * $utilization}]]]
    exit 0
}
judge "$level utilization at $stage" [format "%.1f%%" [expr {100 * $utilization}]] \
    [format "%.0f%% to %.0f%%" [expr {100 * ($target - $below)}] [expr {100 * ($target + $above)}]] \
    [expr {$utilization >= $target - $below - 1e-9 && $utilization <= $target + $above + 1e-9}]

# CHANNELS
# The gaps between neighbouring partitions, west to east
set boxes [lsort -integer -index 0 [lmap inst $partitions {
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$inst getName]
}]]
for {set index 1} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes [expr {$index - 1}]] - west_edge west_name
    lassign [lindex $boxes $index] east_edge - east_name
    set width [expr {double($east_edge - $west_edge) / $dbu}]
    judge "channel $west_name to $east_name" [format "%.2f um" $width] "0 to $channel_limit um" \
        [expr {$width >= 0 && $width <= $channel_limit}]
}
if {$level eq "rrc_top" && [llength $partitions] != 4} {
    judge "partitions in rrc_top" [llength $partitions] 4 0
}

puts "utilization of $level: $passed passed, $failed failed"
exit [expr {$failed || !$passed}]
