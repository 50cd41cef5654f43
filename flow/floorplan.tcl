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
    # All on the south edge with their pins facing north. Merge SRAMs 1 and 2
    # move outward, and the two history SRAMs share the gap between them with
    # the same spacing on each side.
    set merge_srams [instances_of $merge_master]
    set history_srams [instances_of $history_master]
    set merge_width [um [[[lindex $merge_srams 0] getMaster] getWidth]]
    set history_width [um [[[lindex $history_srams 0] getMaster] getWidth]]
    set shifts [list 0.0 [expr {-$merge_shift}] $merge_shift 0.0]
    set merge_x {}
    foreach sram [merge_srams_by_group $merge_srams $partitions] centre $partition_centres shift $shifts {
        set x [snap [expr {$centre + $shift - $merge_width / 2}] $site_width]
        place_macro_at $sram $x $core_bottom MX
        lappend merge_x $x
    }
    set gap_left [expr {[lindex $merge_x 1] + $merge_width}]
    set gap [expr {[lindex $merge_x 2] - $gap_left}]
    set spacing [expr {($gap - 2 * $history_width) / 3}]
    puts [format "centre gap %.1f um, %.1f um beside each history SRAM" $gap $spacing]
    if {$spacing < $sram_spacing} {
        error "the history SRAMs leave $spacing um beside them, less than $sram_spacing"
    }
    place_macro_at [lindex $history_srams 0] [snap [expr {$gap_left + $spacing}] $site_width] $core_bottom MX
    place_macro_at [lindex $history_srams 1] \
        [snap [expr {$gap_left + 2 * $spacing + $history_width}] $site_width] $core_bottom MX

    # ROWS AND KEEP-OUTS
    # The channels between partitions are narrower than a row piece may be, so they hold no cells.
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $side_strip_min

    # REGISTER FILE
    # The AXI side stays at the west end, between the west edge and merge SRAM 0, next to its pins.
    set region [odb::dbRegion_create $block west_end]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $core_left] [dbu $core_bottom] \
        [dbu [expr {[lindex $merge_x 0] - $macro_halo}]] [dbu [expr {$partition_y - $macro_halo}]]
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
    set band_centre [expr {($core_bottom + $partition_y) / 2}]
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
