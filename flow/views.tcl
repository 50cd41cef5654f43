set view $::env(VIEW)
if {$view ne "abstract"} {
    set corners $view
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/final.odb
set view_dir $::env(BLOCK_VIEWS)
file mkdir $view_dir/timing

if {$view eq "abstract"} {
    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
} else {
    # TIMING MODEL
    # The constraints are the level's own without the input drivers, which the
    # top counts at its own pins.
    read_constraints
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/views_$view.spef
    scale_spef $build_dir/views_$view.spef $view $view_dir/timing/$level.$view.spef
    read_spef $view_dir/timing/$level.$view.spef
    write_timing_model -library_name ${level}_$view $view_dir/$level.$view.lib
}
