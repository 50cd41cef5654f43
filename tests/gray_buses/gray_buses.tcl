source [file join [file dirname [info script]] .. common flat_design.tcl]

# LIMITS
set delay_limit 5.0
set skew_limit 0.8
set bus_width 4

# Each pointer of the elastic buffer by its launching register and the first
# stage of the synchronizer that it feeds
set buses {
    write u_buffer.write_gray_q u_buffer.u_write_sync.stage_q\[0\]
    read  u_buffer.read_gray_q  u_buffer.u_read_sync.stage_q\[0\]
}

puts "netlists: rrc_top $::env(TOP_NETLIST), rrc_group $::env(PARTITION_NETLIST)"
puts "spef: rrc_top $::env(TOP_SPEF), rrc_group $::env(PARTITION_SPEF)"

# Delay of one bit from the launching register's clock pin to the D pin of the
# first synchronizer stage, on the late path, and the register that starts the
# worst path to that pin.
set report_file $::env(CHECK_DIR)/gray_path_$corner.json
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

proc verdict {held} {
    if {$held} {
        incr ::passed
        return pass
    }
    incr ::failed
    return FAIL
}

# BUSES
# One row for every bit and one for the skew of each bus. A bit that can't be
# timed, or that starts anywhere but its own pointer register, fails.
foreach partition $partitions {
    foreach {bus launch stage} $buses {
        set name "$partition $bus"
        set delays {}
        for {set bit 0} {$bit < $bus_width} {incr bit} {
            set d_pins [get_pins -quiet "$partition/$stage\\\[$bit\\\]*/D"]
            if {[llength $d_pins] != 1} {
                puts [format "%-16s %-5s bit %d  %d first-stage D pins found  %s" $name $corner $bit \
                    [llength $d_pins] [verdict 0]]
                continue
            }
            if {[catch {bit_delay $d_pins} result]} {
                puts [format "%-16s %-5s bit %d  %s  %s" $name $corner $bit $result [verdict 0]]
                continue
            }
            lassign $result delay start
            set expected "$partition/$launch\[$bit\]"
            set rest [string range $start [string length $expected] end]
            set own [expr {[string first $expected $start] == 0 && ![string is digit -strict [string index $rest 0]]}]
            set held [expr {$own && $delay <= $delay_limit}]
            if {$own} {
                lappend delays $delay
            }
            puts [format "%-16s %-5s bit %d  %6.3f ns  limit %.1f ns  from %-40s  %s" $name $corner $bit \
                $delay $delay_limit [string range $start [string length $partition/] end] [verdict $held]]
        }
        if {[llength $delays] != $bus_width} {
            puts [format "%-16s %-5s skew   %d of %d bits timed  %s" $name $corner [llength $delays] $bus_width \
                [verdict 0]]
            continue
        }
        set delays [lsort -real $delays]
        set skew [expr {[lindex $delays end] - [lindex $delays 0]}]
        puts [format "%-16s %-5s skew   %6.3f ns  limit %.1f ns  %s" $name $corner $skew $skew_limit \
            [verdict [expr {$skew <= $skew_limit}]]]
    }
}

close_check "gray buses, $corner corner"
