# LIBRARIES
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}
set block_masters {}

# FLOORPLAN
set utilization 0.53
set utilization_band {0.02 0.03}  ;# below and above, for the repair after placement
set die_width 1644.00           ;# from the strip, see the plan
set core_margin 7.5
set deskew_master RM_IHPSG13_2P_512x32_c2_bm_bist
set deskew_channel 100.0
set macro_halo 10.0
set side_strip_min 40.0         ;# narrower row pieces beside macros are cut

# PINS
set pin_layer Metal4
set pin_tracks 3
set south_west {cfg_* stat_* scan_* core_rst_n}
set south_centre {eq_data* eq_valid}
set south_east {mark_* skew_* avail_* rd_*}

# POWER GRID
set supply_pin_layer TopMetal1
set topmetal1_width 4.0
set topmetal1_pitch 37.8
set sram_strap_width 1.6
set sram_strap_pitch 20.0

# SCAN
# Chain index and clock port. The chains of one clock are cut from its flops by location.
set scan_chains {0 core_clk 1 core_clk 2 core_clk 3 rx_clk}
set scan_enable scan_en
set scan_buffer sg13g2_buf_4
set scan_fanout 8
# Stages of every rrc_sync and rrc_reset_sync, by the wrappers' register name
set sync_stage {*stage_q\[*}
set sync_first_stage {*stage_q\[0\]*}

# PLACEMENT
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set density_margin 0.10         ;# over the cells' share of the free rows
set routability_driven 0

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree as well, so no cluster is larger.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_skew_limit 0.25
set setup_margin 0.05
set hold_margin 0.10            ;# hold into the SRAMs needs it
set cap_margin 0
set eco_setup_margin 0.75       ;# the router's extraction read 0.57 ns more setup slack than the sign-off RC

# ROUTING
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4-Metal5 0.15}
set antenna_margin 30           ;# percent below the LEF ratios
set route_iterations 64
set route_time_limit 1800       ;# seconds of detailed routing

# FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
