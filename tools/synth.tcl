set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

# LIBRARIES
# The standard cells come first because the first library sets the units.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
set_dont_use $env(SYNTH_DONT_USE)

# SETTINGS
set_thread_count $env(SYNTH_THREADS)

# Registers keep their polarity and their names, even where two are equal from
# reset on, so that the sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set options {}
foreach module $env(SYNTH_BLACKBOX) {
    lappend options -blackbox $module
}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}$env(SYNTH_FILES)

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# An always-enabled clock gate would be folded into its clock without this.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# BUILD
# The partition is built at high effort, which gives it about half a percent
# less cell area for a run of half a minute; its outline is derived from that
# area. The top stays at the default effort.
set high_effort_levels {rrc_group}
set effort [expr {$top in $high_effort_levels ? "high" : "medium"}]
synthesize -effort $effort -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt

write_netlist $out/netlist.v
