source flow/scripts/common.tcl

read_db $build_dir/scan.odb
set block [ord::get_db_block]

# SUPPLY NETS
foreach pin {VDD VDDPE VDDCE} {
    add_global_connection -net $supply_power -pin_pattern "^$pin$" -power
}
foreach pin {VSS VSSE} {
    add_global_connection -net $supply_ground -pin_pattern "^$pin$" -ground
}
foreach pin $macro_power_pins {
    add_global_connection -net $supply_power -pin_pattern "^$pin$" -power
}
foreach pin $macro_ground_pins {
    add_global_connection -net $supply_ground -pin_pattern "^$pin$" -ground
}
global_connect
set_voltage_domain -name CORE -power $supply_power -ground $supply_ground

# ROTATED MACRO COLUMNS
# The rotated macros' bars run east to west, parallel to Metal5, so only TopMetal1 straps can
# cross them, through stacked vias. Their straps belong to the core grid so that they also
# reach the rails beyond the macro, as a macro grid clips its straps to the macro.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
    set box [$inst getBBox]
    lappend columns [list [microns [$box xMin]] [microns [$box xMax]]]
}
set merged {}
foreach column [lsort -real -index 0 $columns] {
    lassign $column x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
        lappend merged [list $x0 $x1]
    }
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Fine straps over each rotated column, plain straps in the spans between them.
set start $core_x0
foreach column $merged {
    lassign $column x0 x1
    set count [expr {int(($x0 - $start - $core_strap_offset) / $core_strap_pitch)}]
    if {$count > 0} {
        add_pdn_stripe -grid core -layer TopMetal1 -width $core_strap_width -pitch $core_strap_pitch \
            -offset [expr {$start - $core_x0 + $core_strap_offset}] -number_of_straps $count
    }
    set count [expr {int(($x1 - $x0 - $rotated_strap_offset) / $rotated_strap_pitch) + 1}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $rotated_strap_width -pitch $rotated_strap_pitch \
        -offset [expr {$x0 - $core_x0 + $rotated_strap_offset}] -number_of_straps $count
    set start [expr {$x1 + $rotated_strap_pitch}]
}
set count [expr {int(($core_x1 - $start - $core_strap_offset) / $core_strap_pitch)}]
if {$count > 0} {
    add_pdn_stripe -grid core -layer TopMetal1 -width $core_strap_width -pitch $core_strap_pitch \
        -offset [expr {$start - $core_x0 + $core_strap_offset}] -number_of_straps $count
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# UPRIGHT MACROS
# Their Metal4 bars run north to south, so Metal5 straps cross them and join the TopMetal1 straps above.
define_pdn_grid -name upright -macro -default -orient {R0 MX MY R180} -voltage_domains CORE -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid upright -layer Metal5 -width $strip_strap_width -pitch $strip_strap_pitch -offset $strip_strap_offset
add_pdn_connect -grid upright -layers {Metal4 Metal5}
add_pdn_connect -grid upright -layers {Metal5 TopMetal1}

# ROTATED MACROS
# Vias only: the core grid's fine straps pass over these macros. The pitch puts at least two
# straps of each net on the narrowest supply band (18.9 um).
define_pdn_grid -name rotated -macro -default -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE -halo 0
add_pdn_connect -grid rotated -layers {Metal4 TopMetal1}

pdngen

# CHECKS
check_supplies
write_db $build_dir/pdn.odb
