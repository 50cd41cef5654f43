set core_period 8.68
set rx_period 10.0

# Port budgets at the partition pins, 60% of each period
set core_budget 5.2
set rx_budget 6.0

# Functional mode keeps the reset synchronizers in the path and the scan muxes on data.
set scan_state 0

source [file join [file dirname [info script]] rrc_group.shared.sdc]

# RX BUS
# Source-synchronous with rx_clk and timed at the pin, leaving 45% of the period to the front end.
set rx_bus [get_ports {rx_data* rx_valid}]
set_input_delay -clock rx_clk -max 4.5 $rx_bus
set_input_delay -clock rx_clk -min 1.0 $rx_bus
