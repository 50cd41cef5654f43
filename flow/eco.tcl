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
set block [ord::get_db_block]
set modes [lsort -unique [lmap scene [sta::scenes] {sta::scene_mode_name $scene}]]

# LIMITS
# The router's extraction leaves out the 12% of capacitance that sign-off adds
# at the slow corner, so each output pin of the design gets its Liberty limit
# that much tighter for the repair (300 fF for most cells, 64 fF at the SRAM
# outputs). The limits stay in this session.
set scale [dict get $capacitance_scale slow]
set output_limits [dict create]
foreach lib [corner_libraries slow] {
    set file [open $lib]
    set master ""
    set pin ""
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> master]} {
            set pin ""
        } elseif {[regexp {^\s*bus\s*\(\s*"?([^")]+)"?\s*\)} $line -> bus]} {
            set pin "${bus}*"
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\[]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {$master ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
            dict set output_limits $master $pin $limit
        }
    }
    close $file
}
set limited_pins 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $output_limits $master]} continue
    dict for {pin limit} [dict get $output_limits $master] {
        set pins [get_pins -quiet [$inst getName]/$pin]
        if {[llength $pins] == 0} continue
        foreach mode $modes {
            set_mode $mode
            set_max_capacitance [expr {$limit / $scale}] $pins
        }
        incr limited_pins
    }
}
set_mode func
puts "tighter capacitance limits on $limited_pins output pins"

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
# The hook aims at eco_setup_margin and hold_margin, keeps cap_margin on the
# limits, takes the platform's extraction rules and writes the router's
# violations to eco_drc.rpt.
set report_dir $build_dir/reports
file delete -force $report_dir/eco_drc.rpt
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
