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

# CLOCK WIRES
# The platform takes clock wires at 2.49 ohm and 0.145 fF per um. Routed, the clock nets ran
# 24% on Metal2, 51% on Metal3 and 25% on Metal4 and Metal5, which averages 1.56 ohm and
# 0.167 fF per um; with the platform's figures the long trunks read up to 0.35 ns slow, and the
# builder balanced the gated subtrees against that error.
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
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
# A level may name the cluster and trunk buffers, which the builder otherwise picks itself.
set cts_sizes {}
if {[info exists cts_sink_buffer]} { lappend cts_sizes -sink_clustering_buffer $cts_sink_buffer }
if {[info exists cts_tree_buffer]} { lappend cts_sizes -tree_buf $cts_tree_buffer }
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance -apply_ndr none {*}$cts_sizes

set port_net [[$block findBTerm $sram_clock_port] getNet]
set root_input [$branch_root findITerm A]
puts "SRAM branch moved from [[$root_input getNet] getName] to [$port_net getName]"
$root_input disconnect
$root_input connect $port_net
estimate_parasitics -placement
repair_clock_nets

# CLOCK ROOT
# The port's driving cell (a buf_2 in the constraints) drove the trunk to the tree's root in the
# die's middle, 0.7 ns of slew at the slow corner. A root buffer beside the pin drives it now.
set port_net [[$block findBTerm $sram_clock_port] getNet]
set port_loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend port_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}
set pin_location [[$block findBTerm $sram_clock_port] getFirstPinLocation]
insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins $port_loads] \
    -location [list [microns [lindex $pin_location 1]] [microns [lindex $pin_location 2]]] \
    -buffer_name clock_root -net_name clock_root_net

# CLOCK FANOUT
# The kit's fanout limit of 8 holds on clock nets, which the builder overran at the roots of
# the gated subtrees and on the SRAM branch (16 loads in the first sign-off run).
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
split_clock_fanout $clock_split_buffer

# CLOCK GATE BALANCE
# The builder balances the gated subtrees against the free registers by its own delay model,
# which misjudged them here by up to 0.45 ns at the slow corner: the deep lane subtrees got no
# delay buffers and arrived early, the small ones got up to 11 and arrived late. Each group is
# brought to the clock's mean from arrivals measured at the slow corner, by buffers ahead of the
# gate where it is early and by taking out the builder's delay buffers above it where it is late.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

proc estimate_and_time {} {
    estimate_parasitics -placement
    sta::worst_slack -max
}

proc balance_clock_gates {port cell tolerance} {
    set block [ord::get_db_block]
    estimate_and_time
    set groups [clock_sink_groups $port]
    set total 0.0
    set count 0
    set means {}
    foreach group $groups {
        lassign $group name root sinks
        set mean [mean_arrival $sinks]
        dict set means $name $mean
        set total [expr {$total + $mean * [llength $sinks]}]
        incr count [llength $sinks]
    }
    set target [expr {$total / $count}]
    puts [format "clock gate balance on %s: %d groups, %d registers, target %.3f ns" \
              $port [llength $groups] $count $target]

    # Late groups: the builder's delay buffers come out, top down, where every group below is
    # late by more than one buffer's delay and the merged net keeps the fanout limit.
    set removed 0
    for {set round 0} {$round < 16} {incr round} {
        set key_of [dict create]
        set group_mean [dict create]
        foreach group [clock_sink_groups $port] {
            lassign $group name root sinks
            dict set group_mean $name [mean_arrival $sinks]
            foreach iterm $sinks { dict set key_of $iterm $name }
        }
        set candidates {}
        foreach inst [$block getInsts] {
            if {![string match "delaybuf_*" [$inst getName]]} continue
            set output [single_output $inst]
            set input [$inst findITerm A]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
            set loads [expr {[llength [[$input getNet] getITerms]] - 2 + [llength [[$output getNet] getITerms]] - 1}]
            if {$loads > $::max_fanout} continue
            set below [clock_sinks_below [$output getNet]]
            foreach gate_pin [gate_pins_below [$output getNet]] {
                lappend below {*}[clock_sinks_below [[[$gate_pin getInst] findITerm GCLK] getNet]]
            }
            if {![llength $below]} continue
            set lowest 1e9
            foreach iterm $below {
                if {[dict exists $key_of $iterm]} {
                    set lowest [expr {min($lowest, [dict get $group_mean [dict get $key_of $iterm]])}]
                }
            }
            lappend candidates [list $inst 0 $lowest $below]
        }
        # Several per round, on branches apart from each other.
        set done 0
        set taken [dict create]
        foreach entry [lsort -real -decreasing -index 2 $candidates] {
            lassign $entry inst mean lowest below
            if {$lowest - $target < $tolerance + $::clock_delay_buffer_step} continue
            set overlap 0
            foreach iterm $below {
                if {[dict exists $taken $iterm]} { set overlap 1; break }
            }
            if {$overlap} continue
            foreach iterm $below { dict set taken $iterm 1 }
            remove_clock_buffer $inst
            incr removed
            incr done
        }
        if {!$done} break
        estimate_and_time
    }

    # Early groups: buffers ahead of the gate, one at a time, until the group is within the
    # tolerance of the target or would pass it.
    set added 0
    foreach group $groups {
        lassign $group name root sinks
        if {$root eq "NULL"} continue
        set gate [$root getInst]
        set box [$gate getBBox]
        set location [list [microns [$box xMin]] [microns [$box yMin]]]
        set mean [mean_arrival $sinks]
        for {set step 0} {$step < 10 && $target - $mean > $tolerance} {incr step} {
            set before_net [$root getNet]
            insert_buffer -buffer_cell $cell -load_pins [get_pins [$gate getName]/CLK] \
                -location $location -buffer_name clock_balance -net_name clock_balance_net
            estimate_and_time
            set trial [mean_arrival $sinks]
            if {$trial - $target > $tolerance} {
                set inst [[[$root getNet] getFirstOutput] getInst]
                remove_clock_buffer $inst
                estimate_and_time
                break
            }
            set mean $trial
            incr added
        }
    }
    puts "clock gate balance: $removed delay buffers removed, $added buffers added"
}

balance_clock_gates $sram_clock_port $clock_balance_cell $clock_balance_tolerance
report_clock_groups $sram_clock_port $report_dir/cts_clock_groups.rpt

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
