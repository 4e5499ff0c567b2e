source flow/scripts/common.tcl

# Reads one SDC on the stitched design and fails on an object that matches nothing or on
# unconstrained timing, as the placement stage does for the functional mode.
read_kit
read_corners
read_db $build_dir/global_place.odb
read_constraints $::env(FLOW_SDC)
check_constraints
puts "$::env(FLOW_SDC): constraints clean"
