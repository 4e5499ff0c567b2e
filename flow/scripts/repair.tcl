# insert_buffer can give a buffer and its output net the same name, and the Verilog and SPEF
# readers cannot tell such a net from the cell (a sign-off run could not read the netlist).
# Each such net gets a suffix, before any database that later stages read is written.
proc rename_nets_apart_from_cells {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new ${name}_net
        while {[$block findNet $new] ne "NULL"} { append new _ }
        $net rename $new
        incr renamed
    }
    puts "nets renamed apart from cells: $renamed"
    return $renamed
}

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

# Splits a list of {item x y} into groups of at most limit items whose bounding box is at most
# span um wide plus high, by halving along the longer side.
proc split_by_spread {items limit span} {
    set count [llength $items]
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $limit && $dx + $dy <= $span)} { return [list $items] }
    set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
    set half [expr {$count / 2}]
    return [concat [split_by_spread [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                [split_by_spread [lrange $sorted $half end] $limit $span]]
}

# Clock pin slew. The tree builder can leave a far register on a leaf net of a gated subtree
# (0.365 ns at the slow corner on u_sample_in.read_buffer after the tree). Each such pin, with
# its neighbours on the net, goes behind a buffer of its own placed among them.
proc repair_clock_slew {limit buffer_cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} { fail "no cell $buffer_cell" }
    set inserted 0
    for {set round 0} {$round < 3} {incr round} {
        set slow_nets [dict create]
        foreach net [sta::find_all_clk_nets] {
            if {[$net getBTerms] ne ""} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                # Register, gate and macro clock pins only; a buffer's input has the cell's own
                # limit, and diodes stay on the net whose wire they guard.
                if {[[$iterm getMTerm] getName] ni $::clock_pin_names} continue
                set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {$pin eq "NULL" || $pin eq ""} continue
                if {[get_property $pin slew_max] > $limit} { dict lappend slow_nets [$net getName] $iterm }
            }
        }
        if {![dict size $slow_nets]} break
        dict for {name loads} $slow_nets {
            set net [$block findNet $name]
            puts "clock net $name: [llength $loads] pins over $limit ns"
            set items {}
            foreach iterm $loads {
                set box [[$iterm getInst] getBBox]
                lappend items [list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                   [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
            set groups [split_by_spread $items $::max_fanout $::eco_clock_group_span]
            if {[llength $groups] > $::max_fanout} {
                set groups [split_by_location $items $::max_fanout]
            }
            foreach group $groups {
                set sx 0.0
                set sy 0.0
                foreach item $group {
                    set sx [expr {$sx + [lindex $item 1]}]
                    set sy [expr {$sy + [lindex $item 2]}]
                }
                set n [llength $group]
                while {[$block findInst clock_slew_$::clock_split_count] ne "NULL"} { incr ::clock_split_count }
                set cell_name clock_slew_$::clock_split_count
                incr ::clock_split_count
                set buffer [odb::dbInst_create $block $master $cell_name]
                set out [odb::dbNet_create $block ${cell_name}_net]
                $out setSigType CLOCK
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $out
                foreach item $group {
                    set iterm [lindex $item 0]
                    $iterm disconnect
                    $iterm connect $out
                }
                $buffer setLocation [dbu [expr {$sx / $n}]] [dbu [expr {$sy / $n}]]
                $buffer setPlacementStatus PLACED
                incr inserted
            }
        }
        estimate_parasitics_for_stage
    }
    puts "clock pin slew: $inserted buffers inserted"
    return $inserted
}

# SRAM input slew. A long net into an SRAM input, driven from far away by a small buffer, broke
# the macros' 0.595 ns slew limit after routing (up to 1.01 ns at the slow corner with the ECO's
# own long-wire buffers). Each SRAM input over the limit, or farther than max_distance from its
# driver, gets a buffer of its own beside the pin, just outside the macro's halo; the long wire
# then ends in a buffer input, whose limit is the cell's.
proc repair_macro_input_slew {limit max_distance buffer_cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} { fail "no cell $buffer_cell" }
    set inserted 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set driver_master [[$driver getInst] getMaster]
            if {[string match "sg13g2_tie*" [$driver_master getName]] || [$driver_master isBlock]} continue
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [sta::find_pin $pin_name]
            if {$pin eq "NULL" || $pin eq ""} continue
            if {[[$iterm getMTerm] getName] eq $::sram_clock_pin} continue
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            lassign [[$driver getInst] getLocation] dx dy
            set distance [microns [expr {abs($x - $dx) + abs($y - $dy)}]]
            if {[get_property $pin slew_max] <= $limit && $distance <= $max_distance} continue
            insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [beside_macro_pin $iterm $master] \
                -buffer_name sram_input -net_name sram_input
            incr inserted
        }
    }
    puts "SRAM input buffers: $inserted"
    return $inserted
}

# Location in microns for a cell of the given master beside a macro pin, just outside the halo
# on the macro's nearest edge.
proc beside_macro_pin {iterm master} {
    set box [[$iterm getInst] getBBox]
    set halo [dbu [expr {$::macro_halo + 1.0}]]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set west [expr {$x - [$box xMin]}]
    set east [expr {[$box xMax] - $x}]
    set south [expr {$y - [$box yMin]}]
    set north [expr {[$box yMax] - $y}]
    set nearest [tcl::mathfunc::min $west $east $south $north]
    if {$nearest == $south} {
        set y [expr {[$box yMin] - $halo - [$master getHeight]}]
    } elseif {$nearest == $north} {
        set y [expr {[$box yMax] + $halo}]
    } elseif {$nearest == $west} {
        set x [expr {[$box xMin] - $halo - [$master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    return [list [microns $x] [microns $y]]
}

# SRAM output load. repair_design leaves a net that a macro output drives as it is, and after
# the rebuilt tree a capture register 190 um from its SRAM pin loaded A_DOUT[1] with 67 fF at
# the slow corner against the macro's 64. Each macro output over its limit gets a buffer beside
# the pin, which then drives the wire. It runs after setup repair, which took the first such
# buffer out again; only hold repair follows, which adds cells and takes none out.
proc repair_macro_output_load {buffer_cell} {
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} { fail "no cell $buffer_cell" }
    set report [sta::redirect_string_begin]
    report_check_types -max_capacitance -violators
    set report [sta::redirect_string_end]
    set inserted 0
    foreach line [split $report "\n"] {
        if {![string match "*VIOLATED*" $line]} continue
        if {![regexp {^\s*(\S+)} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} continue
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} { lappend loads $load }
        }
        # insert_buffer refuses a net that a macro drives (RSZ-3017), so the buffer is made here.
        set block [ord::get_db_block]
        set buffer_name sram_output_$inserted
        while {[$block findInst $buffer_name] ne "NULL"} { append buffer_name _ }
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set out [odb::dbNet_create $block ${buffer_name}_net]
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm X] connect $out
        foreach load $loads {
            $load disconnect
            $load connect $out
        }
        lassign [beside_macro_pin $iterm $master] x y
        $buffer setLocation [dbu $x] [dbu $y]
        $buffer setPlacementStatus PLACED
        puts "SRAM output $name: [llength $loads] loads behind [$buffer getName]"
        incr inserted
    }
    puts "SRAM output buffers: $inserted"
    return $inserted
}

# Weak drivers on long nets. Setup repair left an o21ai_1 driving 104 fF across 500 um to its
# load buffer (1.24 ns, 1.56 ns of slew) on the worst lane path after routing, since the cell
# has no larger size and its rebuffering failed. A buffer right beside each such driver on a
# path short of the margin takes the wire over.
proc repair_slow_drivers {slack_margin slew_limit buffer_cell} {
    set drivers [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $slack_margin -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            if {[get_property $pin slew_max] <= $slew_limit} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            dict set drivers [$net getName] $iterm
        }
    }
    set inserted 0
    dict for {name iterm} $drivers {
        set box [[$iterm getInst] getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        puts "slow driver [[$iterm getInst] getName] on $name"
        insert_buffer -net $name -buffer_cell $buffer_cell -location [list $x $y] \
            -buffer_name slow_driver_buf -net_name slow_driver_net
        incr inserted
    }
    puts "slow drivers: $inserted buffers inserted"
    return $inserted
}
