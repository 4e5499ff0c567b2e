source flow/scripts/common.tcl
source scripts/eco/eco_lib.tcl
set_thread_count [env_or ECO_THREADS 4]

set odb_file [env_or SURVEY_ODB $build_dir/final.odb]
set report_file [env_or SURVEY_REPORT build/eco1/survey.rpt]
set radius [env_or SURVEY_RADIUS 100.0]
if {![file exists $odb_file]} { fail "no database $odb_file" }
file mkdir [file dirname $report_file]

read_kit
read_db $odb_file
set block [ord::get_db_block]

# ECO SITES
# Each site is the centre of the cells that an ECO changes, found by name.
proc registers_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_register $inst] && [regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc loads_of_nets {pattern} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![regexp $pattern [$net getName]]} continue
        foreach iterm [net_loads $net] { dict set found [[$iterm getInst] getName] [$iterm getInst] }
    }
    return [dict values $found]
}

# Threshold input: the floor compare reads the frame's floor copy.
set sites {}
set cells [loads_of_nets {^tap_floor\\\[[0-9]+\\\]$}]
lappend sites [list threshold_input "floor compare, loads of tap_floor" $cells]

# Decision counter: the frame's count in the sequencer, else the port's own.
set cells [registers_matching {(^|\.)dec_count\\\[}]
set what "dec_count registers"
if {![llength $cells]} {
    set cells [registers_matching {^u_decision_in\.(count|beat)}]
    set what "u_decision_in beat count"
}
lappend sites [list decision_counter $what $cells]

# Tail-subtraction select: the cells that read the first-frame flag and zero the tail count.
set cells {}
foreach inst [registers_matching {^u_sequencer\.empty}] {
    foreach iterm [net_loads [[$inst findITerm Q] getNet]] { lappend cells [$iterm getInst] }
}
lappend sites [list tail_select "loads of u_sequencer.empty" $cells]

set cells [registers_matching {^u_cdc_status\.}]
lappend sites [list status_crossing "u_cdc_status registers" $cells]

# CLOCK LEAVES AND CHAINS
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    dict set leaves [$net getName] $net
}
set chains [trace_scan_chains]

set report [open $report_file w]
puts $report "database $odb_file"
puts $report "radius $radius um"
foreach site $sites {
    lassign $site name what cells
    if {![llength $cells]} { fail "$name: no cell found ($what)" }
    set point [centroid [lmap inst $cells { inst_center $inst }]]
    lassign [free_sites $point $radius] count area
    puts $report ""
    puts $report [format "SITE %s: %s, %d cells, centre (%.1f, %.1f) um" $name $what [llength $cells] \
        [microns [lindex $point 0]] [microns [lindex $point 1]]]
    puts $report [format "  free sites %d, %.1f um2" $count $area]

    set near {}
    dict for {leaf_name net} $leaves {
        set port [clock_port $net]
        if {$port ni {clk_core clk_reg}} continue
        set loads [llength [net_loads $net]]
        if {$loads >= $max_fanout} continue
        set nearest ""
        foreach iterm [$net getITerms] {
            set distance [distance_um $point [inst_center [$iterm getInst]]]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $radius} continue
        lappend near [list $leaf_name $port $loads $nearest [root_gate [tree_root $net]]]
    }
    puts $report "  clock leaves under $max_fanout sinks: [llength $near]"
    foreach item [lsort -real -index 3 $near] {
        lassign $item leaf_name port loads nearest gate
        puts $report [format "    %-44s %-8s %d sinks %6.1f um  root %s" $leaf_name $port $loads $nearest $gate]
    }

    set passing {}
    set index 0
    foreach chain $chains {
        lassign $chain flops ending
        set best ""
        foreach flop $flops {
            set distance [distance_um $point [inst_center $flop]]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list [$flop getName] $distance] }
        }
        if {$best ne "" && [lindex $best 1] <= $radius} {
            lappend passing [format "    chain %d (%d flops, %s): nearest %s at %.1f um" $index [llength $flops] $ending {*}$best]
        }
        incr index
    }
    puts $report "  scan chains within $radius um: [llength $passing]"
    foreach line $passing { puts $report $line }
}
close $report
puts [exec cat $report_file]
