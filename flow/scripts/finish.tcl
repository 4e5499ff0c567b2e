source flow/scripts/common.tcl
source flow/scripts/report.tcl
source flow/scripts/repair.tcl

read_kit
read_corners
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints $sdc_func
source $rc_script

# FILL
# Plain fillers only: the decap cells break Metal1 spacing (M1.b) beside routed wires.
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $report_dir/final_check_placement.rpt
check_supplies

# NAMES
rename_nets_apart_from_cells

# FINAL DATABASE
# Written before extraction, which drops the router's patches from the database.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
report_timing_summary $report_dir/final_timing.rpt
report_worst_paths $report_dir/final
report_clock_skew -digits 3 > $report_dir/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_design_area
