# Measures, on the routed database, what the sign-off command does not: the soft-bit bus
# latency from pin to pin, the utilization, and the clock trees' insertion delay and skew.
#
#   MEASURE_ODB     routed database (default build/flow/final.odb)
#   MEASURE_SPEF    its parasitics (default build/flow/final.spef)
#   MEASURE_LIMITS  Tcl file that overrides the targets below
#   MEASURE_FAULT   Tcl file sourced on the database before measuring, for the failing cases
#   MEASURE_REPORT  report written (default build/flow/reports/measure.rpt)
#
# Exit 0 when every target is met, 1 when one is missed, 2 when the measurement cannot run.
source flow/scripts/common.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set odb_file [env_or MEASURE_ODB $build_dir/final.odb]
set spef_file [env_or MEASURE_SPEF $build_dir/final.spef]
set report_file [env_or MEASURE_REPORT $report_dir/measure.rpt]

proc cannot {message} {
    puts "MEASURE ERROR: $message"
    exit 2
}

# TARGETS
# The bus passes through at most four registers (interface, Soft-bit bus). The trees' targets
# are the plan's (Clock trees): register clock arrivals at the slow corner within 4.0 ns, under
# half the clk_core period, and every register within 0.5 ns of its clock's mean arrival.
set softbit_max_cycles 4
set softbit_min_cycles 1
set insertion_max(clk_core) 4.0
set insertion_max(clk_reg) 4.0
set skew_max(clk_core) 1.0
set skew_max(clk_reg) 1.0
set offset_max(clk_core) 0.5
set offset_max(clk_reg) 0.5
set utilization_max 60.0
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source flow/variants/$::env(FLOW_VARIANT)_targets.tcl
}
set limits_file [env_or MEASURE_LIMITS ""]
if {$limits_file ne ""} {
    if {![file exists $limits_file]} { cannot "no limits file $limits_file" }
    source $limits_file
}

foreach file [list $odb_file $spef_file] {
    if {![file exists $file]} { cannot "no file $file" }
}
read_kit
read_corners
read_db $odb_file
set block [ord::get_db_block]
set fault_file [env_or MEASURE_FAULT ""]
if {$fault_file ne ""} {
    if {![file exists $fault_file]} { cannot "no fault script $fault_file" }
    source $fault_file
}
set ::clock_tree_built 1
read_constraints $sdc_func
# Each corner on the nominal extraction scaled to its RC, as sign-off times it.
foreach corner {slow fast} {
    set scaled [file rootname $report_file]_$corner.spef
    if {[catch {exec python3 flow/scripts/scale_spef.py $spef_file $scaled $eco_cap_scale($corner)} message]} {
        cannot "scaling $spef_file for $corner: $message"
    }
    read_spef -corner $corner $scaled
}

set failures 0
set lines [list [format "note  %s, capacitance x%.2f at slow and x%.2f at fast" \
    $spef_file $eco_cap_scale(slow) $eco_cap_scale(fast)]]
proc verdict {ok what} {
    set line [expr {$ok ? "pass  $what" : "FAIL  $what"}]
    puts $line
    lappend ::lines $line
    if {!$ok} { incr ::failures }
}

# SOFT-BIT LATENCY
# A walk of the netlist from each sb_in port: through combinational cells, and through a
# register from its D pin to its outputs, counting the registers, until an sb_out port.
proc is_register {master} {
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}
proc is_clock_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL"}]
}
proc walk_latency {port} {
    set start [$port getNet]
    if {$start eq "NULL"} { return {} }
    set seen [dict create [$start getName] 0]
    set queue [list [list $start 0]]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net count
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "sb_out_*" [$bterm getName]]} {
                lappend found $count
            }
        }
        if {$count > 8} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_clock_gate $master]} continue
            set next $count
            if {[is_register $master]} {
                if {[[$iterm getMTerm] getName] ne "D"} continue
                incr next
            }
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal]} continue
                set onet [$out getNet]
                if {$onet eq "NULL"} continue
                set name [$onet getName]
                if {[dict exists $seen $name] && [dict get $seen $name] <= $next} continue
                dict set seen $name $next
                lappend queue [list $onet $next]
            }
        }
    }
    return $found
}
set latencies {}
set unreached {}
foreach bterm [$block getBTerms] {
    if {![string match "sb_in_*" [$bterm getName]]} continue
    set found [walk_latency $bterm]
    if {![llength $found]} { lappend unreached [$bterm getName]; continue }
    lappend latencies {*}$found
}
if {![llength $latencies]} { cannot "no path from an sb_in port to an sb_out port" }
set worst [tcl::mathfunc::max {*}$latencies]
set best [tcl::mathfunc::min {*}$latencies]
verdict [expr {![llength $unreached]}] "every sb_in port reaches an sb_out port ([llength $unreached] do not)"
verdict [expr {$worst <= $softbit_max_cycles && $best >= $softbit_min_cycles}] \
    "soft-bit latency $best to $worst cycles pin to pin, target $softbit_min_cycles to $softbit_max_cycles"

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isFiller] || [string match "sg13g2_fill_*" [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {$utilization <= $utilization_max}] \
    [format "routed utilization %.2f %% (cells %.0f um2, macros %.0f um2, core %.0f um2), at most %.1f" \
         $utilization $cell_area $macro_area $core_area $utilization_max]
set start_report $report_dir/global_place.rpt
if {[file exists $start_report]} {
    set handle [open $start_report]
    regexp {utilization ([0-9.]+)} [read $handle] -> start
    close $handle
    lappend lines [format "note  starting utilization %.2f %% at global placement" $start]
    puts [lindex $lines end]
}

# CLOCK TREES
# Arrival of each register's clock pin, late at the slow corner and early at the fast one.
set_propagated_clock [all_clocks]
proc clock_arrivals {clock corner side} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
    }
    set values {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        if {[lindex [split $name /] 0] in $macros} continue
        set vertex [lindex [$pin vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} continue
        lappend values [expr {[$path arrival] * 1e9}]
    }
    return $values
}
sta::worst_slack -max
foreach clock {clk_core clk_reg} {
    set arrivals [clock_arrivals $clock slow max]
    if {[llength $arrivals] < 2} { cannot "no register clock arrivals on $clock" }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    verdict [expr {$high <= $insertion_max($clock)}] \
        [format "%s insertion delay at slow: mean %.3f, %.3f to %.3f ns over %d registers, at most %.2f" \
             $clock $mean $low $high [llength $arrivals] $insertion_max($clock)]
    verdict [expr {$high - $low <= $skew_max($clock)}] \
        [format "%s register clock spread at slow %.3f ns, at most %.2f" $clock [expr {$high - $low}] $skew_max($clock)]
    set offset [expr {max($high - $mean, $mean - $low)}]
    verdict [expr {$offset <= $offset_max($clock)}] \
        [format "%s register clock arrivals at slow from %.3f before to %.3f after the mean, at most %.2f" \
             $clock [expr {$mean - $low}] [expr {$high - $mean}] $offset_max($clock)]
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
if {$failures} {
    puts "MEASURE FAIL: $failures targets missed"
    exit 1
}
puts "MEASURE PASS"
exit 0
