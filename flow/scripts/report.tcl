# Setup and hold at each corner, in ns, written to a report and to the log.
proc report_timing_summary {file} {
    set report [open $file w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            set wns [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            set tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
            puts $report [format "%s_%s_wns %.3f" $check $corner $wns]
            puts $report [format "%s_%s_tns %.3f" $check $corner $tns]
        }
    }
    close $report
    puts [exec cat $file]
}

proc report_worst_paths {prefix} {
    set fields {slew capacitance fanout}
    report_checks -path_delay max -group_path_count $::worst_path_count -sort_by_slack -fields $fields -digits 3 > ${prefix}_setup.rpt
    report_checks -path_delay min -group_path_count $::worst_path_count -sort_by_slack -fields $fields -digits 3 > ${prefix}_hold.rpt
}

# The padding that placement set around the ECO room, for every later legalization.
proc pad_eco_room {} {
    set roomy {}
    foreach pattern $::eco_room_patterns {
        lappend roomy {*}[get_cells -quiet $pattern]
    }
    if {![llength $roomy]} { fail "no cell matches $::eco_room_patterns" }
    set_placement_padding -instances $roomy -left $::eco_room_sites -right $::eco_room_sites
}
