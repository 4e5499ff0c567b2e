source flow/scripts/common.tcl
source flow/scripts/report.tcl
source flow/scripts/repair.tcl
proc estimate_parasitics_for_stage {} { estimate_parasitics -global_routing }

# The global step writes grt.odb and the detailed step continues from it, so that congestion
# and timing are judged before the long run starts.
set step global
if {[info exists ::env(ROUTE_STEP)]} { set step $::env(ROUTE_STEP) }

read_kit
read_corners
read_db [expr {$step eq "global" ? "$build_dir/cts.odb" : "$build_dir/grt.odb"}]
set ::clock_tree_built 1
read_constraints $sdc_func
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $repair_dont_use_cells
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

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

# A diode beside each SRAM input that logic drives. The macros' abstracts carry no antenna
# areas, so the router's check cannot see these nets; the first sign-off run found two SRAM
# data inputs and one SRAM clock pin over the ratio of 200.
proc place_macro_input_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_diode]
    set halo [dbu [expr {$::macro_halo + 1.0}]]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} continue
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            # Out through the nearest macro edge, past the halo.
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
            set diode [odb::dbInst_create $block $master "macro_diode_$count"]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr count
        }
    }
    puts "SRAM input diodes: $count"
    return $count
}

if {$step eq "global"} {
    # SRAM INPUT DIODES
    if {$macro_input_diodes} {
        place_macro_input_diodes
        global_connect
        pad_eco_room
        detailed_placement
        check_placement -verbose -report_file_name $report_dir/grt_diode_placement.rpt
    }

    # GLOBAL ROUTE
    # Without -allow_congestion the router stops on overflow, so no overflowed route goes on.
    global_route -congestion_iterations $grt_congestion_iterations \
        -congestion_report_file $report_dir/grt_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_timing_summary $report_dir/grt_timing.rpt
    report_clock_groups $sram_clock_port $report_dir/grt_clock_groups.rpt

    # ELECTRICAL AND TIMING REPAIR
    # Margins on slew and load, for the SRAM pins above all (0.595 ns and 64 fF).
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    repair_setup $setup_slack_margin
    repair_timing -hold -hold_margin $hold_slack_margin
    repair_scan_hold $hold_slack_margin
    pad_eco_room
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt

    # ANTENNAS
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    detailed_placement
    check_placement -verbose -report_file_name $report_dir/grt_check_placement.rpt
    set antennas [count_antenna_violations $report_dir/grt_antenna.rpt]
    puts "antenna violations after repair: $antennas"

    write_db $build_dir/grt.odb

    estimate_parasitics -global_routing
    report_worst_paths $report_dir/grt
    report_timing_summary $report_dir/grt_repaired_timing.rpt
    report_design_area
} else {
    # DETAILED ROUTE
    detailed_route -output_drc $report_dir/route_drc.rpt \
        -droute_end_iter $detail_end_iteration -verbose 1

    # A net that the router took a long way round can break an antenna rule again. One round
    # of diodes and routing then follows, with a single repair pass as the router asks on a
    # detailed route.
    set antennas [count_antenna_violations $report_dir/route_antenna.rpt]
    if {$antennas > 0} {
        puts "antenna violations after detailed route: $antennas"
        repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
        detailed_route -output_drc $report_dir/route_drc.rpt \
            -droute_end_iter $detail_end_iteration -verbose 1
        set antennas [count_antenna_violations $report_dir/route_antenna.rpt]
    }

    write_db $build_dir/route.odb

    set violations 0
    set report [open $report_dir/route_drc.rpt]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $report
    set summary [open $report_dir/route.rpt w]
    puts $summary "router_violations $violations"
    puts $summary "antenna_violations $antennas"
    close $summary
    puts [exec cat $report_dir/route.rpt]
}
