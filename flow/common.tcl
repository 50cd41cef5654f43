# PATHS
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

set tech_lef $::env(TECH_LEF)
set cell_lef $::env(CELL_LEF)
set cell_libs $::env(CELL_LIB)
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set antenna_cell sg13g2_antennanp

# Each flop of the kit and its scan twin, which keeps the flop's pins and adds SCD and SCE.
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

source $flow_dir/$level.cfg.tcl

set macro_lefs {}
foreach master $sram_masters {
    lappend macro_lefs $sram_dir/lef/$master.lef
}
foreach block $block_masters {
    lappend macro_lefs $::env(BLOCK_VIEWS)/$block.lef
}

# CORNERS
# Stages up to placement time the slow corner alone. A stage that sets corners
# to {slow fast} before it sources this file times both, with each corner's own
# cell, SRAM and partition views.
if {![info exists corners]} {
    set corners slow
}
set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc corner_libraries {corner} {
    set libs [string map [list slow_1p08V_125C [dict get $::cell_corner $corner]] $::cell_libs]
    foreach master $::sram_masters {
        lappend libs $::sram_dir/lib/${master}_[dict get $::sram_corner $corner].lib
    }
    foreach block $::block_masters {
        if {[file exists $::env(BLOCK_VIEWS)/$block.$corner.lib]} {
            lappend libs $::env(BLOCK_VIEWS)/$block.$corner.lib
        }
    }
    return $libs
}

set sdc_file [file normalize $::env(SDC_FILE)]

# CORNER RC
# Sign-off extracts with the platform's single set of rules and scales every
# capacitance to its maximum at the slow corner and its minimum at the fast one.
# The estimates and the extraction here take the same factors, so that the flow
# judges setup at the RC of sign-off.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc set_corner_rc {} {
    source $::rc_script
    set file [open $::rc_script]
    set lines [split [read $file] \n]
    close $file
    foreach corner $::corners {
        set scale [dict get $::capacitance_scale $corner]
        set target [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        foreach line $lines {
            if {[regexp {^(set_layer_rc -layer \S+|set_wire_rc -signal|set_wire_rc -clock) -resistance (\S+) -capacitance (\S+)} \
                $line -> command resistance capacitance]} {
                {*}$command {*}$target -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            }
        }
    }
}

# A copy of an extracted SPEF with the corner's capacitance
proc scale_spef {spef corner out} {
    set file [open $spef]
    set text [read $file]
    close $file
    set file [open $out w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $::capacitance_scale $corner] PF"] $text]
    close $file
}

# SESSION
set_thread_count $::env(THREADS)
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [corner_libraries $corners] {
        read_liberty $lib
    }
}

# Cells that the layout must not pick: latches, tri-states, the plain clock gate,
# fill and decap, and the antenna diode, which only the antenna steps place.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
    sg13g2_fill* sg13g2_decap* sg13g2_antennanp}

# Settings that only one router takes are kept apart from the flow, in a hook
# of the same name, and a missing hook is no error.
proc run_hook {name} {
    if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$name.tcl]} {
        uplevel #0 [list source $::env(HOOK_DIR)/$name.tcl]
    }
}

# Setup and hold in each mode and corner, clock latency and skew, and the worst
# paths, for the stage's log and its reports folder.
proc report_stage {stage} {
    set report_dir $::build_dir/reports
    file mkdir $report_dir
    report_design_area
    foreach scene [sta::scenes] {
        set name [$scene name]
        set mode [sta::scene_mode_name $scene]
        set figures {}
        foreach check {max min} {
            lappend figures [format %.3f [expr {[sta::worst_slack_scene $scene $check] * 1e9}]]
            lappend figures [format %.2f [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e9}]]
        }
        puts "timing $stage $mode [string map {shift_ {}} $name] setup wns [lindex $figures 0] tns [lindex $figures 1]\
            hold wns [lindex $figures 2] tns [lindex $figures 3]"
        report_checks -path_delay max -scenes $name -group_path_count 5 > $report_dir/${stage}_setup_$name.rpt
        report_checks -path_delay min -scenes $name -group_path_count 5 > $report_dir/${stage}_hold_$name.rpt
    }
    foreach corner $::corners {
        report_clock_latency -scenes $corner > $report_dir/${stage}_latency_$corner.rpt
        report_clock_skew -scenes $corner > $report_dir/${stage}_skew_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
}

# The netlist is written last, so that it is newer than the DEF it matches.
proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}

# Reads the constraints if they exist yet, and says so either way. A session
# with both corners also times shift mode, so that the repairs see its paths,
# in which the reset pins are reached straight from the ports.
proc read_constraints {} {
    if {![file exists $::sdc_file]} {
        puts "no constraints at $::sdc_file: placement is not timing-driven"
        return 0
    }
    set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    set shift_sdc [string map {.func.sdc .shift.sdc} $::sdc_file]
    set both_modes [expr {[llength $::corners] > 1 && [file exists $shift_sdc]}]
    # The first mode named takes over the default one, and with it the scenes
    # of the corners, so func is named before anything is read.
    if {$both_modes} {
        set_mode func
    }
    read_sdc $::sdc_file
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {$both_modes} {
        read_sdc -mode shift $shift_sdc
        foreach corner $::corners {
            if {[sta::find_scene shift_$corner] eq "NULL"} {
                define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
            }
        }
        set_mode shift
        if {$tree_built} {
            set_propagated_clock [all_clocks]
        }
        set_mode func
    }
    set_corner_rc
    return 1
}

# QUERIES
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

# The group of a partition is the index of the rx clock port that reaches it.
proc partitions_by_group {} {
    set partitions {}
    foreach inst [instances_of [lindex $::block_masters 0]] {
        set port [[lindex [[[$inst findITerm rx_clk] getNet] getBTerms] 0] getName]
        regexp {(\d+)$} $port -> group
        lappend partitions [list $group $inst]
    }
    lmap pair [lsort -integer -index 0 $partitions] {lindex $pair 1}
}

# The clock pin is traced back through buffers, inverters and clock gates to a
# port. A flop behind an odd number of inverters shifts on the falling edge.
proc clock_root {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] [expr {$inverted % 2}]]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
            if {[llength $inputs] != 1} {
                return {}
            }
            set clock_pin [lindex $inputs 0]
            if {[string match *inv* [[$inst getMaster] getName]]} {
                incr inverted
            }
        }
        set iterm $clock_pin
    }
    return {}
}

# Synchronizer stages are found by name, matched without the escapes.
proc first_stage {inst} {
    string match $::sync_first_stage [string map {\\ {}} [$inst getName]]
}

proc sync_stage {inst} {
    string match $::sync_stage [string map {\\ {}} [$inst getName]]
}

# The merge SRAM of a group is the first one reached from its eq_data pins.
proc merge_srams_by_group {srams partitions} {
    set order {}
    foreach inst $partitions {
        set frontier {}
        foreach iterm [$inst getITerms] {
            if {[string match eq_data* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend frontier [$iterm getNet]
            }
        }
        set seen [dict create]
        set found ""
        for {set depth 0} {$depth < 8 && $found eq ""} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {![$load isInputSignal] || [dict exists $seen $cell]} continue
                    dict set seen $cell 1
                    if {$cell in $srams} {
                        set found $cell
                        break
                    }
                    foreach out [$cell getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
                if {$found ne ""} break
            }
            set frontier $next
        }
        if {$found eq ""} {
            error "no merge SRAM is reached from the eq_data pins of [$inst getName]"
        }
        lappend order $found
    }
    if {[llength [lsort -unique $order]] != [llength $partitions]} {
        error "two partitions reach the same merge SRAM"
    }
    return $order
}

# The top's TopMetal1 straps repeat at a whole fraction of the partition pitch,
# placed so that one VDD and VSS pair runs up the middle of each channel between
# partitions. Returns the pitch and the offset of the first VDD strap's centre
# from the core's west edge, both on the 5 nm grid.
proc channel_straps {partitions core_left} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set first [[lindex $partitions 0] getBBox]
    set second [[lindex $partitions 1] getBBox]
    set pitch [expr {([$second xMin] - [$first xMin]) / double($dbu) / $::topmetal1_per_partition}]
    set pair [expr {$::topmetal1_width + $::topmetal1_spacing}]
    set channel_centre [expr {([$first xMax] + [$second xMin]) / 2.0 / $dbu}]
    set pitch [expr {round($pitch * 200) / 200.0}]
    set offset [expr {round(fmod($channel_centre - $pair / 2 - $core_left, $pitch) * 200) / 200.0}]
    list $pitch $offset
}
