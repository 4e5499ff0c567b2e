source flow/scripts/common.tcl

read_kit
read_corners
read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [microns [$core yMin]]

read_constraints $sdc_func
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $repair_dont_use_cells
check_macros
check_constraints

# ECO ROOM
# Padding keeps the density low around the readout end, the decision counter and the status
# crossing, so that ECO cells find sites beside their logic.
set roomy {}
foreach pattern $eco_room_patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} { fail "no cell matches $pattern" }
    lappend roomy {*}$found
}
set_placement_padding -instances $roomy -left $eco_room_sites -right $eco_room_sites
puts "ECO room: [llength $roomy] cells padded by $eco_room_sites sites"

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# TIE SHARING AND SPARE CELLS, where the level's settings ask for them
if {[info exists tie_share_fanout]} {
    share_ties $tie_share_fanout
}
if {[info exists spare_groups]} {
    lassign [place_spares] spare_count spare_area spare_lines
    set report [open $report_dir/spare_cells.rpt w]
    puts $report [format "spare cells %d" $spare_count]
    puts $report [format "spare_area %.1f" $spare_area]
    foreach line $spare_lines { puts $report $line }
    close $report
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization at global placement %.2f %% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
set report [open $report_dir/global_place.rpt w]
puts $report [format "utilization %.2f" $utilization]
puts $report [format "cell_area %.1f" $cell_area]
puts $report [format "macro_area %.1f" $macro_area]
puts $report [format "core_area %.1f" $core_area]
close $report

# SCAN CHAINS
source flow/scripts/scan_stitch.tcl
if {[info exists scan_hop_distance]} {
    buffer_scan_hops $scan_hop_distance $scan_hop_buffer
}
write_db $build_dir/global_place.odb

# Read again, so that the timer sees the chains and the new scan_out drivers.
read_constraints $sdc_func
check_constraints

# PORT BUFFERS AND REPAIR
# buffer_ports skips the inputs held by case analysis, so they get their buffer by hand.
buffer_ports -inputs -outputs
foreach port $case_ports {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${port}_buffer
}
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# DETAILED PLACEMENT AND TIMING
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_slack_margin -skip_last_gasp
detailed_placement
check_placement -verbose -report_file_name $report_dir/check_placement.rpt

write_db $build_dir/place.odb
write_verilog $build_dir/place.v

# REPORTS
estimate_parasitics -placement
set fields {slew capacitance fanout}
report_checks -path_delay max -group_path_count $worst_path_count -sort_by_slack -fields $fields -digits 3 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count $worst_path_count -sort_by_slack -digits 3 > $report_dir/place_hold.rpt
set summary [open $report_dir/place_timing.rpt w]
puts $summary [format "setup_wns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns %.3f" [sta::worst_slack -min]]
close $summary
puts [exec cat $report_dir/place_timing.rpt]
report_design_area
