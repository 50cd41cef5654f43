set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

read_db $eco_dir/edit.odb
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report_dir $eco_dir/reports

# DETAILED ROUTE
# The guides of the incremental global route hold for the changed nets, and
# the router keeps the wires of all others.
set route_options [list -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
run_hook route_options
detailed_route {*}$route_options

proc count_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}
set violations [count_violations $report_dir/route_drc.rpt]
puts "detailed route violations $violations"

# ANTENNAS
# Long new nets can break the antenna rules. Diodes go in with the release's
# cells locked, and the router takes the nets again.
for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas] == 0} break
    eco_lock
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    eco_unlock
    detailed_route {*}$route_options
    set violations [count_violations $report_dir/route_drc.rpt]
    puts "detailed route violations after antenna round $round $violations"
}
check_placement

write_db $eco_dir/route.odb
set file [open $report_dir/route_violations.txt w]
puts $file $violations
close $file

# ROUTED TIMING
# A route that does not close is kept, and the ECO goes on from it to the
# release's fill and GDS, so that sign-off can judge the layout (run record
# Release 1.2 ECO). Extraction refuses a layout with shorts, so such a route
# has no routed timing here.
if {$violations > 0} {
    puts "detailed route left $violations violations: no routed timing, and the ECO goes on from this route"
} else {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $eco_dir/route.spef
    foreach corner $corners {
        scale_spef $eco_dir/route.spef $corner $eco_dir/route.$corner.spef
        read_spef -corner $corner $eco_dir/route.$corner.spef
    }
    report_stage route
}
