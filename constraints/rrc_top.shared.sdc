# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
foreach group {0 1 2 3} {
    create_clock -name rx_clk$group -period $rx_period [get_ports rx_clk$group]
}

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.50 [get_clocks cfg_clk]
set_clock_uncertainty -setup 0.30 [get_clocks rx_clk*]
set_clock_uncertainty -hold 0.05 [all_clocks]

# core_clk and cfg_clk are edge-aligned and timed as one synchronous pair. Paths
# between them take the larger uncertainty of the two.
set_clock_uncertainty -setup 0.50 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 0.50 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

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

# DETECTOR AND RETRY INTERFACES
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

set_input_delay {*}$core_edge -max $detector_budget [get_ports det_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports det_ready]
set_output_delay {*}$core_edge -max $detector_budget [get_ports -filter "direction == output" det_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports -filter "direction == output" det_*]

set_input_delay {*}$core_edge -max $retry_budget [get_ports {retry_valid retry_data*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {retry_valid retry_data*}]
set_output_delay {*}$core_edge -max $retry_budget [get_ports retry_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports retry_ready]

# REGISTER INTERFACE
set cfg_edge [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_edge -max $axi_budget [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$cfg_edge -min 0.0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$cfg_edge -max $axi_budget [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$cfg_edge -min 0.0 [get_ports -filter "direction == output" axi_*]

# SCAN PORTS
# Chain 4g+c is chain c of group g: chains 0 to 2 of a group on core_clk and
# chain 3 on the group's rx clock. Chains 16 to 18 are the top's core_clk flops
# and chain 19 its cfg_clk flops. The tester gets 40% of the chain's period.
set rx_edges {}
foreach group {0 1 2 3} {
    lappend rx_edges [at_mean_arrival rx_clk$group]
}
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain == 19} {
        set edge $cfg_edge
        set period $cfg_period
    } elseif {$chain < 16 && $chain % 4 == 3} {
        set edge [lindex $rx_edges [expr {$chain / 4}]]
        set period $rx_period
    } else {
        set edge $core_edge
        set period $core_period
    }
    set budget [expr {0.4 * $period}]
    set_input_delay {*}$edge -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# The resets are asynchronous. In function mode their assertion is bounded like
# a crossing, and the release is timed by the reset synchronizers' own clocks,
# here and in each partition.
set resets [get_ports {core_rst_n cfg_rst_n rx_rst_n*}]
if {$scan_state} {
    # Shift mode hands the resets straight to the flops, so the tester drives
    # them as inputs of the shift clocks, with its share of the period, and
    # recovery and removal are timed at the flops. The partitions take the rest
    # at their pins.
    set_input_delay {*}$core_edge -max $reset_budget [get_ports core_rst_n]
    set_input_delay {*}$core_edge -min 0.0 [get_ports core_rst_n]
    set_input_delay {*}$cfg_edge -max $reset_budget [get_ports cfg_rst_n]
    set_input_delay {*}$cfg_edge -min 0.0 [get_ports cfg_rst_n]
    foreach group {0 1 2 3} {
        set_input_delay {*}[lindex $rx_edges $group] -max $reset_budget [get_ports rx_rst_n$group]
        set_input_delay {*}[lindex $rx_edges $group] -min 0.0 [get_ports rx_rst_n$group]
    }
} else {
    set_max_delay 5.0 -ignore_clock_latency -from $resets
    # Hold has no meaning for an asynchronous input; see the bound above.
    set_false_path -hold -from $resets
}

# CORE RESET STATE
# The register file sees the core reset through its own synchronizer, since the
# core reset releases asynchronously in function mode. It is bounded like a
# crossing there. In shift mode the reset is a tester input, timed as above.
if {!$scan_state} {
    set core_alive [get_pins {u_axi_regs.u_core_alive.stage_q[0]*/D}]
    set_max_delay 5.0 -ignore_clock_latency -to $core_alive
    # Hold on a synchronizer input is not a timing relation; see the bound above.
    set_false_path -hold -to $core_alive
}
