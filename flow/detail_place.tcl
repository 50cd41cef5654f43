source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/global_place.odb
set timed [read_constraints]
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement

# REPORTS
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_design_area

# Static IR drop at the default activity, fed from the top straps, as a first
# look against the level's share of the limit
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS
}

if {$timed} {
    report_power
    report_worst_slack -max
    report_worst_slack -min
    report_wns
    report_tns
    report_checks -path_delay max -group_path_count 5 > $report_dir/place_setup.rpt
}

save_stage detail_place

# PARTITION VIEWS
# An abstract and a slow-corner model of the placed partition let the top be
# planned and placed before the partition is routed.
if {$level eq "rrc_group"} {
    set view_dir $::env(EARLY_VIEWS)
    file mkdir $view_dir
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
    if {$timed} {
        write_timing_model -library_name ${level}_slow $view_dir/$level.slow.lib
    }
}
