source flow/scripts/common.tcl
set_thread_count 4

# Power of a stage's database at the typical corner, with the workload's activity read in, in the
# groups that sign-off reports. Before routing the wires are estimated from placement.
foreach name {POWER_ODB POWER_ACTIVITY POWER_REPORT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {POWER_ODB POWER_ACTIVITY} {
    if {![file exists $::env($name)]} { fail "$::env($name) does not exist" }
}

read_kit
foreach lib [corner_libs typ] { read_liberty $lib }
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_constraints $sdc_func
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
set spef [file rootname $::env(POWER_ODB)].spef
if {[file exists $spef] && [file mtime $spef] >= [file mtime $::env(POWER_ODB)]} {
    read_spef $spef
    set wires "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# WORKLOAD ACTIVITY
# Pins of the signed-off run's netlist that this database still has take their activity from it;
# the rest, new gates and buffers among them, are propagated by the timer.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set annotated 0
set pins 0
foreach inst [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
    }
}

# GROUPS
set report [open $::env(POWER_REPORT) w]
puts $report "database $::env(POWER_ODB)"
puts $report "activity $::env(POWER_ACTIVITY)"
puts $report "wires $wires"
puts $report [format "annotated pins %d of %d (%.1f %%)" $annotated $pins [expr {100.0 * $annotated / max($pins, 1)}]]
close $report
report_power -digits 3 >> $::env(POWER_REPORT)

# CLOCK NETWORK BY CELL
set count [dict create]
set power [dict create]
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![string match clk* [get_full_name $inst]] && ![string match *clock* [get_full_name $inst]] \
            && ![string match sg13g2_*lgcp* $cell]} continue
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    dict incr count $cell
    dict set power $cell [expr {[dict exists $power $cell] ? [dict get $power $cell] + $total : $total}]
}
set report [open $::env(POWER_REPORT) a]
puts $report "\nclock network cells (names clk*, *clock*, and clock gates)"
foreach cell [lsort [dict keys $count]] {
    puts $report [format "%-24s %6d %9.3f mW" $cell [dict get $count $cell] [expr {1e3 * [dict get $power $cell]}]]
}
close $report
puts [exec cat $::env(POWER_REPORT)]
