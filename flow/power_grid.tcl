source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/scan_swap.odb

# SUPPLY NETS
# The SRAMs bring VDD!, VDDARRAY! and VSS! on Metal4. The array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
if {$level eq "rrc_group"} {
    # The straps are centred on the core, so that the rails at both ends are
    # fed alike. TopMetal1 carries no signals here, so the pitch can be tight.
    set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]
    set leftover [expr {fmod($core_width, $topmetal1_pitch)}]
    set strap_offset [expr {round(($leftover / 2 + $topmetal1_pitch / 4) * 200) / 200.0}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
        -offset $strap_offset -extend_to_boundary
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}
} else {
    # The pair of TopMetal1 straps in each channel joins the TopMetal2 straps
    # over the partitions to the rest of the grid.
    set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
    lassign [channel_straps [partitions_by_group] $core_left] strap_pitch strap_offset
    add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $strap_pitch \
        -spacing $topmetal1_spacing -offset $strap_offset
    add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
        -offset $topmetal2_offset -extend_to_boundary
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# SRAM GRID
# Metal5 straps cross the SRAMs' Metal4 supply pins and rise to TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITION GRID
# The partitions bring their grid up to TopMetal1 pins. The top's TopMetal2
# straps run over them and only the vias are added here.
if {[llength $block_masters]} {
    define_pdn_grid -name partition -macro -cells $block_masters -voltage_domains CORE -grid_over_boundary
    add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage power_grid
