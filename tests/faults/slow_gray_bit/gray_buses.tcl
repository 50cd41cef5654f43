# Bit 2 of the write pointer in partition 1 leaves its register 1.6 ns late.
set launch [get_cells {u_group1/u_buffer.write_gray_q[2]*}]
set_assigned_delay -cell -from [get_pins -of_objects $launch -filter "name == CLK"] \
    -to [get_pins -of_objects $launch -filter "name == Q"] 1.6
