set core_period 40.0
set cfg_period 40.0
set rx_period 40.0

# Nothing but the scan chains moves while shifting, so every port gets the
# tester's 40% of the shift period.
set detector_budget 16.0
set retry_budget 16.0
set axi_budget 16.0

# Shift mode bypasses the reset synchronizers and shifts through the scan muxes.
set scan_state 1

source [file join [file dirname [info script]] rrc_top.shared.sdc]

# RX BUSES
# Nothing is captured from the buses while shifting, so they get the scan budget.
foreach group {0 1 2 3} {
    set rx_bus [get_ports "rx_data$group* rx_valid$group"]
    set rx_edge [at_mean_arrival rx_clk$group]
    set_input_delay {*}$rx_edge -max [expr {0.4 * $rx_period}] $rx_bus
    set_input_delay {*}$rx_edge -min 0.0 $rx_bus
}
