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

# Mean clock arrival at the register clock pins of a clock, late at the slow corner and early at
# the fast one; the SRAM clock pins are left out.
proc mean_clock_arrival {clock corner} {
    set side [expr {$corner eq "slow" ? "max" : "min"}]
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
        if {$path eq "NULL"} continue
        set total [expr {$total + [$path arrival]}]
        incr count
    }
    if {!$count} { fail "no register clock arrivals on $clock" }
    return [expr {$total / $count * 1e9}]
}

# CLOCK SINK GROUPS
proc is_clock_gate {inst} {
    return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

proc single_output {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : "NULL"}]
}

# Register clock pins below a net, through buffers and down to the next gate, not past it.
proc clock_sinks_below {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend sinks $iterm }
            } elseif {![is_clock_gate $inst] && ![[$inst getMaster] isBlock]} {
                set output [single_output $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $sinks
}

proc mean_arrival {iterms} {
    set total 0.0
    set count 0
    foreach iterm $iterms {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set total [expr {$total + [$path arrival]}]
        incr count
    }
    return [expr {$count ? $total / $count * 1e9 : 0.0}]
}

# Sink groups of a clock: one per gate whose clock comes from the clock's port, and the free
# registers. Returns {name root_iterm sinks} with root_iterm the gate's CLK pin, or the port
# for the free registers.
proc clock_sink_groups {port} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set groups [list [list free NULL [clock_sinks_below $port_net]]]
    foreach clock_pin [gate_pins_below $port_net] {
        set inst [$clock_pin getInst]
        set sinks [clock_sinks_below [[$inst findITerm GCLK] getNet]]
        if {[llength $sinks]} { lappend groups [list [$inst getName] $clock_pin $sinks] }
    }
    return $groups
}

# Gate clock pins below a net, through buffers.
proc gate_pins_below {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_gate $inst]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pins $iterm }
            } elseif {![is_register $inst] && ![[$inst getMaster] isBlock]} {
                set output [single_output $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $pins
}

# A buffer on a clock net comes out: its loads join its input net.
proc remove_clock_buffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output [single_output $inst]
    set output_net [$output getNet]
    foreach iterm [$output_net getITerms] {
        if {$iterm eq $output} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

# Slow arrivals of each sink group of a clock: the free registers and each gate's.
proc report_clock_groups {port file} {
    estimate_parasitics_for_stage
    sta::worst_slack -max
    set handle [open $file w]
    set low 1e9
    set high -1e9
    foreach group [clock_sink_groups $port] {
        lassign $group name root sinks
        set values {}
        foreach iterm $sinks {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path ne "NULL"} { lappend values [expr {[$path arrival] * 1e9}] }
        }
        if {![llength $values]} continue
        set group_low [tcl::mathfunc::min {*}$values]
        set group_high [tcl::mathfunc::max {*}$values]
        set low [expr {min($low, $group_low)}]
        set high [expr {max($high, $group_high)}]
        puts $handle [format "%-60s %5d registers  mean %.3f  %.3f to %.3f ns" $name [llength $values] \
                          [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $group_low $group_high]
    }
    set line [format "%s register arrivals at slow %.3f to %.3f ns, spread %.3f" $port $low $high [expr {$high - $low}]]
    puts $handle $line
    close $handle
    puts $line
}
