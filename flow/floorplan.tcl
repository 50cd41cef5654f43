source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc um {value} {
    expr {$value / double($::dbu)}
}

proc dbu {value} {
    expr {round($value * $::dbu)}
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc master_area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# AREAS
# Flops count at the size of their scan twin, since they are swapped before placement.
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $block_masters} {
        set partition_area [expr {$partition_area + [master_area $master]}]
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + [master_area $master]}]
    } elseif {[dict exists $scan_twins $name]} {
        set cell_area [expr {$cell_area + [master_area [$db findMaster [dict get $scan_twins $name]]]}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
# The scan enable tree adds about one buffer for every scan_fanout - 1 loads.
set enable_tree [expr {ceil($flop_count / ($scan_fanout - 1.0)) * [master_area [$db findMaster $scan_buffer]]}]
set cell_area [expr {$cell_area + $enable_tree}]
set needed_area [expr {($cell_area + $sram_area) / $utilization}]
puts [format "cells %.0f um2 (%d flops at scan size, %.0f um2 of scan enable tree), SRAMs %.0f um2, partitions %.0f um2" \
    $cell_area $flop_count $enable_tree $sram_area $partition_area]

# Synthesis buffers are chosen before cells have places. They go, and the
# repair after placement buffers again.
remove_buffers

# DIE
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
if {$level eq "rrc_group"} {
    set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
    set core_height [expr {ceil($needed_area / $core_width / $row_height) * $row_height}]
} else {
    set partition_master [$db findMaster [lindex $block_masters 0]]
    set partition_width [um [$partition_master getWidth]]
    set partition_height [um [$partition_master getHeight]]
    set core_width [expr {4 * $partition_width + 3 * $partition_channel}]
    set rx_band [expr {$rx_band_rows * $row_height}]
    set core_height [expr {ceil(($needed_area + $partition_area) / $core_width / $row_height) * $row_height + $rx_band}]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, aspect %.2f" \
    $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set centre_x [snap [expr {$die_width / 2}] $site_width]

# TRACKS
# Vertical tracks on the site pitch and horizontal ones on a ninth of the row,
# so that pins of the cells lie on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

if {$level eq "rrc_group"} {
    # DESKEW SRAMS
    # Both along the north edge with their pins facing south, either side of the rx channel.
    set srams [instances_of $deskew_master]
    if {[llength $srams] != 2} {
        error "expected two $deskew_master, found [llength $srams]"
    }
    set sram_master [[lindex $srams 0] getMaster]
    set sram_width [um [$sram_master getWidth]]
    set sram_height [um [$sram_master getHeight]]
    set sram_y [expr {$core_top - $sram_height}]
    set west_x [snap [expr {$centre_x - $deskew_channel / 2 - $sram_width}] $site_width]
    set east_x [snap [expr {$centre_x + $deskew_channel / 2}] $site_width]
    place_macro_at [lindex $srams 0] $west_x $sram_y R0
    place_macro_at [lindex $srams 1] $east_x $sram_y R0

    # ROWS AND KEEP-OUTS
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $side_strip_min
    # The rx bus runs down the channel, so it is kept clear of logic down to its mouth.
    create_blockage -soft -region [list [expr {$west_x + $sram_width}] [expr {$sram_y - $macro_halo}] $east_x $core_top]
} else {
    # PARTITIONS
    # In a row under the north edge, in group order, with the rx band above them.
    set partitions [partitions_by_group]
    set partition_y [expr {$core_top - $rx_band - $partition_height}]
    set partition_centres {}
    foreach inst $partitions index {0 1 2 3} {
        set x [expr {$core_left + $index * ($partition_width + $partition_channel)}]
        place_macro_at $inst $x $partition_y R0
        lappend partition_centres [expr {$x + $partition_width / 2}]
    }

    # MERGE AND HISTORY SRAMS
    # Every merge SRAM sits at the west side of its partition's column, under
    # the partition's eq pins, with its pins facing north. The east side of the
    # column is left to the group's skew tracker, under the mark and skew pins.
    # The history SRAMs follow merge SRAM 1, at the middle of the strip, and
    # merge SRAM 2 moves east as far as they need.
    set merge_srams [merge_srams_by_group [instances_of $merge_master] $partitions]
    set history_srams [instances_of $history_master]
    set merge_width [um [[[lindex $merge_srams 0] getMaster] getWidth]]
    set merge_height [um [[[lindex $merge_srams 0] getMaster] getHeight]]
    set history_width [um [[[lindex $history_srams 0] getMaster] getWidth]]
    set merge_x {}
    foreach sram $merge_srams partition $partitions index {0 1 2 3} {
        set x [snap [expr {[um [[$partition getBBox] xMin]] + $merge_inset}] $site_width]
        if {$index == 2} {
            set x [expr {max($x, $history_end + $sram_spacing)}]
        }
        place_macro_at $sram $x $core_bottom MX
        lappend merge_x $x
        if {$index == 1} {
            set history_x [snap [expr {$x + $merge_width + $sram_spacing}] $site_width]
            foreach history $history_srams {
                place_macro_at $history $history_x $core_bottom MX
                set history_end [expr {$history_x + $history_width}]
                set history_x [snap [expr {$history_end + $sram_spacing}] $site_width]
            }
        }
    }
    set gaps [lmap left [lrange $merge_x 0 end-1] right [lrange $merge_x 1 end] {expr {$right - $left - $merge_width}}]
    puts "merge SRAMs at [lmap x $merge_x {format %.2f $x}], gaps [lmap gap $gaps {format %.1f $gap}] um"

    # ROWS AND KEEP-OUTS
    # The channels between partitions are narrower than a row piece may be, so they hold no cells.
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $side_strip_min

    # SKEW TRACKER GROUPS
    # A group's cells are its registers and the logic that feeds them and no
    # other group. Each group is held east of its merge SRAM, under its own
    # partition's mark and skew pins, so that only the history traffic runs
    # along the strip.
    proc feeders_of {registers} {
        set feeders [dict create]
        set frontier $registers
        while {[llength $frontier]} {
            set next {}
            foreach inst $frontier {
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} continue
                    set cell [$driver getInst]
                    if {[dict exists $feeders $cell]} continue
                    set master [$cell getMaster]
                    if {[$master isBlock] || [$master isSequential] || [$cell findITerm CLK] ne "NULL"} continue
                    dict set feeders $cell 1
                    lappend next $cell
                }
            }
            set frontier $next
        }
        dict keys $feeders
    }

    set registers_of [dict create]
    set claims [dict create]
    foreach index {0 1 2 3} {
        set registers {}
        foreach inst [$block getInsts] {
            if {[string match "u_skew_tracker.g_group\\\[$index\\\].*" [string map {\\ {}} [$inst getName]]]} {
                lappend registers $inst
            }
        }
        foreach cell $registers {
            dict lappend claims $cell $index
            dict set registers_of $cell $index
        }
        foreach cell [feeders_of $registers] {
            dict lappend claims $cell $index
        }
    }
    # A feeder claimed by two groups, or driving a cell that no group claims,
    # stays free.
    set group_cells {{} {} {} {}}
    dict for {cell owners} $claims {
        if {[llength [lsort -unique $owners]] != 1} continue
        set own 1
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set other [$load getInst]
                if {![dict exists $claims $other] || [dict get $claims $other] ne $owners} {
                    set own 0
                }
            }
        }
        set index [lindex $owners 0]
        if {$own || [dict exists $registers_of $cell]} {
            lset group_cells $index [concat [lindex $group_cells $index] [list $cell]]
        }
    }

    set region_top [expr {$partition_y - $macro_halo}]
    set history_top [expr {$core_bottom + [um [[[lindex $history_srams 0] getMaster] getHeight]] + $macro_halo}]
    foreach index {0 1 2 3} {
        set cells [lindex $group_cells $index]
        set area 0.0
        foreach cell $cells {
            set master [$cell getMaster]
            if {[dict exists $scan_twins [$master getName]]} {
                set master [$db findMaster [dict get $scan_twins [$master getName]]]
            }
            set area [expr {$area + [master_area $master]}]
        }
        set bottom [expr {$index == 1 ? $history_top : $core_bottom}]
        set left [expr {[lindex $merge_x $index] + $merge_width + $macro_halo}]
        set gap_right [expr {$index < 3 ? [lindex $merge_x [expr {$index + 1}]] - $macro_halo : $core_right}]
        set right [expr {min($gap_right, $left + $area / $tracker_density / ($region_top - $bottom))}]
        set right [snap $right $site_width]
        set region [odb::dbRegion_create $block tracker_$index]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $region_top]
        foreach cell $cells {
            $region addInst $cell
        }
        puts [format "tracker group %d: %d cells, %.0f um2, held from %.1f to %.1f um" \
            $index [llength $cells] $area $left $right]
    }

    # REGISTER FILE
    # The AXI side stays at the west end above merge SRAM 0, next to its pins.
    set west_bottom [expr {$core_bottom + $merge_height + $macro_halo}]
    set region [odb::dbRegion_create $block west_end]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $core_left] [dbu $west_bottom] \
        [dbu [expr {$core_left + $west_width}]] [dbu $region_top]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $west_cells {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                $region addInst $inst
                incr members
                break
            }
        }
    }
    puts "$members cells held at the west end"
}

# PINS
# Pins are given by their edge point and snap inward to their track.
suppress_message PPL 70

proc pin_sort {names} {
    lsort -dictionary $names
}

proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $found} {
                lappend found $name
            }
        }
    }
    pin_sort $found
}

# Places ports west to east along the north or south edge, from x at a pitch,
# skipping any slot that falls within one of the keep-out intervals.
proc place_row {names edge x pitch layer {keepouts {}}} {
    set y [expr {$edge eq "north" ? $::die_height : 0.0}]
    foreach name $names {
        while {[lsearch -exact [lmap box $keepouts {expr {$x > [lindex $box 0] && $x < [lindex $box 1]}}] 1] >= 0} {
            set x [expr {$x + $pitch}]
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}

proc row_width {count pitch} {
    expr {($count - 1) * $pitch}
}

if {$level eq "rrc_group"} {
    set pitch [expr {$pin_tracks * $site_width}]

    # North edge: the rx bus around rx_clk at the centre of the channel.
    set data [ports_matching {rx_data*}]
    set north [concat [lrange $data 0 31] {rx_rst_n rx_clk rx_valid} [lrange $data 32 end]]
    place_row $north north [expr {$centre_x - 33 * $pitch}] $pitch $pin_layer

    # South edge: core_clk at the centre with the output samples around it,
    # register and scan ports to the west, tracker and read control to the east.
    set centre [ports_matching $south_centre]
    set half [expr {[llength $centre] / 2}]
    set south [concat [ports_matching $south_west] [lrange $centre 0 [expr {$half - 1}]] \
        core_clk [lrange $centre $half end] [ports_matching $south_east]]
    set start [expr {$centre_x - ([llength [ports_matching $south_west]] + $half) * $pitch}]
    place_row $south south $start $pitch $pin_layer
} else {
    # North edge: each rx port straight above the partition pin that it feeds.
    foreach inst $partitions {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
            if {![string match rx_* [[$iterm getMTerm] getName]]} continue
            set box [$iterm getBBox]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            foreach bterm [$net getBTerms] {
                place_pin -pin_name [$bterm getName] -layer $pin_layer -location [list $x $die_height] \
                    -force_to_die_boundary
            }
        }
    }

    # South edge: core_clk between the history SRAMs, each group's samples and
    # scan ports under its merge SRAM and the detector, retry and test ports
    # around the centre. Slots over the TopMetal1 straps are skipped.
    place_pin -pin_name core_clk -layer $pin_layer -location [list $centre_x 0] -force_to_die_boundary
    lassign [channel_straps $partitions $core_left] strap_pitch strap_offset
    set strap_keepouts {}
    for {set x [expr {$core_left + $strap_offset}]} {$x < $core_right} {set x [expr {$x + $strap_pitch}]} {
        foreach net_x [list $x [expr {$x + $topmetal1_width + $topmetal1_spacing}]] {
            lappend strap_keepouts [list [expr {$net_x - $topmetal1_width / 2 - $south_clearance}] \
                [expr {$net_x + $topmetal1_width / 2 + $south_clearance}]]
        }
    }
    lappend strap_keepouts [list [expr {$centre_x - $south_pitch}] [expr {$centre_x + $south_pitch}]]
    set samples [ports_matching {det_data*}]
    foreach x $merge_x group {0 1 2 3} {
        set names {}
        foreach kind {scan_in scan_out} {
            foreach chain {0 1 2 3} {
                lappend names [format {%s[%d]} $kind [expr {4 * $group + $chain}]]
            }
        }
        lappend names {*}[lrange $samples [expr {64 * $group}] [expr {64 * $group + 63}]]
        set start [expr {$x + $merge_width / 2 - [row_width [llength $names] $south_pitch] / 2}]
        place_row $names south [snap $start $site_width] $south_pitch $south_layer $strap_keepouts
    }
    set centre [ports_matching $south_centre]
    set start [expr {$centre_x - [row_width [llength $centre] $south_pitch] / 2}]
    place_row $centre south [snap $start $site_width] $south_pitch $south_layer $strap_keepouts

    # West edge: the register interface and its clock, centred on the band.
    set west [ports_matching $west_ports]
    set pitch [expr {$pin_tracks * 0.42}]
    set band_centre [expr {($west_bottom + $region_top) / 2}]
    set y [expr {$band_centre - [row_width [llength $west] $pitch] / 2}]
    foreach name $west {
        place_pin -pin_name $name -layer $west_layer -location [list 0 $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on any edge"
    }
}

save_stage floorplan
