set core_period 40.0
set cfg_period 40.0
set rx_period 40.0

# Nothing but the scan chains moves while shifting, so every port gets the
# tester's 40% of the shift period.
set detector_budget 16.0
set retry_budget 16.0
set axi_budget 16.0
set reset_budget 16.0

# Shift mode bypasses the reset synchronizers and shifts through the scan muxes.
set scan_state 1

source [file join [file dirname [info script]] rrc_top.shared.sdc]

# RX BUSES
# The rx registers sit inside the partitions, so at_mean_arrival finds none at
# the top and would count the bus from the bare port clock, about 0.5 ns ahead
# of the hold window in the partition's view. Each bus is therefore launched
# from a virtual clock whose source latency is the partition's own mean rx_clk
# arrival, from its timing view. In a session with several corners the earliest
# arrival is taken, which only makes hold harder.
proc partition_rx_arrival {clock} {
    set pattern {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n}
    foreach scene [concat {{}} [sta::scenes]] {
        set option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
        sta::redirect_string_begin
        catch {report_clock_latency -include_internal_latency -clock $clock {*}$option}
        set report [sta::redirect_string_end]
        if {[regexp $pattern $report -> early late]} {
            if {[llength [sta::scenes]] > 1} {
                return $early
            }
            return [expr {($early + $late) / 2}]
        }
    }
    # A mode that is read before its scenes exist has nothing to measure, so
    # the bus then counts from the port clock, as hold at its hardest.
    puts "no latency of $clock at the partition's clock pin, counted from the port"
    return 0.0
}

foreach group {0 1 2 3} {
    create_clock -name rx_mean$group -period $rx_period
    set_clock_latency -source [partition_rx_arrival rx_clk$group] [get_clocks rx_mean$group]
    set rx_bus [get_ports "rx_data$group* rx_valid$group"]
    set_input_delay -clock rx_mean$group -max [expr {0.4 * $rx_period}] $rx_bus
    set_input_delay -clock rx_mean$group -min 0.0 $rx_bus
}
