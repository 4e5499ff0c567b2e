# Stitches the scan flops into chains by placed location, one clock domain per chain.
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK net traces back to, through clock gates,
# buffers and inverters.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    set root [expr {[$clock getNet] eq "NULL" ? "" : [clock_root [$clock getNet]]}]
    if {![dict exists $scan_chains $root]} { fail "[$inst getName] is clocked from '$root', which has no chain" }
    dict lappend domain_flops $root $inst
}

# SEGMENTS
# A flop whose Q feeds only the D of one other flop of its domain is followed by that flop in
# the chain. That keeps every synchronizer's first stage directly ahead of its second, so that
# it feeds no other flop and never ends a chain.
proc successor {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} { return "" }
    set net [$q getNet]
    if {[llength [$net getBTerms]]} { return "" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} { return "" }
    return [$load getInst]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

set report [open $report_dir/scan_chains.rpt w]
set chain 0
foreach {domain count} $scan_chains {
    set flops [dict get $domain_flops $domain]
    set next [dict create]
    set has_previous [dict create]
    foreach inst $flops {
        set follower [successor $inst]
        if {$follower ne "" && [lsearch -exact $flops $follower] >= 0} {
            dict set next $inst $follower
            dict set has_previous $follower 1
        }
    }
    set segments {}
    set taken [dict create]
    foreach inst $flops {
        if {[dict exists $has_previous $inst]} continue
        set segment {}
        while {$inst ne "" && ![dict exists $taken $inst]} {
            dict set taken $inst 1
            lappend segment $inst
            set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
        }
        lappend segments $segment
    }
    # a ring of single-load flops has no head; open it anywhere
    foreach inst $flops {
        if {[dict exists $taken $inst]} continue
        set segment {}
        while {$inst ne "" && ![dict exists $taken $inst]} {
            dict set taken $inst 1
            lappend segment $inst
            set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
        }
        lappend segments $segment
    }

    # Serpentine order over bands of the core, west to east and back.
    set keyed {}
    foreach segment $segments {
        lassign [location [lindex $segment 0]] x y
        set band [expr {int(($y - $core_y0) / $scan_band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $segment]
    }
    set ordered {}
    foreach item [lsort -real -index 1 $keyed] { lappend ordered $item }
    set ordered [lsort -integer -index 0 $ordered]

    # Cut the order into chains of nearly equal length, between segments.
    set total [llength $flops]
    set cut 1
    set members {}
    set position 0
    foreach item $ordered {
        set segment [lindex $item 2]
        lappend members {*}$segment
        incr position [llength $segment]
        if {$position >= $cut * $total / double($count) - 1e-9 || $item eq [lindex $ordered end]} {
            lappend chains($domain) $members
            set members {}
            incr cut
        }
    }
    if {[llength $chains($domain)] != $count} {
        fail "$domain: [llength $chains($domain)] chains cut, $count planned"
    }

    foreach members $chains($domain) {
        set in_port [$block findBTerm "${scan_in_port}\[$chain\]"]
        set out_port [$block findBTerm "${scan_out_port}\[$chain\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} { fail "no port ${scan_in_port}\[$chain\] or ${scan_out_port}\[$chain\]" }

        set source [$in_port getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "${scan_in_port}\[$chain\]"]
            $in_port connect $source
        }
        foreach inst $members {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $source
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName].scan_q"]
                $q connect $net
            }
            set source [$q getNet]
        }

        # The RTL ties scan_out low until now. Drop the tie and hang the port on the last flop.
        set tied [$out_port getNet]
        if {$tied ne "NULL"} {
            $out_port disconnect
            set loads 0
            set ties {}
            foreach iterm [$tied getITerms] {
                if {[$iterm isInputSignal]} { incr loads } else { lappend ties [$iterm getInst] }
            }
            if {!$loads && ![llength [$tied getBTerms]]} {
                foreach tie $ties {
                    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
                }
                odb::dbNet_destroy $tied
            }
        }
        $out_port connect $source

        puts $report [format "chain %d  %-9s %6d flops  %s -> %s" $chain $domain [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
        incr chain
    }
}
close $report
puts [exec cat $report_dir/scan_chains.rpt]
