# The mark_valid output register of partition 0 takes 8 ns from clock to
# output, so the top's register behind that pin misses setup.
set launch [get_cells {u_group0/mark_valid_q*}]
set_assigned_delay -cell -from [get_pins -of_objects $launch -filter "name == CLK"] \
    -to [get_pins -of_objects $launch -filter "name == Q"] 8.0
