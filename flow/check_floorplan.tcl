source [file join [file dirname [info script]] common.tcl]

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set def_file $::env(CHECK_DEF)
read_def $def_file
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HELPERS
set passed 0
set failed 0
proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        incr ::passed
    } else {
        incr ::failed
        puts "FAIL: $message"
    }
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc contains {outer inner} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    expr {$ox1 <= $ix1 + 0.01 && $oy1 <= $iy1 + 0.01 && $ox2 >= $ix2 - 0.01 && $oy2 >= $iy2 - 0.01}
}

proc grow {box margin} {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

proc near {a b tolerance} {
    expr {abs($a - $b) <= $tolerance}
}

proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    box_um [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
}

proc routing_level {name} {
    [$::tech findLayer $name] getRoutingLevel
}

puts "checking $def_file against flow/$level.cfg.tcl and signoff/$level.limits.toml"

# LIMITS
set limits [read [open signoff/$level.limits.toml]]
regexp {\[routing\][^\[]*?\mtop_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {\[routing\][^\[]*?\mtop_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer

# GEOMETRY
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set die [box_um [$block getDieArea]]
lassign $die - - die_width die_height
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
lassign $core core_left core_bottom core_right core_top
set centre_x [expr {$die_width / 2}]

# UTILIZATION
# Standard cells and SRAMs over the level's own core, which leaves out the partitions.
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] in $block_masters} {
        set partition_area [expr {$partition_area + $area}]
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
# The top's rx band holds only the port buffers and is left out as well.
lassign $core x1 y1 x2 y2
set own_core [expr {($x2 - $x1) * ($y2 - $y1) - $partition_area}]
if {[info exists rx_band_rows]} {
    set rx_band [expr {$rx_band_rows * $row_height}]
    set own_core [expr {$own_core - ($x2 - $x1) * $rx_band}]
}
set placed_utilization [expr {($cell_area + $sram_area) / $own_core}]
puts [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, own core %.0f um2)" \
    [expr {100 * $placed_utilization}] $cell_area $sram_area $own_core]
lassign $utilization_band below above
expect {$placed_utilization >= $utilization - $below && $placed_utilization <= $utilization + $above} \
    [format "utilization is %.1f%%, outside %.0f%% to %.0f%%" [expr {100 * $placed_utilization}] \
        [expr {100 * ($utilization - $below)}] [expr {100 * ($utilization + $above)}]]

# MACROS AND KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set crowded {}
foreach row [$block getRows] {
    set row_box [box_um [$row getBBox]]
    foreach macro $macros {
        if {[overlaps $row_box [grow [box_um [$macro getBBox]] [expr {$macro_halo - 0.01}]]]} {
            lappend crowded [$macro getName]
        }
    }
}
set crowded [lsort -unique $crowded]
expect {![llength $crowded]} "rows lie within the $macro_halo um halo of [join $crowded {, }]"

proc cells_in {box} {
    set count 0
    foreach inst $::cells {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        if {[contains $box [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] \
                [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]]} {
            incr count
        }
    }
    return $count
}

if {$level eq "rrc_group"} {
    set srams [instances_of $deskew_master]
    expect {[llength $srams] == 2} "expected two $deskew_master, found [llength $srams]"
    set boxes [lsort -real -index 0 [lmap sram $srams {box_um [$sram getBBox]}]]
    foreach sram $srams {
        set name [$sram getName]
        lassign [box_um [$sram getBBox]] x1 y1 x2 y2
        expect {[$sram getOrient] eq "R0"} "$name is [$sram getOrient], not R0 with its pins facing south"
        expect {[near $y2 $core_top 0.5]} "$name top edge at $y2 um, not on the north core edge $core_top"
    }
    set channel_left [lindex $boxes 0 2]
    set channel_right [lindex $boxes 1 0]
    set channel_width [expr {$channel_right - $channel_left}]
    expect {[near $channel_width $deskew_channel [expr {0.1 * $deskew_channel}]]} \
        "the rx channel is $channel_width um wide, not about $deskew_channel"
    expect {[near [expr {($channel_left + $channel_right) / 2}] $centre_x $site_width]} \
        "the rx channel is not at the centre of the partition"
    set channel [list $channel_left [expr {[lindex $boxes 0 1] - $macro_halo}] $channel_right $core_top]
    set soft 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] && [contains [box_um [$blockage getBBox]] $channel]} {
            set soft 1
        }
    }
    expect {$soft} "no soft blockage covers the rx channel between the deskew SRAMs"
    set inside [cells_in $channel]
    expect {$inside <= 0.01 * [llength $cells]} "$inside cells sit in the rx channel"
} else {
    # Partitions in a row under the north edge, in group order
    set partitions [partitions_by_group]
    expect {[llength $partitions] == 4} "expected four partitions, found [llength $partitions]"
    set previous ""
    foreach inst $partitions group {0 1 2 3} {
        set box [box_um [$inst getBBox]]
        expect {[$inst getOrient] eq "R0"} "partition $group is [$inst getOrient], not R0"
        expect {[near [lindex $box 3] [expr {$core_top - $rx_band}] 0.5]} \
            "partition $group is not under the rx band at the north core edge"
        if {$previous ne ""} {
            set channel [expr {[lindex $box 0] - [lindex $previous 2]}]
            expect {$channel >= 0 && $channel <= $partition_channel_max} \
                "channel of $channel um between partitions [expr {$group - 1}] and $group, more than $partition_channel_max"
            set channel_box [list [lindex $previous 2] [lindex $box 1] [lindex $box 0] [lindex $box 3]]
            set rows 0
            foreach row [$block getRows] {
                incr rows [overlaps [box_um [$row getBBox]] $channel_box]
            }
            expect {$rows == 0} "the channel west of partition $group has $rows rows"
        }
        set previous $box
    }
    set centres [lmap inst $partitions {
        lassign [box_um [$inst getBBox]] x1 - x2
        expr {($x1 + $x2) / 2}
    }]

    # Merge SRAMs at the west side of their partitions, history SRAMs between 1 and 2
    set merge_srams [merge_srams_by_group [instances_of $merge_master] $partitions]
    set merge_boxes {}
    foreach sram $merge_srams partition $partitions group {0 1 2 3} {
        set box [box_um [$sram getBBox]]
        lappend merge_boxes $box
        set inset [expr {[lindex $box 0] - [lindex [box_um [$partition getBBox]] 0]}]
        expect {[$sram getOrient] eq "MX"} "merge SRAM $group is [$sram getOrient], not MX with its pins facing north"
        expect {[near [lindex $box 1] $core_bottom 0.5]} "merge SRAM $group is not on the south core edge"
        set most [expr {$group == 2 ? $merge_inset + $merge_shift_max : $merge_inset}]
        expect {$inset >= $merge_inset - $site_width && $inset <= $most + $site_width} \
            [format "merge SRAM %d stands %.2f um east of its partition's west edge, not %.1f to %.1f um" \
                $group $inset $merge_inset $most]
    }
    set history_srams [instances_of $history_master]
    set history_boxes [lsort -real -index 0 [lmap sram $history_srams {box_um [$sram getBBox]}]]
    foreach sram $history_srams {
        set box [box_um [$sram getBBox]]
        expect {[$sram getOrient] eq "MX"} "[$sram getName] is [$sram getOrient], not MX with its pins facing north"
        expect {[near [lindex $box 1] $core_bottom 0.5]} "[$sram getName] is not on the south core edge"
    }
    set edges [concat [list [lindex $merge_boxes 1 2]] [join [lmap box $history_boxes {list [lindex $box 0] [lindex $box 2]}]] \
        [list [lindex $merge_boxes 2 0]]]
    foreach {right left} $edges {
        expect {$left - $right >= $sram_spacing - 0.01} \
            [format "the history SRAMs leave %.1f um beside them, less than %.1f um" [expr {$left - $right}] $sram_spacing]
    }

    # Register file at the west end
    set strays 0
    set members 0
    foreach inst $cells {
        foreach pattern $west_cells {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                incr members
                lassign [box_um [$inst getBBox]] x1 - x2
                if {($x1 + $x2) / 2 > $core_left + $west_width} {
                    incr strays
                }
                break
            }
        }
    }
    expect {$members > 0 && $strays == 0} \
        [format "%d of %d register file cells lie more than %.0f um from the west core edge" $strays $members $west_width]

    # Strip
    set aspect [expr {$die_width / $die_height}]
    puts [format "strip %.1f x %.1f um, aspect %.2f" $die_width $die_height $aspect]
    expect {[near $aspect $strip_aspect $strip_aspect_tolerance]} \
        [format "the strip is %.2f to 1, not %.0f to 1" $aspect $strip_aspect]
}

# PINS
proc edge_of {box} {
    lassign $box x1 y1 x2 y2
    if {$y2 >= $::die_height - 0.01} { return north }
    if {$y1 <= 0.01} { return south }
    if {$x1 <= 0.01} { return west }
    if {$x2 >= $::die_width - 0.01} { return east }
    return inside
}

proc pin_centre {box} {
    lassign $box x1 - x2
    expr {($x1 + $x2) / 2}
}

set top_level [routing_level $top_layer]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                expect {[[$box getTechLayer] getName] eq $top_supply_layer} \
                    "supply pin $name on [[$box getTechLayer] getName], not $top_supply_layer"
            }
        }
        continue
    }
    set box [pin_box $name]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    expect {[routing_level $layer] <= $top_level} "pin $name on $layer, above $top_layer"
    set edge [edge_of $box]
    set x [pin_centre $box]
    if {$level eq "rrc_group"} {
        if {[string match rx_* $name]} {
            expect {$edge eq "north" && $x > $channel_left && $x < $channel_right} \
                "pin $name is not on the north edge within the rx channel"
        } else {
            expect {$edge eq "south" && $x > 0.25 * $die_width && $x < 0.75 * $die_width} \
                "pin $name is not on the south edge centre"
        }
    } elseif {[regexp {^rx_[a-z_]+?(\d)(\[\d+\])?$} $name -> group]} {
        lassign [box_um [[lindex $partitions $group] getBBox]] left - right
        expect {$edge eq "north" && $x > $left && $x < $right} \
            "pin $name is not on the north edge above partition $group"
    } elseif {[lsearch -exact [lmap pattern $west_ports {string match $pattern $name}] 1] >= 0} {
        expect {$edge eq "west"} "pin $name is on the $edge edge, not the west"
    } else {
        expect {$edge eq "south"} "pin $name is on the $edge edge, not the south"
    }
}
set clock_x [pin_centre [pin_box core_clk]]
expect {[near $clock_x $centre_x [expr {4 * $site_width}]]} "core_clk at x = $clock_x um, not at the south edge centre"

if {$level ne "rrc_group"} {
    # Every rx pin straight above the partition pin that it feeds
    foreach inst $partitions {
        foreach iterm [$inst getITerms] {
            if {![string match rx_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set box [$iterm getBBox]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            foreach bterm [[$iterm getNet] getBTerms] {
                set pin_x [pin_centre [pin_box [$bterm getName]]]
                expect {[near $pin_x $x 0.5]} "pin [$bterm getName] is [expr {$pin_x - $x}] um off its partition pin"
            }
        }
    }
}

# SCAN CHAINS
proc single_input {inst} {
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    expr {[llength $inputs] == 1 && [$inst findITerm SCD] eq "NULL"}
}

# Scan inputs fed from a net, also through buffers that repair has put on it
proc scan_loads {net} {
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found $inst
                } elseif {[single_input $inst]} {
                    lappend next [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
                }
            }
        }
        set frontier $next
    }
    return $found
}

set scan_masters [dict values $scan_twins]
set chained [dict create]
dict for {index clock} $scan_chains {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    set members {}
    set clocks {}
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] > 1} {
            expect 0 "scan chain $index forks after [llength $members] flops"
        }
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        if {[dict exists $chained $inst]} {
            expect 0 "scan chain $index runs twice through [$inst getName]"
            break
        }
        dict set chained $inst $index
        lappend members $inst
        lappend clocks [lindex [clock_root [$inst findITerm CLK]] 0]
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    expect {[llength $members] > 0} "scan chain $index starts at no scan flop"
    if {![llength $members]} continue
    set foreign [lsort -unique [lsearch -all -inline -not -exact $clocks $clock]]
    expect {![llength $foreign]} "scan chain $index holds flops on $foreign besides $clock"
    expect {![first_stage [lindex $members end]]} \
        "scan chain $index ends on synchronizer first stage [[lindex $members end] getName]"

    # A synchronizer stage that feeds a later stage shifts into that stage too.
    set split 0
    foreach inst [lrange $members 0 end-1] next [lrange $members 1 end] {
        if {![sync_stage $inst]} continue
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [sync_stage [$load getInst]] && [$load getInst] ne $next} {
                incr split
            }
        }
    }
    expect {$split == 0} "scan chain $index separates $split synchronizer stages from the stage after them"

    # The last flop reaches scan_out directly or through buffers.
    set reached 0
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && !$reached && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {"scan_out\[$index\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
                set reached 1
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [single_input [$iterm getInst]]} {
                    set output [lmap term [[$iterm getInst] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
                    lappend next [[lindex $output 0] getNet]
                }
            }
        }
        set frontier $next
    }
    expect {$reached} "scan chain $index does not end at scan_out\[$index\]"
    puts "scan chain $index: [llength $members] flops on $clock"
}
set loose 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $chained $inst]} {
        incr loose
    }
}
expect {$loose == 0} "$loose scan flops are in no chain"

# Scan enable: every load on a buffer tree from the port, none with more than scan_fanout loads
set enable_net [[$block findBTerm $scan_enable] getNet]
set frontier [list $enable_net]
set loads 0
set widest 0
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            if {[single_input $inst] && ![[$inst getMaster] isBlock]} {
                lappend next [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
            } else {
                incr loads
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    set frontier $next
}
set enables 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" || [[$inst getMaster] getName] in $block_masters} {
        incr enables
    }
}
expect {$loads == $enables} "$loads loads hang on the scan_en tree, for $enables scan enable pins"
expect {$widest <= $scan_fanout} "a net of the scan_en tree drives $widest loads, more than $scan_fanout"

# ROUTING LAYERS AND GRID
set signal_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
expect {$signal_top eq $top_layer} "signals are routed up to $signal_top, the limit is $top_layer"
expect {[routing_level $clock_top] <= $top_level} "clocks are routed up to $clock_top, above $top_layer"
expect {$supply_pin_layer eq $top_supply_layer} "supply pins on $supply_pin_layer, the limit is $top_supply_layer"

proc supply_shapes {layer} {
    set shapes {}
    foreach name {VDD VSS} {
        foreach swire [[$::block findNet $name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer} {
                    lappend shapes [list $name [box_um $sbox]]
                }
            }
        }
    }
    return $shapes
}

set unpowered {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [$inst getName]
            break
        }
    }
}
expect {![llength $unpowered]} "[llength $unpowered] cells have a supply pin on no net, such as [lindex $unpowered 0]"

set supply_top [routing_level $top_supply_layer]
set high {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [routing_level [[$sbox getTechLayer] getName]] > $supply_top} {
                lappend high [[$sbox getTechLayer] getName]
            }
        }
    }
}
expect {![llength $high]} "the grid has shapes on [lsort -unique $high], above $top_supply_layer"
# A signal pin's track runs into the level along the layer's direction and
# keeps the layer's spacing from supply shapes on that layer.
set blocked {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$pin getTechLayer]
    set spacing [expr {[um [$layer getSpacing]] - 0.005}]
    lassign [box_um $pin] x1 y1 x2 y2
    if {[$layer getDirection] eq "VERTICAL"} {
        set track [list [expr {$x1 - $spacing}] 0 [expr {$x2 + $spacing}] $die_height]
    } else {
        set track [list 0 [expr {$y1 - $spacing}] $die_width [expr {$y2 + $spacing}]]
    }
    foreach shape [supply_shapes [$layer getName]] {
        if {[overlaps $track [lindex $shape 1]]} {
            lappend blocked [$bterm getName]
            break
        }
    }
}
expect {![llength $blocked]} "[llength $blocked] pins have their track blocked by the grid, such as [lindex $blocked 0]"

set straps [supply_shapes Metal5]
foreach sram $macros {
    if {[[$sram getMaster] getName] ni $sram_masters} continue
    set box [box_um [$sram getBBox]]
    foreach name {VDD VSS} {
        set crossing [llength [lsearch -all -inline -index 0 \
            [lmap strap $straps {expr {[overlaps [lindex $strap 1] $box] ? $strap : [continue]}}] $name]]
        expect {$crossing >= 2} "[$sram getName] has $crossing Metal5 $name straps across it"
    }
}
if {[llength $block_masters]} {
    set straps [supply_shapes $top_supply_layer]
    foreach inst $partitions group {0 1 2 3} {
        set box [box_um [$inst getBBox]]
        foreach name {VDD VSS} {
            set crossing [llength [lsearch -all -inline -index 0 \
                [lmap strap $straps {expr {[overlaps [lindex $strap 1] $box] ? $strap : [continue]}}] $name]]
            expect {$crossing >= 2} "partition $group has $crossing $top_supply_layer $name straps across it"
        }
    }
}

# VERDICT
puts "floorplan and scan check of $level: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
