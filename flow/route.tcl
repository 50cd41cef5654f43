set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/cts.odb
read_constraints
set_dont_use $dont_use
set block [ord::get_db_block]

# PARTITION ANTENNAS
# The partition's abstract carries no antenna areas, so a long top net that
# ends on one of its pins is unprotected. A diode goes beside each partition
# input pin that a top cell drives and beside each gate that a partition
# output drives. The rx pins are fed by buffers a few microns above them,
# whose held nets take no diode.
if {[llength $block_masters]} {
    set diode_master [[ord::get_db] findMaster $antenna_cell]
    set diode_count 0
    proc add_diode {net x y} {
        set inst [odb::dbInst_create $::block $::diode_master "partition_diode_$::diode_count"]
        incr ::diode_count
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
    }
    foreach partition [partitions_by_group] {
        foreach iterm [$partition getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                if {[llength [$net getBTerms]] || [$net isDoNotTouch]} continue
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    add_diode $net $x $y
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [$load getInst] eq $partition} continue
                    if {[[[$load getInst] getMaster] isBlock]} continue
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
    puts "placed $diode_count antenna diodes at partition pins"
    global_connect
    detailed_placement
    check_placement
}

# GLOBAL ROUTE
# Metal2 and Metal3 keep most of their room for the pins and the detailed
# router, which then runs in less than half the time.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set report_dir $build_dir/reports
file mkdir $report_dir
global_route -guide_file $build_dir/route.guide -congestion_report_file $report_dir/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage global_route
repair_design -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -guide_file $build_dir/route.guide -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# DETAILED ROUTE
# The global route above fails on any overflow, so the detailed router starts
# only from clean guides. It stops after route_iterations, or once
# route_time_limit has passed, and a route that has not converged by then fails
# the stage once its database is saved.
set route_options [list -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
run_hook route_options
detailed_route {*}$route_options
set drc_report [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
puts "detailed route violations $violations"
check_antennas

save_stage route

# ROUTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/route.spef
foreach corner $corners {
    scale_spef $build_dir/route.spef $corner $build_dir/route.$corner.spef
    read_spef -corner $corner $build_dir/route.$corner.spef
}
report_stage route

if {$violations > 0} {
    error "detailed route left $violations violations"
}
