source flow/scripts/common.tcl
source flow/scripts/report.tcl
source flow/scripts/repair.tcl
proc estimate_parasitics_for_stage {} { estimate_parasitics -placement }

read_kit
read_corners
read_db $build_dir/place.odb
read_constraints $sdc_func
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $repair_dont_use_cells
set block [ord::get_db_block]

# SCAN ENABLE AND TEST MODE
# Case analysis holds both ports in every mode, so repair has left their nets as one buffer
# each, scan_en with every scan flop on it. They get their fanout, slew and capacitance repaired
# here with the case analysis lifted, before the tree takes the sites beside the flops.
foreach port $case_ports {
    unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design
read_constraints $sdc_func

# SRAM BRANCH
# The macros go on a net of their own behind one buffer, so that the builder grows a subtree
# for them alone. The buffer is of a size that the builder does not use, or it takes the net as
# already built. After the tree it is moved to the clock port, ahead of every flop.
set sram_pins {}
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $sram_clock_pin]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $sram_clock_port} {
        fail "[$inst getName]/$sram_clock_pin is not on $sram_clock_port"
    }
    lappend sram_pins [$inst getName]/$sram_clock_pin
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
}
set count [llength $sram_pins]
set branch_location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
insert_buffer -buffer_cell $sram_branch_cell -load_pins [get_pins $sram_pins] \
    -location $branch_location -buffer_name sram_clock_root -net_name sram_clock
set first_pin [[$block findInst [lindex [split [lindex $sram_pins 0] /] 0]] findITerm $sram_clock_pin]
set branch_root [[[$first_pin getNet] getFirstOutput] getInst]
puts "SRAM branch: [$branch_root getName] drives $count macro clock pins"

# CLOCK TREE
# Clusters of 8 at most, because the kit's fanout limit of 8 holds on clock nets too.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance -apply_ndr none

set port_net [[$block findBTerm $sram_clock_port] getNet]
set root_input [$branch_root findITerm A]
puts "SRAM branch moved from [[$root_input getNet] getName] to [$port_net getName]"
$root_input disconnect
$root_input connect $port_net
estimate_parasitics -placement
repair_clock_nets

# CLOCK FANOUT
# The kit's fanout limit of 8 holds on clock nets, which the builder overran at the roots of
# the gated subtrees and on the SRAM branch (16 loads in the first sign-off run).
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
split_clock_fanout $clock_split_buffer

# SRAM LEAD
# Delay cells go in ahead of the branch until the macros' late arrival at the slow corner leads
# the flops' mean arrival by the planned lead. The read path gains that much, and the macro
# inputs have the time to give.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

proc sram_lead {} {
    estimate_parasitics -placement
    sta::worst_slack -max
    set total 0.0
    foreach name $::sram_pins {
        set vertex [lindex [[get_pins $name] vertices] 0]
        set total [expr {$total + [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]}]
    }
    set sram [expr {$total / [llength $::sram_pins] * 1e9}]
    return [expr {[mean_clock_arrival $::sram_clock_port slow] - $sram}]
}

set lead [sram_lead]
puts [format "SRAM lead before delay cells: %.3f ns" $lead]
set steps 0
foreach cell $sram_delay_cells {
    while {$lead > $sram_clock_lead + $sram_lead_tolerance && $steps < 40} {
        set driver_net [$root_input getNet]
        insert_buffer -buffer_cell $cell -load_pins [get_pins [$branch_root getName]/A] \
            -location $branch_location -buffer_name sram_clock_delay -net_name sram_clock_delayed
        set trial [sram_lead]
        if {$trial < $sram_clock_lead - $sram_lead_tolerance} {
            # Too far: take the cell out again and try a smaller one.
            set out_net [$root_input getNet]
            set inst [[$out_net getFirstOutput] getInst]
            $root_input disconnect
            $root_input connect $driver_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
            set lead [sram_lead]
            break
        }
        set lead $trial
        incr steps
    }
}
puts [format "SRAM lead after %d delay cells: %.3f ns" $steps $lead]

# LEGALIZE
pad_eco_room
detailed_placement
estimate_parasitics -placement
report_timing_summary $report_dir/cts_tree_timing.rpt

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow one and hold at both.
repair_setup $setup_slack_margin
repair_timing -hold -hold_margin $hold_slack_margin
repair_scan_hold $hold_slack_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_check_placement.rpt

write_db $build_dir/cts.odb

# REPORTS
estimate_parasitics -placement
report_cts -out_file $report_dir/cts.rpt
report_clock_skew -digits 3 > $report_dir/cts_skew.rpt
set latency [open $report_dir/cts_latency.rpt w]
foreach clock {clk_core clk_reg} {
    foreach corner {slow fast} {
        puts $latency [format "%s %s mean register clock arrival %.3f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
puts $latency [format "SRAM lead over the clk_core mean at slow %.3f" [sram_lead]]
close $latency
puts [exec cat $report_dir/cts_latency.rpt]
report_worst_paths $report_dir/cts
report_timing_summary $report_dir/cts_timing.rpt
report_design_area
