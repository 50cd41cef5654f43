set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

read_db $eco_dir/route.odb
set report_dir $eco_dir/reports

# A route with violations has no parasitics, so the repair is not run and
# the route goes to the finish stage as it is.
set file [open $report_dir/route_violations.txt]
set route_violations [string trim [read $file]]
close $file
if {$route_violations > 0} {
    puts "routed repair not run: the route left $route_violations violations"
    save_stage eco
    exit
}

read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
    read_spef -corner $corner $eco_dir/route.$corner.spef
}
report_stage repair_start
set block [ord::get_db_block]
set modes [lsort -unique [lmap scene [sta::scenes] {sta::scene_mode_name $scene}]]

# LIMITS
# The router's extraction leaves out the capacitance that sign-off adds at the
# slow corner, so each output pin gets its Liberty limit that much tighter for
# the repair, as in the release's own repair stage.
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
    }
}
set_mode func

# ROUTED REPAIR
# The release's cells stay where they are: the repair sizes and buffers around
# them, and only its own cells and the ECO's are legalized. The repair is the
# router's own, so it stands in the hook eco_repair, and the stage fails
# without it.
set eco_hook $::env(HOOK_DIR)/eco_repair.tcl
if {![file exists $eco_hook]} {
    error "no routed repair: $eco_hook is missing"
}
file delete -force $report_dir/eco_drc.rpt
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The repair rebuilds tie cells that hold many pins, under new names, and a
# tie of an SRAM pin counts as part of its clock tree. The release's ties are
# held for the repair.
set ties [get_cells -quiet -filter "ref_name =~ sg13g2_tie*" *]
if {[llength $ties]} {
    set_dont_touch $ties
}
# The repair stops at the first round that loses, which on the ECO's cones
# can be long before the slack is back, so it runs again while setup misses.
eco_lock
for {set round 0} {$round < $eco_repair_rounds} {incr round} {
    run_hook eco_repair
    set setup_slack [worst_slack -max]
    puts "repair round $round setup slack $setup_slack"
    if {$setup_slack >= 0} break
}
eco_unlock
if {[llength $ties]} {
    unset_dont_touch $ties
}
check_placement

set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "repair resized $resized cells"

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
write_spef $eco_dir/eco.spef
foreach corner $corners {
    scale_spef $eco_dir/eco.spef $corner $eco_dir/eco.$corner.spef
    read_spef -corner $corner $eco_dir/eco.$corner.spef
}
report_stage repair

if {$violations > 0} {
    error "detailed route left $violations violations after the repair"
}
