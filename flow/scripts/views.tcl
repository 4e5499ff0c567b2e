source flow/scripts/common.tcl

# Each view is written in a session of its own. A timing model written with several corners
# loaded takes the slow clock-to-output into the fast view, and the SDC files of the two modes
# cannot be read into one session.
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir
set ::clock_tree_built 1

read_kit
if {$view in {slow typ fast}} {
    foreach lib [corner_libs $view] {
        read_liberty $lib
    }
} else {
    foreach lib [corner_libs slow] {
        read_liberty $lib
    }
}
read_db $build_dir/final.odb

switch -- $view {
    abstract {
        write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
        write_verilog $views_dir/$design.v
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $views_dir/$design.spef
    }
    func -
    shift {
        read_constraints flow/constraints/$view.sdc
        write_sdc -no_timestamp -digits 4 $views_dir/${design}_$view.sdc
    }
    default {
        # The port drivers come out of the constraints first: the timing model would count the
        # clock port's driver into every arc, which the chip's own drivers then add again.
        set source [open $sdc_func]
        set text [read $source]
        close $source
        set undriven $views_dir/func_without_drivers.sdc
        set sink [open $undriven w]
        foreach line [split $text \n] {
            if {![string match "set_driving_cell *" $line]} { puts $sink $line }
        }
        close $sink
        # The slow and fast models take the nominal extraction scaled to their corner's RC, as
        # sign-off times those corners; the typical model takes it as extracted.
        set parasitics $views_dir/$design.spef
        if {$view in {slow fast}} {
            set parasitics $views_dir/${design}_$view.spef
            exec python3 flow/scripts/scale_spef.py $views_dir/$design.spef $parasitics $eco_cap_scale($view)
        }
        read_spef $parasitics
        read_constraints $undriven
        write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
    }
}
