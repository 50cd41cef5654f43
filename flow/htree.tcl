# H-TREE
# core_clk runs from its pin at the south edge centre through a root buffer to
# one buffer between each pair of partitions, and from each of these to one
# buffer under each partition's clock pin. The top's own tree hangs from the
# root through a tap buffer.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set htree_master [$db findMaster $htree_buffer]
set delay_master [$db findMaster $clock_delay_buffer]

proc place_buffer {name master x y input output} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

# Nets take the name of their driver with _net added, since the written
# netlist must not hold an instance and a net of one name.
proc new_net {name} {
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    return $net
}

set port_net [[$block findBTerm core_clk] getNet]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core [$block getCoreArea]
set root_y [expr {[$core yMin] + round($htree_root_height * $dbu)}]

set pin_points {}
foreach partition $partitions iterm $partition_clock_pins {
    lassign [$iterm getAvgXY] found x y
    lappend pin_points [list $x $y]
}
set branch_y [expr {[lindex $pin_points 0 1] - round($htree_branch_depth * $dbu)}]

# The top's tree moves from the pin to the tap.
set top_net [new_net core_clk_top_tap]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $top_net
}
set root_net [new_net core_clk_htree_root]
set root [place_buffer core_clk_htree_root $htree_master $port_x $root_y $port_net $root_net]
set tap [place_buffer core_clk_top_tap $htree_master [expr {$port_x + 10 * $dbu}] $root_y $root_net $top_net]

set branches {}
foreach side {west east} pair {{0 1} {2 3}} {
    lassign $pair first second
    set x [expr {([lindex $pin_points $first 0] + [lindex $pin_points $second 0]) / 2}]
    set branch_net [new_net core_clk_htree_$side]
    lappend branches [place_buffer core_clk_htree_$side $htree_master $x $branch_y $root_net $branch_net]
    foreach group $pair {
        set leaf_net [new_net core_clk_htree_group$group]
        place_buffer core_clk_htree_group$group $htree_master [lindex $pin_points $group 0] $branch_y \
            $branch_net $leaf_net
        [lindex $partition_clock_pins $group] connect $leaf_net
    }
}

# BALANCE
# The partitions' registers see the arrival at their clock pin plus their own
# internal latency, which their slow-corner timing view gives as clock tree
# paths against the pin's slew. Buffers go ahead of the tap, or ahead of both
# branches, until the top's own registers arrive with them.
proc clock_tree_path {text pin_name slew} {
    set start [string first "pin(\"$pin_name\")" $text]
    set total 0.0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
        regexp [format {lu_table_template\(%s\)[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
        set slews [split $index ,]
        set values [split $values ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $slews]} {incr i} {
            if {$slew <= [lindex $slews $i]} {
                set low [lindex $slews $i-1]
                set share [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
                set value [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
                break
            }
        }
        set total [expr {$total + $value}]
    }
    expr {$total / 2}
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / max(1, [llength $pins])}
}

proc register_clock_pins {clock pattern} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set inst [get_property $pin instance]
        if {[get_property $inst is_macro]} continue
        if {[string match $pattern [get_full_name $inst]]} {
            lappend pins $pin
        }
    }
    return $pins
}

set view_file [open $::env(BLOCK_VIEWS)/[lindex $block_masters 0].slow.lib]
set block_view [read $view_file]
close $view_file

proc partition_arrival {} {
    set sum 0.0
    foreach partition $::partitions {
        set pin [get_pins [$partition getName]/core_clk]
        set slew [get_property $pin slew_max_rise]
        set sum [expr {$sum + [get_property $pin arrival_max_rise] + [clock_tree_path $::block_view core_clk $slew]}]
    }
    expr {$sum / [llength $::partitions]}
}

# Puts one delay buffer ahead of the input of inst.
proc delay_before {inst prefix} {
    set input [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    set name ${prefix}_delay[incr ::delay_count]
    set net [new_net $name]
    place_buffer $name $::delay_master [expr {$x - 4 * $::dbu}] $y $input $net
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
}

# A delay buffer moves the arrival by about twice balance_tolerance, so the
# loop also ends where the gap changes sign.
set delay_count 0
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set top_sinks [register_clock_pins core_clk *]
set register_file_sinks [concat [register_clock_pins core_clk u_axi_regs.*] [register_clock_pins core_clk u_core_regs.*]]
set cfg_sinks [register_clock_pins cfg_clk *]
set last_gap 0.0
for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set top_arrival [mean_arrival $top_sinks]
    set target [partition_arrival]
    puts [format "balance %d: top registers %.3f ns, partition registers %.3f ns" $round $top_arrival $target]
    set gap [expr {$target - $top_arrival}]
    if {abs($gap) < $balance_tolerance || $gap * $last_gap < 0} break
    if {$gap > 0} {
        delay_before $tap core_clk_top
    } else {
        foreach branch $branches {
            delay_before $branch core_clk_branch
        }
    }
    set last_gap $gap
}

# cfg_clk follows the core_clk arrival at the register file.
for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set cfg_arrival [mean_arrival $cfg_sinks]
    set target [mean_arrival $register_file_sinks]
    puts [format "balance %d: cfg_clk registers %.3f ns, core_clk at the register file %.3f ns" $round $cfg_arrival $target]
    if {$target - $cfg_arrival < $balance_tolerance} break
    set cfg_net [[$block findBTerm cfg_clk] getNet]
    set cfg_loads [lmap iterm [$cfg_net getITerms] {$iterm getInst}]
    foreach inst $cfg_loads {
        delay_before $inst cfg_clk
    }
}
puts "placed $delay_count clock delay buffers"

# The new buffers go to legal sites, and the tree keeps them there.
detailed_placement
foreach inst [$block getInsts] {
    if {[string match core_clk_* [$inst getName]] || [string match cfg_clk_delay* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
