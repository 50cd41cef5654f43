set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/route.odb
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
    read_spef -corner $corner $build_dir/route.$corner.spef
}
report_stage eco_start

# ROUTED REPAIR
# The last misses are repaired on extracted parasitics, and only the nets that
# the repair touches are routed again. The repair is the router's own command,
# so it stands in the hook eco_repair, and the stage fails without it. The
# margin covers the capacitance that sign-off adds at the slow corner, which
# the router's extraction leaves out.
set eco_hook $::env(HOOK_DIR)/eco_repair.tcl
if {![file exists $eco_hook]} {
    error "no routed repair: $eco_hook is missing"
}
set report_dir $build_dir/reports
file delete -force $report_dir/eco_drc.rpt
set eco_repair_options [list -setup_margin $eco_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rcx_rules] \
    -route_args [list -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations]]
run_hook eco_repair
check_placement

# Without a report the repair routed nothing, and the routes are those of the
# route stage, which left none.
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set drc_report [open $report_dir/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
    close $drc_report
} else {
    puts "the repair routed nothing"
}
puts "detailed route violations after the repair $violations"
check_antennas

save_stage eco

# ROUTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.spef
foreach corner $corners {
    scale_spef $build_dir/eco.spef $corner $build_dir/eco.$corner.spef
    read_spef -corner $corner $build_dir/eco.$corner.spef
}
report_stage eco

if {$violations > 0} {
    error "detailed route left $violations violations after the repair"
}
