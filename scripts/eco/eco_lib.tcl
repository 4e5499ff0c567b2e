proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# ROUTE REPORTS
proc count_antenna_violations {file} {
    check_antennas -report_file $file
    set count 0
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*Net:} $line]} { incr count }
    }
    close $report
    return $count
}

# Rerouted long nets can break the antenna rules again after a repair, so up to three rounds
# of diodes and detailed routing run. Returns the antenna violations left.
proc repair_route_antennas {drc_file antenna_file} {
    set antennas [count_antenna_violations $antenna_file]
    for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
        puts "antenna round $round: $antennas violations"
        repair_antennas $::antenna_diode -iterations 1 -ratio_margin $::antenna_ratio_margin
        detailed_route -output_drc $drc_file -droute_end_iter $::detail_end_iteration -verbose 1
        set antennas [count_antenna_violations $antenna_file]
    }
    return $antennas
}

proc count_router_violations {file} {
    set count 0
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $report
    return $count
}

# PLACES
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [microns [expr {hypot($ax - $bx, $ay - $by)}]]
}

proc centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    set n [llength $points]
    return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# BUFFER TREES
# A net is in the tree of its root, the first net upstream that no plain buffer drives. The
# clock tree's roots are the clock ports and the clock gates' outputs, so that one root stands
# for one clock and one gate. A buffer whose output drives nothing (the tree builder's dummy
# loads) is a sink, not part of the tree.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc tree_buffer_output {inst} {
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} { return "NULL" }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return "NULL" }
    if {![llength [net_loads [$output getNet]]]} { return "NULL" }
    return [$output getNet]
}

proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {[tree_buffer_output $inst] eq "NULL"} { return $net }
        set input [$inst findITerm A]
        if {[$input getNet] eq "NULL"} { return $net }
        set net [$input getNet]
    }
    return $net
}

# Nets of the tree below root that carry at least one load other than a tree buffer.
proc tree_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [net_loads $net] {
            set next [tree_buffer_output [$iterm getInst]]
            if {$next ne "NULL"} {
                lappend queue $next
            } else {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

proc is_register {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Leaves with room below the fanout limit, each with its load count and its distance from the
# point. A clock leaf must carry registers and no macro, so that a new flop gets the arrival of
# its neighbours and never the SRAM branch's.
proc leaves_with_room {root point clock} {
    set found {}
    foreach net [tree_leaves $root] {
        set loads [net_loads $net]
        if {[llength $loads] >= $::max_fanout} continue
        if {$clock} {
            set registers 0
            set macros 0
            foreach iterm $loads {
                set inst [$iterm getInst]
                if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
                if {[[$inst getMaster] isBlock]} { incr macros }
            }
            if {!$registers || $macros} continue
        }
        set nearest ""
        foreach iterm [$net getITerms] {
            set distance [distance_um $point [inst_center [$iterm getInst]]]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        lappend found [list $net [llength $loads] $nearest]
    }
    return [lsort -real -index 2 $found]
}

# Clock port that a clock net traces back to, through buffers and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Gate of a clock root: the clock gate instance that drives it, or the port.
proc root_gate {root} {
    set driver [$root getFirstOutput]
    if {$driver ne "NULL"} { return [[$driver getInst] getName] }
    foreach bterm [$root getBTerms] { return "port [$bterm getName]" }
    return "undriven"
}

# SCAN CHAINS
# Each chain from its scan_in port, through buffers, inverters and the delay cells of hold
# repair, as scripts/scan/trace_chains.tcl walks it. Returns a list of {flops ending}.
proc scan_successors {net} {
    set found {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" && [is_register $inst]} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_successors [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc trace_scan_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {[$block findBTerm "$::scan_in_port\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "$::scan_in_port\[$chain\]"] getNet]
        set flops {}
        set seen [dict create]
        set ending open
        while {$net ne "NULL"} {
            set next [scan_successors $net]
            if {[llength $next] != 1} {
                foreach bterm [$net getBTerms] {
                    if {[$bterm getName] eq "$::scan_out_port\[$chain\]"} { set ending closed }
                }
                break
            }
            set flop [lindex $next 0]
            if {[dict exists $seen [$flop getName]]} break
            dict set seen [$flop getName] 1
            lappend flops $flop
            set net [[$flop findITerm Q] getNet]
        }
        # The last flop's Q may reach scan_out through buffers.
        if {$ending ne "closed" && $net ne "NULL"} {
            set ending [expr {[scan_out_reached $net "$::scan_out_port\[$chain\]"] ? "closed" : "open"}]
        }
        lappend chains [list $flops $ending]
    }
    return $chains
}

proc scan_out_reached {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [scan_out_reached [$output getNet] $port]} { return 1 }
    }
    return 0
}

proc write_chain_report {chains file} {
    set report [open $file w]
    set index 0
    foreach chain $chains {
        lassign $chain flops ending
        set domain [clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
        puts $report [format "chain %d  %-9s %6d flops  %s -> %s" $index $domain [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr index
    }
    close $report
}

# FREE SITES
# Row sites whose centre lies within radius um of a point and that no cell but a filler and
# no placement blockage covers. Returns the count and the area in um2.
proc free_sites {point radius} {
    set block [ord::get_db_block]
    lassign $point px py
    set reach [dbu $radius]
    set x0 [expr {$px - $reach}]
    set x1 [expr {$px + $reach}]
    set y0 [expr {$py - $reach}]
    set y1 [expr {$py + $reach}]
    set busy [dict create]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[is_filler $inst]} continue
        lappend boxes [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        lappend boxes [$blockage getBBox]
    }
    foreach box $boxes {
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        lappend busy_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set count 0
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set site [$row getSite]
        set width [$site getWidth]
        set height [$site getHeight]
        set yc [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set dy [expr {abs($yc - $py)}]
        if {$dy > $reach} continue
        set half [expr {sqrt(double($reach) * $reach - $dy * $dy)}]
        set covered {}
        if {[info exists busy_boxes]} {
            foreach item $busy_boxes {
                lassign $item bx0 by0 bx1 by1
                if {$by1 <= [$box yMin] || $by0 >= [$box yMax]} continue
                lappend covered [list $bx0 $bx1]
            }
        }
        set covered [lsort -integer -index 0 $covered]
        set origin [$box xMin]
        set first [expr {max(0, int(ceil(($px - $half - $origin) / double($width) - 0.5)))}]
        set last [expr {min([$row getSiteCount] - 1, int(floor(($px + $half - $origin) / double($width) - 0.5)))}]
        set pointer 0
        for {set index $first} {$index <= $last} {incr index} {
            set sx0 [expr {$origin + $index * $width}]
            set sx1 [expr {$sx0 + $width}]
            while {$pointer < [llength $covered] && [lindex $covered $pointer 1] <= $sx0} { incr pointer }
            set taken 0
            for {set k $pointer} {$k < [llength $covered]} {incr k} {
                lassign [lindex $covered $k] cx0 cx1
                if {$cx0 >= $sx1} break
                if {$cx1 > $sx0} { set taken 1; break }
            }
            if {!$taken} {
                incr count
                set area [expr {$area + [microns $width] * [microns $height]}]
            }
        }
    }
    return [list $count $area]
}
