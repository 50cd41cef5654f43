# The root buffer of core_clk in partition 2 gets 1.5 ns more delay, which
# moves every core_clk sink of that partition late against the rest.
set root [get_cells u_group2/clkbuf_0_core_clk]
set_assigned_delay -cell -from [get_pins -of_objects $root -filter "direction == input"] \
    -to [get_pins -of_objects $root -filter "direction == output"] 1.5
