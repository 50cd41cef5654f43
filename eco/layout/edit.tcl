source [file join [file dirname [file normalize [info script]]] common.tcl]

read_db $eco_dir/start.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_EDITS)

# The router follows every connection made from here on and routes the nets
# that changed when the edit ends.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set touched [dict create]
set disconnected {}

# Nets are kept by name, since the sweep destroys some of them.
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            return
        }
        touch $old
        lappend ::disconnected [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

set output_index 0
proc output_net {iterm} {
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block "${::eco_prefix}output_$::output_index"]
        incr ::output_index
    }
    $iterm getNet
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "the layout has no cell $name"
    }
    return $inst
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no LEF cell $name"
    }
    return $master
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bterm_location {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        return {}
    }
    set box [[lindex $pins 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# NEW REGISTERS
# A new flop is the scan twin of its synthesized cell, and keeps the name
# that synthesis gave it.
set new_insts {}
set new_flops {}
set new_gates {}
set register_insts [dict create]
set register_clocks [dict create]
foreach entry $eco_new_registers {
    lassign $entry key name master_name inputs clocks outputs
    if {[dict exists $scan_twins $master_name]} {
        set master_name [dict get $scan_twins $master_name]
    }
    set inst [odb::dbInst_create $block [find_master $master_name] $name]
    dict set register_insts $key $inst
    dict set register_clocks [$inst getName] $clocks
    lappend new_insts $inst
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend new_flops $inst
    } else {
        lappend new_gates $inst
    }
    foreach pin $outputs {
        output_net [$inst findITerm $pin]
    }
}

# NEW CELLS
set cell_insts {}
set index 0
foreach entry $eco_cells {
    set inst [odb::dbInst_create $block [find_master [lindex $entry 0]] "${eco_prefix}cell_$index"]
    lappend cell_insts $inst
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect [odb::dbNet_create $block "${eco_prefix}net_${index}_[[$iterm getMTerm] getName]"]
        }
    }
    incr index
}
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
puts "[llength $cell_insts] new cells, [llength $new_flops] new flops, [llength $new_gates] new clock gates"

# SOURCES
# A source is a new cell or register, a release pin, or a reused signal,
# which any of its release nets can give. The one nearest to the pin that
# reads it wins, each buffer on the way counted as this much distance.
array set signal_sources $eco_signals

proc source_inst {source} {
    lassign $source kind name pin
    switch $kind {
        cell {
            return [lindex $::cell_insts $name]
        }
        register {
            return [dict get $::register_insts $name]
        }
        pin {
            return [find_inst $name]
        }
    }
    return ""
}

proc source_net {source} {
    lassign $source kind name pin
    switch $kind {
        cell - register - pin {
            return [output_net [[source_inst $source] findITerm $pin]]
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "the layout has no port $name"
            }
            return [$bterm getNet]
        }
    }
    error "unknown source $source"
}

# A macro's output pin is taken only where the signal has no other net, since
# the SRAM outputs are near their capacitance limit already.
proc candidate_cost {candidate} {
    lassign $candidate kind name pin depth
    set cost [expr {$depth * $::eco_buffer_penalty * $::dbu}]
    if {$kind eq "pin" && [[[find_inst $name] getMaster] isBlock]} {
        set cost [expr {$cost + $::eco_macro_penalty * $::dbu}]
    }
    return $cost
}

proc candidate_place {candidate} {
    lassign $candidate kind name pin
    if {$kind eq "port"} {
        return [bterm_location [$::block findBTerm $name]]
    }
    centre [find_inst $name]
}

array set candidate_places {}
proc nearest_candidate {signal x y} {
    set best ""
    set best_cost ""
    foreach candidate $::signal_sources($signal) {
        if {![info exists ::candidate_places($candidate)]} {
            set ::candidate_places($candidate) [list {*}[candidate_place $candidate] [candidate_cost $candidate]]
        }
        lassign $::candidate_places($candidate) px py extra
        set cost [expr {abs($px - $x) + abs($py - $y) + $extra}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best $candidate
        }
    }
    return $best
}

proc resolve {source x y} {
    if {[lindex $source 0] eq "signal"} {
        return [lrange [nearest_candidate [lindex $source 1] $x $y] 0 2]
    }
    return $source
}

# SEED PLACES
# Each new cell goes to the mean of the pins that it joins: release pins stay
# where they are, and new cells follow over the passes, so a cone settles
# between the registers and nets that bound it.
set links [dict create]
proc link {inst source} {
    dict lappend ::links [$inst getName] $source
    set other [source_inst $source]
    if {$other ne "" && [dict exists $::new_names [$other getName]]} {
        dict lappend ::links [$other getName] [list inst $inst]
    }
}

set core [$block getCoreArea]
set core_centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $cell_insts entry $eco_cells {
    foreach {pin source} [lindex $entry 1] {
        link $inst $source
    }
}
foreach entry $eco_new_registers {
    set inst [dict get $register_insts [lindex $entry 0]]
    foreach {pin source} [lindex $entry 3] {
        link $inst $source
    }
}
foreach entry $eco_rewires {
    lassign $entry kind name pin source
    if {$kind eq "port"} {
        set location [bterm_location [$block findBTerm $name]]
    } else {
        set location [centre [find_inst $name]]
    }
    set other [source_inst $source]
    if {$other ne "" && [dict exists $new_names [$other getName]]} {
        dict lappend links [$other getName] [list fixed {*}$location]
    }
}

array set places {}
array set chosen {}

# AREA CENTRES
# Each new cell starts at its area's middle, from where the nearest net of a
# reused signal is looked up in the first passes.
set area_centres [dict create]
dict for {area pattern} $eco_seed_areas {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_names [$inst getName]]} continue
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs]} {
        set middle [expr {[llength $xs] / 2}]
        dict set area_centres $area [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
    }
}
foreach inst $cell_insts entry $eco_cells {
    set area [lindex $entry 2]
    if {[dict exists $area_centres $area]} {
        set places([$inst getName]) [dict get $area_centres $area]
    }
}
foreach entry $eco_new_registers {
    set area [lindex $entry 6]
    if {[dict exists $area_centres $area]} {
        set places([[dict get $register_insts [lindex $entry 0]] getName]) [dict get $area_centres $area]
    }
}

proc link_place {name source} {
    lassign $source kind
    switch $kind {
        fixed {
            return [lrange $source 1 2]
        }
        inst {
            set other [[lindex $source 1] getName]
        }
        signal {
            set key [list $name [lindex $source 1]]
            if {![info exists ::chosen($key)] || $::pass % 6 == 0} {
                if {[info exists ::places($name)]} {
                    lassign $::places($name) x y
                } else {
                    lassign $::core_centre x y
                }
                set ::chosen($key) [lrange [candidate_place [nearest_candidate [lindex $source 1] $x $y]] 0 1]
            }
            return $::chosen($key)
        }
        port - pin {
            return [candidate_place $source]
        }
        cell - register {
            set other [[source_inst $source] getName]
        }
    }
    if {[info exists ::places($other)]} {
        return $::places($other)
    }
    return {}
}

for {set pass 0} {$pass < $eco_seed_passes} {incr pass} {
    array set next {}
    foreach inst $new_insts {
        set name [$inst getName]
        set xs {}
        set ys {}
        foreach source [expr {[dict exists $links $name] ? [dict get $links $name] : {}}] {
            set location [link_place $name $source]
            if {[llength $location]} {
                lappend xs [lindex $location 0]
                lappend ys [lindex $location 1]
            }
        }
        if {[llength $xs]} {
            set next($name) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
    array set places [array get next]
    array unset next
}
set unplaced 0
foreach inst $new_insts {
    if {![info exists places([$inst getName])]} {
        incr unplaced
        set places([$inst getName]) $core_centre
    }
    lassign $places([$inst getName]) x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
if {$unplaced} {
    puts "$unplaced new cells join no placed pin and start at the core's centre"
}

# CONNECTIONS
# Pins of new cells and registers, then the release pins that move
set release_loads [dict create]
proc join_pin {inst pin source} {
    lassign [centre $inst] x y
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set resolved [resolve $source $x $y]
    set net [source_net $resolved]
    $iterm connect $net
    touch $net
    if {[lindex $resolved 0] in {pin port}} {
        dict lappend ::release_loads [$net getName] $iterm
    }
}

foreach inst $cell_insts entry $eco_cells {
    foreach {pin source} [lindex $entry 1] {
        join_pin $inst $pin $source
    }
}
foreach entry $eco_new_registers {
    set inst [dict get $register_insts [lindex $entry 0]]
    foreach {pin source} [lindex $entry 3] {
        join_pin $inst $pin $source
    }
}

# ISOLATION
# A release net that feeds several new pins can feed them through a buffer of
# their own, so that the release driver sees one more pin and a short wire.
# The buffer starts at the driver.
set isolated 0
dict for {name iterms} $release_loads {
    if {$eco_isolate_loads eq "" || [llength $iterms] < $eco_isolate_loads} continue
    set net [$block findNet $name]
    if {[$net getSigType] in {CLOCK POWER GROUND}} continue
    set buffer [odb::dbInst_create $block [find_master $eco_isolate_master] "${eco_prefix}isolate_$isolated"]
    set out [odb::dbNet_create $block "${eco_prefix}isolate_net_$isolated"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [centre [$driver getInst]] x y
    } else {
        lassign [bterm_location [lindex [$net getBTerms] 0]] x y
    }
    set places([$buffer getName]) [list $x $y]
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    dict set new_names [$buffer getName] 1
    touch $out
    incr isolated
}
puts "$isolated release nets feed their new loads through a buffer"

# An output port keeps its buffer, whose input moves.
set changed_pins 0
foreach entry $eco_rewires {
    lassign $entry kind name pin source
    if {$kind eq "port"} {
        set net [[$block findBTerm $name] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            error "output port $name has no buffer to move"
        }
        set iterm [[$driver getInst] findITerm A]
    } else {
        set iterm [[find_inst $name] findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$name has no pin $pin"
        }
    }
    lassign [centre [$iterm getInst]] x y
    rewire $iterm [source_net [resolve $source $x $y]]
    incr changed_pins
}
puts "$changed_pins release pins moved"

# REMOVED REGISTERS
# A removed flop leaves its scan chain, whose next flop takes its scan input.
set removed_names {}
foreach name $eco_removed_registers {
    set inst [find_inst $name]
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
        set from [$scan_in getNet]
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SCD" || [string match scan_out_buffer_* [[$load getInst] getName]]} {
                rewire $load $from
            }
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
            lappend disconnected [[$iterm getNet] getName]
        }
        touch [$iterm getNet]
    }
    lappend removed_names $name
    odb::dbInst_destroy $inst
}

# SWEEP
# Cells whose outputs now drive nothing go, and with them the cells that fed
# only them. Clock tree cells, registers, macros, held cells and new cells
# stay. A diode on a dead net goes with it.
proc is_diode {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" || [[$inst getMaster] getName] eq $::antenna_cell}
}

proc readers {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            incr count
        }
    }
    return $count
}

set sequential_masters [concat [dict keys $scan_twins] [dict values $scan_twins] sg13g2_slgcp_1]
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $::new_names [$inst getName]] || [$inst isDoNotTouch]} {
        return 0
    }
    if {[$master getName] in $::sequential_masters || [string match sg13g2_*lgcp* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

set swept {}
set worklist $disconnected
while {[llength $worklist]} {
    set net [$block findNet [lindex $worklist end]]
    set worklist [lrange $worklist 0 end-1]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[readers $net]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![sweepable $inst]} continue
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [readers [$iterm getNet]]} {
                set live 1
            }
        }
        if {$live} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
                lappend inputs [[$iterm getNet] getName]
                touch [$iterm getNet]
            }
        }
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
        lappend worklist {*}$inputs
    }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[is_diode $cell]} {
            lappend swept [$cell getName]
            odb::dbInst_destroy $cell
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "swept [llength $swept] cells"

# CLOCKS
# Each clock pin of the layout's flops and gates is traced back through the
# tree to its port or clock gate. A new gate takes the clock net of the
# nearest cell with the same source, and a new flop that of its gate.
proc clock_source {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName] $inverted]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            return [list gate [$inst getName] $inverted]
        }
        set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $inputs] != 1} {
            return {}
        }
        if {[string match *inv* [[$inst getMaster] getName]]} {
            incr inverted
        }
        set iterm [lindex $inputs 0]
    }
    return {}
}

set sinks [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
    set source [clock_source $clock_pin]
    if {[llength $source] && [lindex $source 2] == 0} {
        dict lappend sinks [lrange $source 0 1] $clock_pin
    }
}

proc clock_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc clock_net {inst source} {
    lassign $source kind name
    lassign [centre $inst] x y
    set net ""
    set best ""
    if {[dict exists $::sinks [list $kind $name]]} {
        foreach sink [dict get $::sinks [list $kind $name]] {
            if {[clock_loads [$sink getNet]] >= $::eco_clock_fanout} continue
            lassign [centre [$sink getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set net [$sink getNet]
            }
        }
    }
    if {$net ne ""} {
        return $net
    }
    # A gate with no sink in the layout yet is a new one, whose own output
    # is the clock.
    if {$kind eq "gate"} {
        return [output_net [[find_inst $name] findITerm GCLK]]
    }
    error "no clock net of $kind $name for [$inst getName]"
}

set clock_pins 0
foreach inst [concat $new_gates $new_flops] {
    foreach {pin source} [dict get $register_clocks [$inst getName]] {
        rewire [$inst findITerm $pin] [clock_net $inst $source]
        incr clock_pins
    }
}
foreach entry $eco_clock_rewires {
    lassign $entry name pin source
    set inst [find_inst $name]
    rewire [$inst findITerm $pin] [clock_net $inst $source]
    incr clock_pins
}
puts "$clock_pins clock pins joined"

# SCAN
# A new flop goes into its clock's chain just ahead of the nearest scan flop of
# the same clock and edge that is not a synchronizer stage, and takes that
# flop's scan enable net.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [$inst findITerm SCD] eq "NULL" || [sync_stage $inst]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {[llength $root]} {
        lappend scan_flops [list $inst $root {*}[centre $inst]]
    }
}
set stitched 0
foreach flop $new_flops {
    set root [clock_root [$flop findITerm CLK]]
    if {![llength $root]} {
        error "new flop [$flop getName] reaches no clock port"
    }
    if {[lindex $root 0] ni [dict values $scan_chains]} {
        error "new flop [$flop getName] is on [lindex $root 0], which has no scan chain"
    }
    lassign [centre $flop] x y
    set nearest ""
    set best ""
    foreach candidate $scan_flops {
        lassign $candidate inst candidate_root px py
        if {$candidate_root ne $root} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $inst
        }
    }
    if {$nearest eq ""} {
        error "no scan flop on [lindex $root 0] for [$flop getName]"
    }
    set next_in [$nearest findITerm SCD]
    set from [$next_in getNet]
    rewire [$flop findITerm SCD] $from
    rewire $next_in [output_net [$flop findITerm Q]]
    rewire [$flop findITerm SCE] [[$nearest findITerm SCE] getNet]
    # The new flop now leads, so the next one placed near here goes in front of it.
    set scan_flops [lreplace $scan_flops [lsearch -exact -index 0 $scan_flops $nearest] \
        [lsearch -exact -index 0 $scan_flops $nearest] [list $flop $root {*}[centre $flop]]]
    lappend scan_flops [list $nearest $root {*}[centre $nearest]]
    incr stitched
}
puts "stitched $stitched new flops"

global_connect

# LEGALIZATION
# Every cell of the release is locked while the new ones go to the free sites
# nearest their seed places, and set back to its own status after.
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
# Where the new cells crowd the routing, the global placer spreads them from
# their seeds first, among the locked release, only as far as the target
# density asks.
if {$eco_spread_density ne ""} {
    global_placement -skip_initial_place -skip_io -routability_driven -density $eco_spread_density
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]] && [dict get $statuses [$inst getName]] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

set moved 0
set displacements {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_names $name]} {
        lassign $places($name) x y
        lassign [centre $inst] cx cy
        lappend displacements [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    } elseif {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
puts "moved $moved unchanged cells"
if {$moved} {
    error "legalization moved $moved cells of the release"
}
set displacements [lsort -real $displacements]
set count [llength $displacements]

# ROUTES
# Every net whose pins changed loses its wires and is routed again.
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        dict unset touched $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $eco_dir/reports/edit_congestion.rpt

# RECORDS
set file [open $eco_dir/reports/edit.txt w]
puts $file "new cells [llength $cell_insts]"
puts $file "isolation buffers $isolated"
puts $file "new flops [llength $new_flops]"
puts $file "new clock gates [llength $new_gates]"
puts $file "release pins moved $changed_pins"
puts $file "clock pins joined $clock_pins"
puts $file "flops stitched $stitched"
puts $file "removed registers [llength $removed_names]"
puts $file "swept cells [llength $swept]"
puts $file "unchanged cells moved $moved"
puts $file "nets rerouted $rerouted"
if {$count} {
    puts $file [format "move from the seed place, median %.1f um, 90%% %.1f um, largest %.1f um" \
        [lindex $displacements [expr {$count / 2}]] [lindex $displacements [expr {$count * 9 / 10}]] \
        [lindex $displacements end]]
}
close $file
set file [open $eco_dir/reports/removed_cells.txt w]
puts $file [join [concat $removed_names $swept] \n]
close $file
set file [open $eco_dir/reports/added_cells.txt w]
puts $file [join [lmap inst $new_insts {$inst getName}] \n]
close $file
set file [open $eco_dir/reports/rerouted_nets.txt w]
puts $file [join [dict keys $touched] \n]
close $file
puts [exec cat $eco_dir/reports/edit.txt]

write_db $eco_dir/edit.odb
