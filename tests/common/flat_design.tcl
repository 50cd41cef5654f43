# FLAT DESIGN
set corner $::env(CORNER)
set mode $::env(MODE)

foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rrc_top

set partitions [lsort [lmap cell [get_cells u_group*] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
    error "expected four partition instances, found [llength $partitions]"
}

set ::clock_tree_built 1
read_sdc constraints/rrc_top.$mode.sdc

# PARTITION CROSSINGS
# The top's constraints hold no paths inside a partition, so the elastic
# buffer's crossings are bounded here under each instance as the partition's
# own constraints bound them.
foreach partition $partitions {
    regexp {(\d+)$} $partition -> group
    set rx_launch [get_cells [list $partition/u_buffer.write_gray_q* $partition/u_buffer.rx_request_q* \
        $partition/u_buffer.overflow_event_q* $partition/u_buffer.dropped_event_q* \
        $partition/u_buffer.g_entry*.vector_q*]]
    set core_launch [get_cells [list $partition/u_buffer.read_gray_q* $partition/u_buffer.core_running_q*]]
    if {![llength $rx_launch] || ![llength $core_launch]} {
        error "no elastic-buffer crossing registers under $partition"
    }
    set_max_delay 5.0 -ignore_clock_latency -from $rx_launch -to [get_clocks core_clk]
    set_false_path -hold -from $rx_launch -to [get_clocks core_clk]
    set_max_delay 5.0 -ignore_clock_latency -from $core_launch -to [get_clocks rx_clk$group]
    set_false_path -hold -from $core_launch -to [get_clocks rx_clk$group]
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(PARTITION_SPEF)
}
set_propagated_clock [all_clocks]
puts "parasitics: rrc_top $::env(TOP_PARASITICS), rrc_group $::env(PARTITION_PARASITICS)"

# CORE OUTPUT REFERENCE
# The top's output budgets count from the register nearest the mean core_clk
# arrival at the top's own registers, which its sign-off measures with the
# partitions as blocks. In the flat design the partitions' registers would
# move that reference, so the core_clk outputs are timed again from the top
# register nearest the mean of the top's registers alone.
set arrivals {}
dict for {scene pins} [::clock_arrival::sinks core_clk] {
    dict for {pin latency} $pins {
        if {![string match u_group* [get_full_name $pin]]} {
            lappend arrivals [list $pin $latency]
        }
    }
}
if {![llength $arrivals]} {
    error "no top register reached by core_clk"
}
set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
set reference [lindex [lsort -real -index 0 [lmap item $arrivals {
    list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0]
}]] 0 1]
puts "core_clk outputs counted from [get_full_name $reference]"
foreach {ports budget} [list [get_ports -filter "direction == output" det_*] $detector_budget \
    [get_ports retry_ready] $retry_budget] {
    set_output_delay -clock core_clk -reference_pin $reference -max $budget $ports
    set_output_delay -clock core_clk -reference_pin $reference -min 0.0 $ports
}

if {[info exists ::env(FAULT_SCRIPT)] && $::env(FAULT_SCRIPT) ne ""} {
    puts "fault: $::env(FAULT_SCRIPT)"
    source $::env(FAULT_SCRIPT)
}

# RESULTS
set passed 0
set failed 0

# Prints one item with its figure and limit and counts it.
proc judge {name figure limit held} {
    if {$held} {
        incr ::passed
        set verdict pass
    } else {
        incr ::failed
        set verdict FAIL
    }
    puts [format "%-44s %10s  limit %-10s  %s" $name $figure $limit $verdict]
}

proc close_check {name} {
    puts "$name: $::passed passed, $::failed failed"
    if {$::failed || !$::passed} {
        exit 1
    }
}
