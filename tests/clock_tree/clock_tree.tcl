source [file join [file dirname [info script]] .. common flat_design.tcl]

# LIMITS
set core_insertion_limit 5.1
set core_skew_limit 0.7
set rx_insertion_limit 2.7
set rx_skew_limit 0.5

# Late rising arrival of a clock at each register and SRAM clock pin whose name
# matches, with the late derate of the constraints, earliest first.
proc clock_arrivals {clock pattern} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        if {[string match $pattern $name]} {
            lappend arrivals [list [get_property $pin arrival_max_rise] $name]
        }
    }
    lsort -real -index 0 $arrivals
}

proc judge_tree {clock scope arrivals insertion_limit skew_limit} {
    if {![llength $arrivals]} {
        judge "$::corner $clock $scope" "no sinks" - 0
        return
    }
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    judge "$::corner $clock insertion $scope" [format "%.3f ns" $latest] "$insertion_limit ns" \
        [expr {$latest <= $insertion_limit}]
    judge "$::corner $clock skew $scope" [format "%.3f ns" $skew] "$skew_limit ns" \
        [expr {$skew <= $skew_limit}]
    puts "    [llength $arrivals] sinks, latest $latest_pin, earliest $earliest_pin"
}

# CORE CLOCK ACROSS THE HIERARCHY
judge_tree core_clk "across the hierarchy" [clock_arrivals core_clk *] $core_insertion_limit $core_skew_limit

# RX CLOCKS WITHIN THEIR PARTITIONS
foreach partition $partitions {
    regexp {(\d+)$} $partition -> group
    judge_tree rx_clk$group "in $partition" [clock_arrivals rx_clk$group $partition/*] \
        $rx_insertion_limit $rx_skew_limit
}

close_check "clock tree, $corner corner"
