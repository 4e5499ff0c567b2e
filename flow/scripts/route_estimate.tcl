source flow/scripts/common.tcl

read_kit
read_corners
read_db $build_dir/place.odb
read_constraints $sdc_func
source $rc_script

# Global route only, as an estimate of congestion after placement.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
set summary [open $report_dir/route_estimate.rpt w]
puts $summary [format "setup_wns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns %.3f" [sta::total_negative_slack -max]]
close $summary
puts [exec cat $report_dir/route_estimate.rpt]
