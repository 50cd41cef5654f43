source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/power_grid.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIRST PLACEMENT
# A quick placement without timing, only to order the chains by location.
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -skip_nesterov_place

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A pin of a partition lies on its edge, far from the instance's centre.
proc pin_location {iterm} {
    set location [$iterm getAvgXY]
    if {[lindex $location 0]} {
        return [lrange $location 1 2]
    }
    centre [$iterm getInst]
}

# CLOCK OF EACH FLOP
set scan_masters [dict values $scan_twins]
set flops_by_clock [dict create]
set unclocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        lappend unclocked [$inst getName]
        continue
    }
    dict lappend flops_by_clock [lindex $root 0] [list $inst {*}[centre $inst] [lindex $root 1]]
}
if {[llength $unclocked]} {
    error "[llength $unclocked] scan flops reach no clock port, such as [lindex $unclocked 0]"
}
set chain_clocks [lsort -unique [dict values $scan_chains]]
foreach clock [dict keys $flops_by_clock] {
    if {$clock ni $chain_clocks} {
        error "flops on $clock belong to no scan chain"
    }
}

# CHAIN ORDER
# The flops of one clock are cut into as many slices from west to east as the
# clock has chains. Each slice is walked in upright bands, north and south in
# turn, and an even number of bands ends each chain at the south edge, near
# the scan ports.
proc snake {flops band_width} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set bands [expr {max(2, 2 * round(($east - $west) / (2.0 * $band_width)))}]
    set step [expr {($east - $west + 1) / double($bands)}]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set members {}
        foreach flop $flops {
            if {int(([lindex $flop 1] - $west) / $step) == $band} {
                lappend members $flop
            }
        }
        set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer -index 2 $direction $members]
    }
    return $order
}

# The stages of a synchronizer stay together in their own order, so that each
# stage but the last feeds the next stage and nothing else. The later stages
# follow their first stage into the chain.
set followers [dict create]
foreach inst [$block getInsts] {
    if {![first_stage $inst]} continue
    set stage $inst
    set later {}
    while {1} {
        set next ""
        foreach load [[[$stage findITerm Q] getNet] getITerms] {
            set cell [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [sync_stage $cell]} {
                set next $cell
            }
        }
        if {$next eq ""} break
        lappend later $next
        set stage $next
    }
    dict set followers $inst $later
}
set following [concat {*}[dict values $followers]]

set band_width [expr {40 * $dbu}]
set chains [dict create]
foreach clock $chain_clocks {
    set indexes [lsort -integer [lmap {index chain_clock} $scan_chains {expr {$chain_clock eq $clock ? $index : [continue]}}]]
    set flops [lsort -integer -index 1 [lmap flop [dict get $flops_by_clock $clock] {
        expr {[lindex $flop 0] in $following ? [continue] : $flop}
    }]]
    set count [llength $flops]
    set slices [llength $indexes]
    set slice 0
    foreach index $indexes {
        set first [expr {$slice * $count / $slices}]
        set last [expr {($slice + 1) * $count / $slices - 1}]
        set order [snake [lrange $flops $first $last] $band_width]
        # Falling-edge flops lead, so that every flop shifts once per clock.
        set order [concat [lsearch -all -inline -index 3 $order 1] [lsearch -all -inline -index 3 $order 0]]
        set members {}
        foreach flop $order {
            set inst [lindex $flop 0]
            lappend members $inst
            if {[dict exists $followers $inst]} {
                lappend members {*}[dict get $followers $inst]
            }
        }
        dict set chains $index $members
        incr slice
    }
}

# No chain may end on the first stage of a synchronizer, so the last flop that
# is not one moves to the end.
dict for {index members} $chains {
    if {![first_stage [lindex $members end]]} continue
    for {set at [expr {[llength $members] - 2}]} {$at >= 0} {incr at -1} {
        if {![first_stage [lindex $members $at]]} break
    }
    if {$at < 0} {
        error "scan chain $index holds only synchronizer first stages"
    }
    set moved [lindex $members $at]
    dict set chains $index [concat [lreplace $members $at $at] [list $moved]]
}

# STITCHING
proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    }
    $q getNet
}

# Removes a net that nothing reads, and the cells that drive only it.
proc remove_dead {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                set used 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$used} continue
        odb::dbInst_destroy $inst
        foreach input [lsort -unique $inputs] {
            remove_dead $input
        }
    }
}

set out_master [$db findMaster $scan_buffer]
set report [open $build_dir/scan_chains.txt w]
dict for {index members} [lsort -stride 2 -integer -index 0 $chains] {
    set port_in [$block findBTerm "scan_in\[$index\]"]
    set port_out [$block findBTerm "scan_out\[$index\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
        error "scan chain $index has no scan_in or scan_out port"
    }
    set from [$port_in getNet]
    foreach inst $members {
        [$inst findITerm SCD] connect $from
        set from [output_net $inst]
    }

    # The RTL ties each scan output low. The port leaves that net for one of
    # its own, driven from the last flop by a buffer, and the tie is removed
    # where nothing else reads it.
    set tied_net [$port_out getNet]

    # The tie net keeps the port's name and may go on feeding tied SRAM pins,
    # which a netlist written from the DEF would then show as a second driver
    # of the port. It is renamed before the port leaves it.
    $tied_net rename "scan_tie_$index"
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $port_out connect $out_net
    remove_dead $tied_net
    set buffer [odb::dbInst_create $block $out_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[centre [lindex $members end]]
    $buffer setPlacementStatus PLACED
    puts $report [format "%d %s %d %s %s" $index [dict get $scan_chains $index] [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# SCAN ENABLE TREE
# Every scan enable pin, the clock gates' test enables among them, hangs on a
# tree of buffers with at most scan_fanout loads each, built bottom-up from
# clusters that are split at the median of their longer side.
proc clusters {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]
}

set enable_port [$block findBTerm $scan_enable]
set enable_net [$enable_port getNet]
set buffer_master [$db findMaster $scan_buffer]
set sinks {}
foreach iterm [$enable_net getITerms] {
    lappend sinks [list $iterm {*}[pin_location $iterm]]
}
set stage 0
set buffers 0
while {[llength $sinks] > $scan_fanout} {
    set next {}
    foreach cluster [clusters $sinks $scan_fanout] {
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
        set name "scan_enable_buffer_${stage}_$buffers"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "scan_enable_${stage}_$buffers"]
        [$buffer findITerm X] connect $net
        foreach sink $cluster {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $enable_net
        lappend next [list [$buffer findITerm A] $x $y]
        incr buffers
    }
    set sinks $next
    incr stage
}
puts "scan enable tree of $buffers buffers in $stage levels"

# The new buffers join the supply nets by the grid's connection rules.
global_connect

save_stage scan_stitch
