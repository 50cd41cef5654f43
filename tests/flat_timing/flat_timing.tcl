source [file join [file dirname [info script]] .. common flat_design.tcl]

# Setup and hold over every path of the flat design, against zero slack. The
# worst paths of each check go beside the log.
set scene [sta::cmd_scene]
foreach {check label} {max setup min hold} {
    set worst [expr {[sta::worst_slack_scene $scene $check] * 1e9}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e9}]
    judge "$mode $corner $label" [format "WNS %.3f ns, TNS %.2f ns" $worst $total] "0 ns" [expr {$worst >= 0}]
    report_checks -path_delay $check -group_path_count 10 > $::env(CHECK_DIR)/${mode}_${corner}_$label.rpt
}

close_check "flat timing, $mode mode, $corner corner"
