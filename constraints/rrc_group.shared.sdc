# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk rx_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Both test controls are static within a mode, so each is held at the mode's value.
set_case_analysis $scan_state [get_ports scan_mode]
# See scan_mode above: scan_en follows the mode.
set_case_analysis $scan_state [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# TOP INTERFACE
# Every port is registered at both ends, and the top's side of the path, with up
# to 2.5 mm of wire, gets the larger share of the period at the pin.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

set top_inputs [get_ports -filter "direction == input" {cfg_* rd_* skew_*}]
set_input_delay {*}$core_edge -max $core_budget $top_inputs
set_input_delay {*}$core_edge -min 0.0 $top_inputs

set top_outputs [get_ports {cfg_rd_data* avail_* mark_* eq_* stat_*}]
set_output_delay {*}$core_edge -max $core_budget $top_outputs
set_output_delay {*}$core_edge -min 0.0 $top_outputs

# SCAN PORTS
# Chains 0 to 2 run on core_clk and chain 3 on rx_clk. The budget at the pin
# covers the tester's share and the unregistered feed across the top.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_edge -max $core_budget $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_edge -max $core_budget $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out

set rx_edge [at_mean_arrival rx_clk]
set_input_delay {*}$rx_edge -max $rx_budget [get_ports {scan_in[3]}]
set_input_delay {*}$rx_edge -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$rx_edge -max $rx_budget [get_ports {scan_out[3]}]
set_output_delay {*}$rx_edge -min 0.0 [get_ports {scan_out[3]}]

# RESETS
# The resets are asynchronous. In function mode their assertion is bounded like
# a crossing, and the release is timed by the reset synchronizers' own clocks.
set resets [get_ports {core_rst_n rx_rst_n}]
if {$scan_state} {
    # Shift mode hands the resets straight to the flops, so the tester drives
    # them as inputs of the shift clocks, with recovery and removal timed at
    # the flops. The partition keeps what the top leaves at the pin, as for
    # every other port.
    set_input_delay {*}$core_edge -max $core_budget [get_ports core_rst_n]
    set_input_delay {*}$core_edge -min 0.0 [get_ports core_rst_n]
    set_input_delay {*}$rx_edge -max $rx_budget [get_ports rx_rst_n]
    set_input_delay {*}$rx_edge -min 0.0 [get_ports rx_rst_n]
} else {
    set_max_delay 5.0 -ignore_clock_latency -from $resets
    # Hold has no meaning for an asynchronous input; see the bound above.
    set_false_path -hold -from $resets
}

# ELASTIC BUFFER CROSSINGS
# The Gray write pointer, the start request and the status event levels cross to
# core_clk through synchronizers, and the entries are read under the synchronized
# write pointer. The bound keeps a Gray change inside one capture window.
set rx_launch [get_cells {u_buffer.write_gray_q* u_buffer.rx_request_q* u_buffer.overflow_event_q*
    u_buffer.dropped_event_q* u_buffer.g_entry*.vector_q*}]
set_max_delay 5.0 -ignore_clock_latency -from $rx_launch -to [get_clocks core_clk]
# Hold across the crossing is not a timing relation; see the bound above.
set_false_path -hold -from $rx_launch -to [get_clocks core_clk]

# The Gray read pointer and the running level cross back to rx_clk through synchronizers.
set core_launch [get_cells {u_buffer.read_gray_q* u_buffer.core_running_q*}]
set_max_delay 5.0 -ignore_clock_latency -from $core_launch -to [get_clocks rx_clk]
# Hold across the crossing is not a timing relation; see the bound above.
set_false_path -hold -from $core_launch -to [get_clocks rx_clk]
