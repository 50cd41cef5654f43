# DESIGN
set level $::env(LEVEL)
set sdc $::env(TIMING_SDC)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $level
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The source constraints need the sign-off helper and a built tree. A handed-off
# SDC must stand alone, so a source command or a helper name in it is an error,
# even where the helper happens to be installed.
if {$::env(SDC_KIND) eq "source"} {
    set ::clock_tree_built 1
    read_sdc $sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
} else {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[regexp -line {(^|[;\[])\s*source\s|at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/signoff} $text found]} {
        puts [format "%-28s needs the sign-off helper (%s)  FAIL" $::env(TIMING_LABEL) [string trim $found]]
        exit 1
    }
    read_sdc $sdc
}

# FIGURES
# Worst slack of all paths, and of the paths from the inputs and to the
# outputs, which alone depend on the port clock references.
proc worst {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return none
    }
    format %.6f [expr {[[lindex $ends 0] slack] * 1e9}]
}

set figures [list \
    setup [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]] \
    hold [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]] \
    input_setup [worst -path_delay max -from [all_inputs -no_clocks]] \
    input_hold [worst -path_delay min -from [all_inputs -no_clocks]] \
    output_setup [worst -path_delay max -to [all_outputs]] \
    output_hold [worst -path_delay min -to [all_outputs]]]

set file [open $::env(TIMING_OUT) w]
foreach {name value} $figures {
    puts $file "$name $value"
}
close $file

# COMPARISON
# The handed-off SDC must give the source's figures, to 10 fs. A figure missing
# on either side, or a line that does not parse, is a miss.
if {![info exists ::env(COMPARE_WITH)]} {
    exit 0
}
set label $::env(TIMING_LABEL)
set source {}
set misses 0
if {[catch {open $::env(COMPARE_WITH)} file]} {
    puts [format "%-28s no source figures  FAIL" $label]
    exit 1
}
foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 2} {
        puts [format "%-28s unparsed source line '%s'  FAIL" $label $line]
        incr misses
        continue
    }
    dict set source {*}$line
}
close $file

foreach {name value} $figures {
    set expected missing
    if {[dict exists $source $name]} {
        set expected [dict get $source $name]
    }
    dict unset source $name
    if {$expected eq $value || ([string is double -strict $expected] && [string is double -strict $value]
            && abs($expected - $value) <= 1e-5)} {
        set verdict pass
    } else {
        set verdict FAIL
        incr misses
    }
    puts [format "%-28s %-13s source %10s  handed-off %10s  %s" $label $name $expected $value $verdict]
}
foreach name [dict keys $source] {
    puts [format "%-28s %-13s only in the source figures  FAIL" $label $name]
    incr misses
}
puts "compared $label: $misses missed"
