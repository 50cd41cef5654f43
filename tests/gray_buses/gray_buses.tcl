source [file join [file dirname [info script]] .. common flat_design.tcl]

# LIMITS
set delay_limit 5.0
set skew_limit 0.8

# The Gray pointers of each partition's elastic buffer, by the first stage of
# the synchronizer that each one feeds
set buses {
    write u_buffer.u_write_sync.stage_q\[0\]
    read  u_buffer.u_read_sync.stage_q\[0\]
}
set bus_width 4

# Delay of one bit from the launching register's clock pin to the D pin of the
# first synchronizer stage, on the late path. The launching register is the
# start of the worst path to that pin.
set report_file $::env(CHECK_DIR)/gray_path.json
proc bit_delay {d_pin} {
    report_checks -to $d_pin -path_delay max -format json > $::report_file
    set stream [open $::report_file]
    set report [read $stream]
    close $stream
    if {![regexp {"startpoint": "([^"]+)"} $report -> start]} {
        error "no path ends at [get_full_name $d_pin]"
    }
    regexp {"endpoint": "([^"]+)"} $report -> end
    set launch_clock_pin "[file dirname $start]/CLK"
    set clock_arrival ""
    set d_arrival ""
    foreach {- pin arrival} [regexp -all -inline {"pin": "([^"]+)",[^\{\}]*?"arrival": ([-+0-9.eE]+)} $report] {
        if {$pin eq $launch_clock_pin} {
            set clock_arrival $arrival
        } elseif {$pin eq $end && $clock_arrival ne ""} {
            set d_arrival $arrival
            break
        }
    }
    if {$clock_arrival eq "" || $d_arrival eq ""} {
        error "the path to [get_full_name $d_pin] does not pass $launch_clock_pin"
    }
    list [expr {($d_arrival - $clock_arrival) * 1e9}] [file dirname $start]
}

puts [format "%-24s %-6s %4s  %-34s %s" bus corner bits "delay from launch clock pin" "bit-to-bit skew"]
foreach partition $partitions {
    foreach {bus stage} $buses {
        set d_pins [get_pins -quiet $partition/$stage*/D]
        set delays {}
        foreach d_pin $d_pins {
            lassign [bit_delay $d_pin] delay launch
            lappend delays $delay
        }
        set name "$partition $bus pointer"
        if {[llength $delays] != $bus_width} {
            incr failed
            puts [format "%-24s %-6s %4d  expected %d bits  FAIL" $name $corner [llength $delays] $bus_width]
            continue
        }
        set delays [lsort -real $delays]
        set longest [lindex $delays end]
        set skew [expr {$longest - [lindex $delays 0]}]
        set held [expr {$longest <= $delay_limit && $skew <= $skew_limit}]
        if {$held} {
            incr passed
            set verdict pass
        } else {
            incr failed
            set verdict FAIL
        }
        puts [format "%-24s %-6s %4d  %-34s %-28s  %s" $name $corner [llength $delays] \
            [format "%.3f to %.3f ns, limit %.1f" [lindex $delays 0] $longest $delay_limit] \
            [format "%.3f ns, limit %.1f" $skew $skew_limit] $verdict]
    }
}

close_check "gray buses, $corner corner"
