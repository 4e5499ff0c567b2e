source flow/scripts/common.tcl
source flow/scripts/report.tcl
source flow/scripts/repair.tcl
source scripts/eco/eco_lib.tcl
set_thread_count [env_or ECO_THREADS 4]
proc estimate_parasitics_for_stage {} {}

# Times a database on its extracted parasitics at both corners. With ECO_TOUCHED given, it also
# times the paths through the nets that the ECO touched and, unless ECO_REPAIR is 0, repairs
# those below the ECO margins with every other cell and net held.
set odb_file $::env(ECO_TIMING_ODB)
set spef_file $::env(ECO_TIMING_SPEF)
set tag $::env(ECO_TIMING_TAG)
set eco_name [env_or ECO_NAME eco]
set eco_dir $::env(ECO_DIR)
set touched_file [env_or ECO_TOUCHED ""]
set report_dir $eco_dir/reports
file mkdir $report_dir
foreach file [list $odb_file $spef_file] {
    if {![file exists $file]} { fail "no file $file" }
}

read_kit
read_corners
read_db $odb_file
set ::clock_tree_built 1
read_constraints $sdc_func
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $repair_dont_use_cells
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Capacitances scaled to the corners that sign-off times, as the flow's own ECO stage does.
foreach corner {slow fast} {
    set scaled $eco_dir/${tag}_$corner.spef
    exec python3 flow/scripts/scale_spef.py $spef_file $scaled $eco_cap_scale($corner)
    read_spef -corner $corner $scaled
    file delete $scaled
}
report_timing_summary $report_dir/${tag}_timing.rpt
report_worst_paths $report_dir/$tag
if {$touched_file eq ""} { exit 0 }

# TOUCHED PATHS
# Paths through any pin of a touched signal net, and paths from and to the registers of a
# touched clock leaf, whose arrival changed with its load.
source $touched_file
proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc touched_pins {} {
    set pins {}
    foreach name $::eco_touched_nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} {
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                if {![is_register $inst]} continue
                foreach pin {D SCD Q} { lappend pins [sta_pin [$inst findITerm $pin]] }
            }
        } else {
            foreach iterm [$net getITerms] { lappend pins [sta_pin $iterm] }
        }
    }
    return [lsearch -all -inline -not -exact $pins ""]
}

proc worst_touched {side} {
    set paths [find_timing_paths -through [touched_pins] -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "" }
    set path [lindex $paths 0]
    return [list [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}

proc report_touched {file} {
    set report [open $file w]
    foreach {check side} {setup max hold min} {
        set worst [worst_touched $side]
        if {$worst eq ""} {
            puts $report "touched_${check}_wns none"
        } else {
            puts $report [format "touched_%s_wns %.3f %s" $check {*}$worst]
        }
    }
    set pins [touched_pins]
    report_checks -through $pins -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $file
    report_checks -through $pins -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $file
    close $report
}
report_touched $report_dir/${tag}_touched.rpt
puts [exec head -2 $report_dir/${tag}_touched.rpt]
if {![env_or ECO_REPAIR 1]} { exit 0 }

# The margins can be raised for a trial of the repair itself.
set eco_setup_margin [env_or ECO_SETUP_MARGIN $eco_setup_margin]
set eco_hold_margin [env_or ECO_HOLD_MARGIN $eco_hold_margin]
set setup [worst_touched max]
set hold [worst_touched min]
set need_setup [expr {$setup ne "" && [lindex $setup 0] < $eco_setup_margin}]
set need_hold [expr {$hold ne "" && [lindex $hold 0] < $eco_hold_margin}]

# Slew, capacitance and fanout violations on the touched nets.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${tag}_electrical.rpt
set touched_names [dict create]
foreach name $eco_touched_nets { dict set touched_names $name 1 }
set electrical 0
set report [open $report_dir/${tag}_electrical.rpt]
while {[gets $report line] >= 0} {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL" &&
        [dict exists $touched_names [[$iterm getNet] getName]]} { incr electrical }
}
close $report
puts "electrical violations on touched nets: $electrical"
set need_design [expr {$electrical > 0}]

set result [open $report_dir/${tag}_repair.rpt w]
if {!$need_setup && !$need_hold && !$need_design} {
    puts $result "repaired 0"
    close $result
    puts "touched paths meet the ECO margins ($eco_setup_margin ns setup, $eco_hold_margin ns hold)"
    exit 0
}

# REPAIR OF THE TOUCHED PATHS
# Every cell but the ECO's own and every net but the touched ones are held, so that repair
# can only resize new cells and buffer touched nets.
proc net_signature {net} {
    return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set nets_before [$net getName] [net_signature $net] }
}

global_route -start_incremental

# SLOW DRIVERS OF TOUCHED NETS
# A new gate placed between far ends of the change can drive a long wire alone. Each touched
# net whose driver's slew exceeds the flow's slow-driver limit gets a strong buffer beside the
# driver, as the flow's own ECO stage does, since repair_design on extracted parasitics sees
# only a part of them (EST-0027).
set slow_drivers {}
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || ![llength [net_loads $net]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [sta_pin $driver]
    if {$pin eq "" || [get_property $pin slew_max] <= $eco_slow_driver_slew} continue
    lappend slow_drivers [list $name [inst_center [$driver getInst]] [get_property $pin slew_max]]
}
foreach item $slow_drivers {
    lassign $item name point slew
    puts [format "slow driver on %s: %.2f ns" $name $slew]
    insert_buffer -net $name -buffer_cell $eco_slow_driver_buffer \
        -location [list [microns [lindex $point 0]] [microns [lindex $point 1]]] \
        -buffer_name ${eco_name}_slow -net_name ${eco_name}_slow
}
# The extracted parasitics of a buffered net still load its driver with the whole wire, so the
# rest of this round is timed on placement estimates. The next round's extraction judges it.
if {[llength $slow_drivers]} {
    estimate_parasitics -placement
    set need_setup 1
}

set_dont_touch [get_cells *]
unset_dont_touch [get_cells $eco_new_cells]
set_dont_touch [get_nets *]
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} { unset_dont_touch [sta::find_net $name] }
}
# Long new nets between far ends of the change get buffers here, as in the flow's own stages.
if {$need_design || $need_setup} {
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
}
if {$need_setup} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# IN-PLACE SIZING OF START CELLS
# The kit has one size of many complex gates, so a touched path can stay short after setup
# repair. A start cell on it is then sized up where the larger cell fits into free sites at its
# own origin, one cell at a time. The size that gains most at the endpoint is kept, as long as
# the design's worst setup slack does not lose. The cell keeps its place, so it is neither
# added nor moved, and its nets are routed again with the others.
proc worst_setup {args} {
    set path [lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { return "" }
    return [$path slack]
}

proc larger_masters {master} {
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family size]} { return {} }
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" [$other getName] -> other_size]} continue
            if {$other_size <= $size || [$other getHeight] != [$master getHeight]} continue
            set skip 0
            foreach pattern $::repair_dont_use_cells {
                if {[string match $pattern [$other getName]]} { set skip 1 }
            }
            if {!$skip} { lappend found [list $other_size $other] }
        }
    }
    return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

# The cell grows to the right of its origin, so the sites it gains must be free and in its row.
proc fits_in_place {inst master} {
    set box [$inst getBBox]
    set x0 [$box xMax]
    set x1 [expr {[$box xMin] + [$master getWidth]}]
    if {$x1 <= $x0} { return 1 }
    set inside 0
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] <= [$box yMin] && [$row_box yMax] >= [$box yMax] &&
            [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= $x1} { set inside 1 }
    }
    if {!$inside} { return 0 }
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 &&
            [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} { return 0 }
    }
    return 1
}

proc sizable_start_cell {inst} {
    if {![dict exists $::cells_before [$inst getName]] || [$inst getName] in $::eco_new_cells} { return 0 }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

set sized {}
set worst [worst_touched max]
if {$need_setup && $worst ne "" && [lindex $worst 0] < $eco_setup_margin} {
    set tried [dict create]
    for {set step 0} {$step < 50} {incr step} {
        set path_end [lindex [find_timing_paths -through [touched_pins] -path_delay max -group_path_count 1 \
                                  -sort_by_slack] 0]
        if {$path_end eq "" || [$path_end slack] * 1e9 >= $eco_setup_margin} break
        # A path end is freed by the next search, so its pins are taken first.
        set endpoint [$path_end pin]
        set start_slack [$path_end slack]
        set path_pins [[$path_end path] pins]
        set design_slack [worst_setup]
        set gained 0
        foreach pin $path_pins {
            if {![$pin is_driver] || [$pin instance] eq "NULL"} continue
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL" || [dict exists $tried [$inst getName]] || ![sizable_start_cell $inst]} continue
            dict set tried [$inst getName] 1
            set sta_inst [$pin instance]
            set old_master [$inst getMaster]
            set origin [[$inst getBBox] xMin]
            set best ""
            foreach master [larger_masters $old_master] {
                if {![fits_in_place $inst $master] || ![replace_cell $sta_inst [$master getName]]} break
                if {[[$inst getBBox] xMin] != $origin} break
                set slack [worst_setup -to $endpoint]
                if {$slack > $start_slack + 1e-12 && [worst_setup] >= min($design_slack, $start_slack) &&
                    ($best eq "" || $slack > [lindex $best 1])} {
                    set best [list $master $slack]
                }
            }
            if {$best eq ""} {
                replace_cell $sta_inst [$old_master getName]
                continue
            }
            lassign $best master slack
            replace_cell $sta_inst [$master getName]
            lappend sized [list [$inst getName] [$old_master getName] [$master getName]]
            puts [format "sized %s from %s to %s in place: %s %.3f -> %.3f ns" [$inst getName] [$old_master getName] \
                [$master getName] [get_full_name $endpoint] [expr {$start_slack * 1e9}] [expr {$slack * 1e9}]]
            set gained 1
            break
        }
        if {!$gained} break
    }
    puts "in-place sizing: [llength $sized] start cells"
}

# Hold repair on the whole design stops with RSZ-3009 where it meets held nets, so each touched
# endpoint short of the margin gets a delay cell right before it instead, as the flow does for
# scan inputs, unless its setup slack cannot pay for the cell (taken as 0.5 ns for the short
# delay cell and 1.0 ns for the long one at the slow corner).
if {$need_hold} {
    for {set round 0} {$round < 4} {incr round} {
        set short_pins {}
        foreach path_end [find_timing_paths -through [touched_pins] -path_delay min -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max $eco_hold_margin -sort_by_slack] {
            lappend short_pins [list [$path_end pin] [expr {($eco_hold_margin - [$path_end slack]) * 1e9}]]
        }
        # Path ends go stale once a cell is inserted, so every pin is judged before the first.
        set repairs {}
        foreach item $short_pins {
            lassign $item pin short
            set cell [expr {$short > 0.15 ? $scan_hold_cells(long) : $scan_hold_cells(short)}]
            set cost [expr {$cell eq $scan_hold_cells(long) ? 1.0 : 0.5}]
            set setup_path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
            if {$setup_path ne "" && [$setup_path slack] * 1e9 < $eco_setup_margin + $cost} {
                puts "hold: [get_full_name $pin] is $short ns short, and its setup slack cannot pay for a delay cell"
                continue
            }
            lappend repairs [list $pin $cell]
        }
        foreach item $repairs {
            lassign $item pin cell
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ${eco_name}_hold -net_name ${eco_name}_hold
        }
        puts "hold round $round: [llength $repairs] delay cells"
        if {![llength $repairs]} break
    }
}

set added {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $name
    }
}
puts $result "repaired [expr {[llength $added] + [llength $changed]}]"
puts $result "cells_added $added"
puts $result "cells_resized $changed"
close $result
if {![llength $added] && ![llength $changed]} { exit 0 }

# LEGALIZE AND ROUTE AGAIN
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $added || [$inst getName] in $eco_new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $locked {
    set name [$inst getName]
    if {[lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]} { fail "$name moved in legalization" }
}

set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} {
        set moved 0
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {$inst_name in $added || $inst_name in $changed} { set moved 1 }
        }
        if {!$moved} continue
    }
    lappend touched $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $report_dir/${tag}_congestion.rpt
detailed_route -output_drc $report_dir/${tag}_drc.rpt -droute_end_iter $detail_end_iteration -verbose 1
set antennas [repair_route_antennas $report_dir/${tag}_drc.rpt $report_dir/${tag}_antenna.rpt]
set violations [count_router_violations $report_dir/${tag}_drc.rpt]
if {$violations || $antennas} { fail "the repair route left $violations router and $antennas antenna violations" }
rename_nets_apart_from_cells
write_db $odb_file

# The antenna repair's diodes count as new cells too, or the next round's repair_design stops
# on them (RSZ-3006): insert_buffer cannot move a load that is do-not-touch.
set round_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} { lappend round_cells [$inst getName] }
}
set touch [open $touched_file w]
puts $touch [list set eco_touched_nets [lsort -unique [concat $eco_touched_nets [lmap net $touched { $net getName }]]]]
puts $touch [list set eco_new_cells [lsort -unique [concat $eco_new_cells $round_cells]]]
close $touch
