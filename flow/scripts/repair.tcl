# Hold on scan-in pins. A scan flop's SCD pin often hangs on the output of a flop whose other
# loads are setup-critical, such as a spine register of the correlator, and hold repair then
# declines to buffer the net. A delay cell right before the SCD pin leaves the other loads alone;
# the scan path has a whole period of setup slack to give.
proc repair_scan_hold {margin} {
    set inserted 0
    for {set round 0} {$round < 4} {incr round} {
        set pins {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                              -slack_max $margin -sort_by_slack] {
            set pin [$path_end pin]
            if {![string match "*/SCD" [get_full_name $pin]]} continue
            set short [expr {($margin - [$path_end slack]) * 1e9}]
            lappend pins [list $pin [expr {$short > 0.15 ? $::scan_hold_cells(long) : $::scan_hold_cells(short)}]]
        }
        if {![llength $pins]} break
        foreach entry $pins {
            lassign $entry pin cell
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name scan_hold -net_name scan_hold
            incr inserted
        }
        estimate_parasitics_for_stage
    }
    puts "scan-in hold: $inserted delay cells"
    return $inserted
}
