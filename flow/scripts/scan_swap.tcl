source flow/scripts/common.tcl

# Flops get their scan twins here, before the grid exists, because scan_replace crashes once
# the grid is built on this kit. The twin is a new instance under the old name, since odb
# swaps only masters with equal pins. SCE joins scan_en now. SCD holds the flop's own Q until
# the stitch after global placement, so that no endpoint is left unconstrained meanwhile.
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} { fail "no net $scan_enable_port" }

set swapped [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $name]} continue
    set twin [$db findMaster [dict get $scan_twin $name]]
    set flop_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${flop_name}.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set twin_pin [$scan_flop findITerm $pin]
        if {$twin_pin eq "NULL"} { fail "$flop_name: [$twin getName] has no pin $pin" }
        $twin_pin connect $net
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name
    if {$group ne "NULL"} { $group addInst $scan_flop }
    [$scan_flop findITerm SCE] connect $scan_enable
    set q [$scan_flop findITerm Q]
    if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "${flop_name}.scan_q"] }
    [$scan_flop findITerm SCD] connect [$q getNet]
    dict incr swapped $name
}

set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential] && ![string match sg13g2_sdf* [$master getName]]} {
        if {![string match *lgcp* [$master getName]]} { lappend plain "[$inst getName] ([$master getName])" }
    }
}
if {[llength $plain]} {
    foreach line [lrange $plain 0 20] { puts "FLOW-ERROR: no scan twin: $line" }
    fail "[llength $plain] flops stay without scan"
}

set report [open $report_dir/scan_swap.rpt w]
dict for {name count} $swapped { puts $report [format "%-20s -> %-20s %6d" $name [dict get $scan_twin $name] $count] }
close $report
puts [exec cat $report_dir/scan_swap.rpt]

write_db $build_dir/scan.odb
