source flow/settings.tcl
file mkdir $report_dir
set_thread_count $thread_count

proc read_kit {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::macro_masters {
        read_lef [macro_view $master lef]
    }
}

proc read_corners {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc fail {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# An SDC object that matches nothing is an error here, not the timer's warning.
proc read_constraints {sdc} {
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            error "STA-$id $message"
        }
        ::sta::sta_warn_plain $id $message
    }
    set failed [catch {read_sdc $sdc} message]
    rename ::sta::sta_warn ""
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        fail "$sdc: $message"
    }
    # The kit's fanout limit is not in its Liberty, so repair learns it here.
    set_max_fanout $::max_fanout [current_design]
}

# Clock nets, as the timer traces them from the clock ports, with more loads than the fanout
# limit. The tree builder leaves a few at the roots of gated subtrees and on the SRAM branch.
proc clock_fanout_violators {} {
    set found {}
    foreach net [sta::find_all_clk_nets] {
        if {[$net getBTerms] ne ""} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] > $::max_fanout} { lappend found [list $net $loads] }
    }
    return $found
}

# Splits a list of {iterm x y} into groups of at most limit by halving along the longer side.
proc split_by_location {items limit} {
    set count [llength $items]
    if {$count <= $limit} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
    set groups [expr {($count + $limit - 1) / $limit}]
    set left [expr {$count * ($groups / 2) / $groups}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$left - 1}]] $limit] \
                [split_by_location [lrange $sorted $left end] $limit]]
}

# Puts every load of each clock net beyond the fanout limit behind buffers of its own group,
# so that each load of a net gains the same buffer delay. Repeats until no net is over.
set ::clock_split_count 0
proc split_clock_fanout {buffer_cell} {
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} { fail "no cell $buffer_cell" }
    set in_pin ""
    set out_pin ""
    foreach mterm [$master getMTerms] {
        switch [$mterm getIoType] {
            INPUT { if {[$mterm getSigType] eq "SIGNAL"} { set in_pin [$mterm getName] } }
            OUTPUT { set out_pin [$mterm getName] }
        }
    }
    set inserted 0
    for {set round 0} {$round < 4} {incr round} {
        set violators [clock_fanout_violators]
        if {![llength $violators]} break
        foreach entry $violators {
            lassign $entry net loads
            puts "clock net [$net getName]: [llength $loads] loads, over the limit of $::max_fanout"
            set items {}
            foreach iterm $loads {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend items [list $iterm [microns $x] [microns $y]]
            }
            foreach group [split_by_location $items $::max_fanout] {
                set sx 0.0
                set sy 0.0
                foreach item $group {
                    set sx [expr {$sx + [lindex $item 1]}]
                    set sy [expr {$sy + [lindex $item 2]}]
                }
                set n [llength $group]
                set name clock_split_$::clock_split_count
                incr ::clock_split_count
                set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
                set out [odb::dbNet_create [ord::get_db_block] ${name}_net]
                $out setSigType CLOCK
                [$buffer findITerm $in_pin] connect $net
                [$buffer findITerm $out_pin] connect $out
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
    }
    set left [llength [clock_fanout_violators]]
    puts "clock fanout: $inserted buffers inserted, $left nets still over the limit"
    if {$left} { fail "$left clock nets over the fanout limit of $::max_fanout" }
    return $inserted
}

proc check_constraints {} {
    set report [sta::redirect_string_begin]
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set report [sta::redirect_string_end]
    puts $report
    if {[string trim $report] ne ""} {
        fail "check_setup found unconstrained or unclocked timing"
    }
}

# Macros lie inside the core, on the manufacturing grid, in a legal orientation, fixed and apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {$grid == 0} { set grid 1 }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set errors {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} { lappend errors "$name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { lappend errors "$name is off the manufacturing grid" }
        set orient [$inst getOrient]
        set master [$inst getMaster]
        if {$orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]} {
            lappend errors "$name is rotated but its master has no R90 symmetry"
        }
        if {$orient in {MX R180} && ![$master getSymmetryX]} { lappend errors "$name is mirrored in y without X symmetry" }
        if {$orient in {MY R180} && ![$master getSymmetryY]} { lappend errors "$name is mirrored in x without Y symmetry" }
    }
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend errors "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    foreach error $errors { puts "FLOW-ERROR: $error" }
    if {[llength $errors]} { fail "illegal macro placement" }
    puts "macros: $count legal"
}

# Every supply pin is on the supply net of its kind, and each net's grid reaches all of them.
proc check_supplies {} {
    set block [ord::get_db_block]
    set errors {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? $::supply_power : $::supply_ground}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
            }
        }
    }
    foreach error [lrange $errors 0 20] { puts "FLOW-ERROR: $error" }
    if {[llength $errors]} { fail "[llength $errors] supply pins unconnected" }
    foreach net [list $::supply_power $::supply_ground] {
        if {[catch {check_power_grid -net $net -error_file $::report_dir/grid_$net.rpt} message]} {
            fail "check_power_grid $net: $message"
        }
    }
}

# Names of the buffers in chains of repair's rebuffer cells, each buffer driving only the next,
# min_length or more long. Setup repair after the tree strung 50 such buffers on one lane path.
proc rebuffer_chain_names {min_length} {
    set chain_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "rebuffer*" [$inst getName]] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            dict set chain_cells [$inst getName] $inst
        }
    }
    set next [dict create]
    set has_previous [dict create]
    dict for {name inst} $chain_cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set loads {}
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} { lappend loads $load }
            }
            if {[llength $loads] != 1 || [llength [[$iterm getNet] getBTerms]]} continue
            set follower [[[lindex $loads 0] getInst] getName]
            if {[dict exists $chain_cells $follower]} {
                dict set next $name $follower
                dict set has_previous $follower 1
            }
        }
    }
    set names {}
    dict for {name inst} $chain_cells {
        if {[dict exists $has_previous $name]} continue
        set chain [list $name]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= $min_length} { lappend names {*}$chain }
    }
    return $names
}

# Setup repair, with the rebuffer chains it leaves taken out again and a second pass that only
# resizes and swaps.
proc repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -skip_last_gasp
    set names [rebuffer_chain_names $::rebuffer_chain_length]
    puts "rebuffer chains: [llength $names] buffers removed"
    if {[llength $names]} {
        remove_buffers {*}$names
        repair_timing -setup -setup_margin $margin -skip_last_gasp -skip_buffering
    }
}

# The output pin of a single-output cell master.
proc output_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
    }
    fail "[$master getName] has no output"
}

# Tie sharing, for a level that sets tie_share_fanout: synthesis gives each tied pin a tie cell
# of its own. After global placement the loads of each tie kind are regrouped by location into
# groups of at most the given fanout, each behind one new tie cell at the group's centre. Ties
# that drive a port stay as they are.
proc share_ties {fanout} {
    set block [ord::get_db_block]
    set before 0
    set after 0
    foreach master_name [list [lindex $::tie_high 0] [lindex $::tie_low 0]] {
        set master [[ord::get_db] findMaster $master_name]
        set pin [output_pin $master]
        set items {}
        set ties {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master} continue
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set box [[$iterm getInst] getBBox]
                lappend items [list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
            lappend ties $inst $net
        }
        incr before [expr {[llength $ties] / 2}]
        foreach {inst net} $ties {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        if {![llength $items]} continue
        set index 0
        foreach group [split_by_location $items $fanout] {
            set sx 0.0
            set sy 0.0
            foreach item $group {
                set sx [expr {$sx + [lindex $item 1]}]
                set sy [expr {$sy + [lindex $item 2]}]
            }
            set n [llength $group]
            set name ${master_name}_shared_$index
            incr index
            set tie [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $pin] connect $net
            foreach item $group { [lindex $item 0] connect $net }
            $tie setLocation [dbu [expr {$sx / $n}]] [dbu [expr {$sy / $n}]]
            $tie setPlacementStatus PLACED
        }
        incr after $index
    }
    global_connect
    puts "tie sharing: $before tie cells replaced by $after, at most $fanout loads each"
    return [list $before $after]
}

# Spare cells, for a level that sets spare_groups: sets of spare_kinds spread over the cells of
# each named unit after global placement, so that a metal-only change can use them after
# tapeout. Gate inputs are tied low through shared tie cells and gate outputs stay open. The
# spare flops are scan flops on the unit's clock, with D tied low and the pins of
# spare_high_pins tied high, so that the stitch puts them on a chain and the shift test covers them.
proc place_spares {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie_masters [list low [$db findMaster [lindex $::tie_low 0]] high [$db findMaster [lindex $::tie_high 0]]]
    set scan_enable [$block findNet $::scan_enable_port]
    if {$scan_enable eq "NULL"} { fail "no net $::scan_enable_port" }
    set count 0
    set area 0.0
    set report {}
    foreach {group pattern sets clock} $::spare_groups {
        set clock_net [[$block findBTerm $clock] getNet]
        set members {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend members $inst }
        }
        if {[llength $members] < $sets} { fail "spare group $group: [llength $members] cells match $pattern" }
        set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
        set step [expr {[llength $members] / $sets}]
        set tied [dict create low {} high {}]
        set group_cells 0
        for {set set_index 0} {$set_index < $sets} {incr set_index} {
            # Each set sits by one of the unit's cells, taken evenly through the name order.
            set anchor [[lindex $members [expr {$set_index * $step + $step / 2}]] getBBox]
            set x [$anchor xMin]
            set y [$anchor yMin]
            foreach {kind number} $::spare_kinds {
                set master [$db findMaster $kind]
                if {$master eq "NULL"} { fail "no spare cell kind $kind" }
                for {set i 0} {$i < $number} {incr i} {
                    set name spare_${group}_${set_index}_${kind}_$i
                    set inst [odb::dbInst_create $block $master $name]
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    foreach iterm [$inst getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set pin [[$iterm getMTerm] getName]
                        if {$pin in $::clock_pin_names} {
                            $iterm connect $clock_net
                        } elseif {$pin eq "SCE"} {
                            $iterm connect $scan_enable
                        } elseif {$pin eq "SCD"} {
                            # held on the flop's own Q until the stitch, as the scan swap does
                            set q [$inst findITerm Q]
                            set q_net [odb::dbNet_create $block ${name}_q]
                            $q connect $q_net
                            $iterm connect $q_net
                        } else {
                            set level [expr {$pin in $::spare_high_pins ? "high" : "low"}]
                            dict lappend tied $level [list $iterm [microns $x] [microns $y]]
                        }
                    }
                    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
                    incr count
                    incr group_cells
                }
            }
        }
        set ties 0
        foreach level {low high} {
            set tie_master [dict get $tie_masters $level]
            set tie_pin [output_pin $tie_master]
            if {![llength [dict get $tied $level]]} continue
            foreach chunk [split_by_location [dict get $tied $level] $::max_fanout] {
                set name spare_${group}_tie_$ties
                incr ties
                set tie [odb::dbInst_create $block $tie_master $name]
                set net [odb::dbNet_create $block ${name}_net]
                [$tie findITerm $tie_pin] connect $net
                foreach item $chunk { [lindex $item 0] connect $net }
                lassign [lindex $chunk 0] iterm x y
                $tie setLocation [dbu $x] [dbu $y]
                $tie setPlacementStatus PLACED
            }
        }
        lappend report [format "%-12s %-22s %6d cells matched %3d sets %5d spare cells %4d ties" \
            $group $pattern [llength $members] $sets $group_cells $ties]
    }
    global_connect
    puts "spare cells: $count cells, [format %.1f $area] um2"
    foreach line $report { puts "  $line" }
    return [list $count $area $report]
}

# Long scan hops, for a level that sets scan_hop_distance: the stitch can join a flop to the
# head of a segment far away, where the flop's own load and the routed hop exceed its output
# capacitance. Each hop longer than the distance gets a buffer beside its driver, which then
# drives the hop alone.
proc buffer_scan_hops {distance buffer_cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} { fail "no cell $buffer_cell" }
    set count 0
    foreach inst [$block getInsts] {
        set scan_data [$inst findITerm SCD]
        if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} continue
        set net [$scan_data getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        if {[microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] <= $distance} continue
        set name scan_hop_$count
        incr count
        set buffer [odb::dbInst_create $block $master $name]
        set hop [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $hop
        $scan_data disconnect
        $scan_data connect $hop
        $buffer setLocation $x0 $y0
        $buffer setPlacementStatus PLACED
    }
    global_connect
    puts "scan hops: $count longer than $distance um buffered"
    return $count
}
