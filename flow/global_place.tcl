source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/scan_stitch.odb
set timed [read_constraints]
set_routing_layers -signal $signal_layers -clock $clock_layers

# DENSITY
# The cells spread over the free rows at their own density plus a margin.
set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set density [expr {min(0.95, $cell_area / $row_area + $density_margin)}]
puts [format "placement density %.2f" $density]

# GLOBAL PLACEMENT
# The first placement's positions are kept as the start. Timing weights the
# nets but leaves the netlist alone, since the repair follows placement.
set options [list -skip_initial_place -density $density]
if {$timed} {
    lappend options -timing_driven -keep_resize_below_overflow 0
}
if {$routability_driven} {
    lappend options -routability_driven
}
global_placement {*}$options

# The tracker groups' regions only guide this placement. The repairs that
# follow add buffers to their nets, which must be free to stand beside them.
foreach region [$block getRegions] {
    if {[string match tracker_* [$region getName]]} {
        odb::dbRegion_destroy $region
    }
}

save_stage global_place
