source flow/scripts/common.tcl
source flow/scripts/report.tcl
source flow/scripts/repair.tcl
# New nets have no extracted parasitics; the timer takes them as unloaded until the check after routing.
proc estimate_parasitics_for_stage {} {}

# ECO ON THE ROUTED DATABASE
# The last setup, hold, slew and load misses are repaired on extracted parasitics, scaled to
# the corners that sign-off times. Cells that the repair leaves alone are locked, so only new
# and resized cells move; the nets whose pins changed or moved lose their wires and are routed
# again, incrementally, with the rest of the routing kept.

# A round reads ECO_IN.odb with its SPEF ECO_IN.spef and writes ECO_OUT.odb, in build/flow.
# The first round starts from the routed database; the second from the first's result.
set eco_in route
set eco_out eco
if {[info exists ::env(ECO_IN)]} { set eco_in $::env(ECO_IN) }
if {[info exists ::env(ECO_OUT)]} { set eco_out $::env(ECO_OUT) }
set tag $eco_out

read_kit
read_corners
read_db $build_dir/$eco_in.odb
set ::clock_tree_built 1
read_constraints $sdc_func
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $repair_dont_use_cells
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# The nominal SPEF of the routed database comes from a session of its own (extract.tcl); the
# one after the ECO is extracted here once the database is written.
proc read_scaled_parasitics {tag nominal} {
    foreach corner {slow fast} {
        set scaled $::build_dir/${tag}_$corner.spef
        exec python3 flow/scripts/scale_spef.py $nominal $scaled $::eco_cap_scale($corner)
        read_spef -corner $corner $scaled
    }
}

proc report_electrical {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set count 0
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[regexp {\(VIOLATED\)} $line]} { incr count }
    }
    close $report
    return $count
}

# BEFORE
read_scaled_parasitics ${tag}_before $build_dir/$eco_in.spef
report_timing_summary $report_dir/${tag}_before_timing.rpt
set electrical [report_electrical $report_dir/${tag}_before_electrical.rpt]
puts "electrical violations before the ECO: $electrical"
report_worst_paths $report_dir/${tag}_before

# STATE OF EVERY CELL AND NET
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_signature $net]
}

# REPAIR
global_route -start_incremental
repair_clock_slew $eco_clock_slew $eco_clock_buffer
repair_macro_input_slew $eco_sram_input_slew $eco_sram_input_distance $eco_sram_input_buffer
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning
set chain [rebuffer_chain_names $rebuffer_chain_length]
if {[llength $chain]} {
    remove_buffers {*}$chain
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering
}
repair_slow_drivers $eco_setup_margin $eco_slow_driver_slew $eco_slow_driver_buffer
repair_macro_output_load $eco_sram_output_buffer
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning
repair_scan_hold $eco_hold_margin

# LEGALIZE THE NEW AND RESIZED CELLS ONLY
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
pad_eco_room
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/${tag}_check_placement.rpt

# NETS TO ROUTE AGAIN
set touched 0
set moved_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    incr moved_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "ECO: $moved_cells cells new, resized or moved; $touched nets unrouted"

global_route -end_incremental -congestion_report_file $report_dir/${tag}_congestion.rpt
detailed_route -output_drc $report_dir/${tag}_drc.rpt -droute_end_iter $detail_end_iteration -verbose 1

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
# Each round's reroute can break the rule on another long net, so the repair repeats while any is left.
set antenna_rounds 3
set antennas [count_antenna_violations $report_dir/${tag}_antenna.rpt]
for {set round 0} {$antennas > 0 && $round < $antenna_rounds} {incr round} {
    puts "antenna violations after the ECO route: $antennas"
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
    detailed_route -output_drc $report_dir/${tag}_drc.rpt -droute_end_iter $detail_end_iteration -verbose 1
    set antennas [count_antenna_violations $report_dir/${tag}_antenna.rpt]
}

rename_nets_apart_from_cells
write_db $build_dir/$eco_out.odb

set violations 0
set report [open $report_dir/${tag}_drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $report

# AFTER
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/${tag}_after_nominal.spef
read_scaled_parasitics ${tag}_after $build_dir/${tag}_after_nominal.spef
report_timing_summary $report_dir/${tag}_after_timing.rpt
set electrical [report_electrical $report_dir/${tag}_after_electrical.rpt]
report_worst_paths $report_dir/${tag}_after
set summary [open $report_dir/${tag}.rpt w]
puts $summary "cells_changed $moved_cells"
puts $summary "nets_rerouted $touched"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "electrical_violations $electrical"
close $summary
puts [exec cat $report_dir/${tag}.rpt]
report_design_area
