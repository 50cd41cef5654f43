# LIBRARIES
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set block_masters {rrc_group}

# FLOORPLAN
set utilization 0.50
set utilization_band {0.02 0.03}  ;# below and above, for the repair after placement
set core_margin 7.5
set partition_channel 20.16
set partition_channel_max 30.0
set rx_band_rows 6              ;# the 10 um halo and three rows for the rx buffers, north of the partitions
set merge_master RM_IHPSG13_1P_512x64_c2_bm_bist
set history_master RM_IHPSG13_1P_256x32_c2_bm_bist
set merge_inset 40.0            ;# from the partition's west edge
set sram_spacing 20.0           ;# least gap between SRAMs on the south edge
set merge_shift_max 90.0         ;# merge SRAM 2, east of its inset, for the history SRAMs
set macro_halo 10.0
set side_strip_min 40.0
set west_cells {u_axi_regs.* u_cfg_reset.*}
set west_width 300.0
set tracker_density 0.55       ;# of a tracker group in its region
set strip_aspect 5.0
set strip_aspect_tolerance 0.25

# PINS
set pin_layer Metal4
set pin_tracks 3
set south_layer TopMetal1
set south_pitch 6.56            ;# two TopMetal1 tracks
set south_clearance 4.2         ;# pin centre to strap edge, with the snap to a track
set south_centre {det_valid det_ready det_index* retry_* core_rst_n scan_mode scan_en
    {scan_in\[1[6-8]\]} {scan_out\[1[6-8]\]}}
set west_layer Metal3
set west_ports {axi_* cfg_clk cfg_rst_n {scan_in\[19\]} {scan_out\[19\]}}

# POWER GRID
set supply_pin_layer TopMetal2
set topmetal1_width 2.2
set topmetal1_spacing 2.0
set topmetal1_per_partition 22  ;# strap pairs per partition pitch
set topmetal2_width 4.0
set topmetal2_pitch 75.6
set topmetal2_offset 13.6
set sram_strap_width 1.6
set sram_strap_pitch 20.0

# SCAN
set scan_chains {16 core_clk 17 core_clk 18 core_clk 19 cfg_clk}
set scan_enable scan_en
set scan_buffer sg13g2_buf_4
set scan_fanout 8
set sync_stage {*stage_q\[*}
set sync_first_stage {*stage_q\[0\]*}

# PLACEMENT
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-Metal5
set density_margin 0.30         ;# over the cells' share of the free rows, to keep the band's logic close
set routability_driven 1        ;# the tracker above the history SRAMs overflowed Metal3 and Metal5

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree as well, so no cluster is larger.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_skew_limit 0.25
set htree_buffer sg13g2_buf_16
set htree_root_height 10.0      ;# above the core's south edge
set htree_branch_depth 30.0     ;# under the partitions' clock pins
set clock_delay_buffer sg13g2_buf_4
set balance_rounds 24
set balance_tolerance 0.07      ;# about half the delay of one buffer
set setup_margin 0.05
set hold_margin 0.10            ;# hold into the SRAMs needs it
set cap_margin 20               ;# percent, since extracted loads in the band reached 16% above the estimate
set eco_setup_margin 0.75       ;# the router's extraction read 0.57 ns more setup slack than the sign-off RC

# ROUTING
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4-TopMetal1 0.15}
set antenna_margin 30           ;# percent below the LEF ratios
set route_iterations 64
set route_time_limit 1800       ;# seconds of detailed routing

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
