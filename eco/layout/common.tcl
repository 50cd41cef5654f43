source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]

set eco_dir $build_dir
file mkdir $eco_dir/reports

# NAMES
# Cells and nets that the ECO adds carry this prefix, so that the frozen check
# and a reader can tell them from the release's.
set eco_prefix eco_

# AREAS
# The tracker groups and the register files, as sign-off names their cells
set eco_areas {
    tracker_group_0 {u_skew_tracker.g_group\[0\].*}
    tracker_group_1 {u_skew_tracker.g_group\[1\].*}
    tracker_group_2 {u_skew_tracker.g_group\[2\].*}
    tracker_group_3 {u_skew_tracker.g_group\[3\].*}
    core_regs       {u_core_regs.*}
    axi_regs        {u_axi_regs.*}
}
set eco_area_margin 10.0  ;# um around the box of an area's cells

# A new cell starts at the middle of the release registers of the area that
# the plan made it for, as the plan names the areas.
set eco_seed_areas {
    group0    {u_skew_tracker.g_group\[0\].*}
    group1    {u_skew_tracker.g_group\[1\].*}
    group2    {u_skew_tracker.g_group\[2\].*}
    group3    {u_skew_tracker.g_group\[3\].*}
    history   {u_skew_tracker.u_history.*}
    core_regs {u_core_regs.*}
    axi_regs  {u_axi_regs.*}
}

# Passes of the seed placement, and how far legalization may take a new cell
# from its seed (um)
set eco_seed_passes 24
set eco_max_displacement {1000 200}

# New cells go to the free sites nearest their seeds. Some thousand new
# cells crowd the routing there: the stand-in patch's 3,760 left 2,724
# detailed-route violations where they piled up. The global placer therefore
# spreads the new cells from their seeds to this density first, among the
# locked release. With the first patch the global route's overflow grew with
# the spread, since each new net got longer (48,600 tracks at 0.50, 36,800
# at 0.80). With the committed patch, whose new cells start beside their own
# group, 0.55 gave the fewest detailed-route violations: a best of 5,524,
# against 20,534 after seven iterations at 0.80. An empty value legalizes
# the seeds alone.
set eco_spread_density 0.55

# A new flop or gate joins the nearest leaf net of its clock that drives
# fewer pins than sign-off's fanout limit.
set eco_clock_fanout 8

# A pin that joins the nearest net of a buffered signal pays this much
# distance (um) for each buffer between that net and the signal's driver.
set eco_buffer_penalty 30.0
set eco_macro_penalty 2000.0

# A release net that feeds at least this many new pins can feed them through
# a new buffer of this cell, placed at its driver. Such a buffer's net runs
# beside the release net it isolates, so on release 1.2's patch the 1,531
# buffers raised the global route's overflow from 36,800 to 43,400 tracks.
# An empty value joins every new pin to the release net itself.
set eco_isolate_loads ""
set eco_isolate_master sg13g2_buf_2

# The detailed route rests once its starts stop gaining at a pace that would
# close it within the time limit. The release's 1,800 s ended the ECO's route
# after 441 s at 5,250 violations; with this limit it went on for 672 s to
# 4,661.
set route_time_limit 10800

# Rounds of the routed repair at most
set eco_repair_rounds 3

# LOCKS
# Legalization and repair may move only the cells that the ECO added. Every
# placed cell of the release is locked around them and set back after.
proc eco_lock {} {
    set added [dict create]
    if {[file exists $::eco_dir/reports/added_cells.txt]} {
        set file [open $::eco_dir/reports/added_cells.txt]
        foreach name [split [read -nonewline $file] \n] {
            dict set added $name 1
        }
        close $file
    }
    set ::eco_locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $added [$inst getName]]} continue
        if {[string match "$::eco_prefix*" [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend ::eco_locked $inst
    }
}

proc eco_unlock {} {
    foreach inst $::eco_locked {
        $inst setPlacementStatus PLACED
    }
    set ::eco_locked {}
}
