set core_period 8.68
set cfg_period 17.36
set rx_period 10.0

# Budgets at the top's pins
set detector_budget 3.5
set retry_budget 3.9
set axi_budget 9.5

# Functional mode keeps the reset synchronizers in the path and the scan muxes on data.
set scan_state 0

source [file join [file dirname [info script]] rrc_top.shared.sdc]

# RX BUSES
# Source-synchronous with their own rx clock and timed at the pin, leaving 45% of the period to the front end.
foreach group {0 1 2 3} {
    set rx_bus [get_ports "rx_data$group* rx_valid$group"]
    set_input_delay -clock rx_clk$group -max 4.5 $rx_bus
    set_input_delay -clock rx_clk$group -min 1.0 $rx_bus
}
