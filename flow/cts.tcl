set corners {slow fast}
source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/detail_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# PORT BUFFERS
# Every switching port gets a buffer of its own, and the clock and constant
# ports none.
set partitions [partitions_by_group]
buffer_ports

# RX BUFFERS
# Each rx buffer stands in the band straight under its pin, alternating between
# the two top rows because a buffer is wider than the pin pitch. Its nets are
# then held, so that no repair moves the bus off its straight path down to the
# partition pin. The partitions fix the hold of the bus themselves.
set rows [lsort -integer -decreasing -unique [lmap row [$block getRows] {expr {[[$row getBBox] yMin]}}]]
set rx_nets {}
set rx_cells {}
set index 0
foreach partition $partitions {
    foreach iterm [$partition getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match rx_* $pin] || $pin eq "rx_clk" || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        set port_net [[$buffer findITerm A] getNet]
        set pin_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set width [[$buffer getMaster] getWidth]
        $buffer setOrient R0
        $buffer setLocation [expr {$pin_x - $width / 2}] [lindex $rows [expr {$index % 2}]]
        $buffer setPlacementStatus PLACED
        lappend rx_nets [$net getName] [$port_net getName]
        lappend rx_cells [$buffer getName]
        incr index
    }
}
puts "placed $index rx buffers under their pins"
detailed_placement
if {[llength $rx_nets]} {
    set_dont_touch [get_nets $rx_nets]
    set_dont_touch [get_cells $rx_cells]
}

# PARTITION CLOCK PINS
# The partitions leave their clocks while the trees are built, so that the
# trees serve the top's own sinks alone. The H-tree below feeds core_clk to
# them, and each rx clock pin goes back to the port straight above it.
set partition_clock_pins [lmap partition $partitions {$partition findITerm core_clk}]
set rx_clock_nets {}
foreach partition $partitions iterm $partition_clock_pins {
    $iterm disconnect
    set rx_pin [$partition findITerm rx_clk]
    lappend rx_clock_nets [$rx_pin getNet]
    $rx_pin disconnect
}

# CLOCK TREES
estimate_parasitics -placement
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
run_hook cts_options
clock_tree_synthesis {*}$tree_options

foreach partition $partitions net $rx_clock_nets {
    [$partition findITerm rx_clk] connect $net
}
if {[llength $partitions]} {
    source $flow_dir/htree.tcl
}

# PORT BUDGETS
# The port delays are counted from the mean arrival at the registers, which
# exists only now that the tree is built.
set ::clock_tree_built 1
read_constraints

# REPAIR
estimate_parasitics -placement
repair_design -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage cts

save_stage cts
