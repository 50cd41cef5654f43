set core_period 40.0
set rx_period 40.0

# Port budgets at the partition pins, 60% of the shift period
set core_budget 24.0
set rx_budget 24.0

# Shift mode bypasses the reset synchronizers and shifts through the scan muxes.
set scan_state 1

source [file join [file dirname [info script]] rrc_group.shared.sdc]

# RX BUS
# Nothing is captured from the bus while shifting, so it gets the shift budget.
set rx_bus [get_ports {rx_data* rx_valid}]
set_input_delay {*}$rx_edge -max $rx_budget $rx_bus
set_input_delay {*}$rx_edge -min 0.0 $rx_bus
