source flow/scripts/common.tcl
source flow/scripts/report.tcl
source flow/scripts/repair.tcl
source scripts/eco/eco_lib.tcl
set_thread_count [env_or ECO_THREADS 4]

set eco_dir $::env(ECO_DIR)
set start_odb $::env(ECO_START_ODB)
set report_dir $eco_dir/reports
set max_changed [env_or ECO_MAX_CELLS 250]

read_kit
read_corners
read_db $eco_dir/eco_route.odb
set ::clock_tree_built 1
read_constraints $sdc_func
source $rc_script
set block [ord::get_db_block]

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $report_dir/final_check_placement.rpt
check_supplies
rename_nets_apart_from_cells

# FINAL DATABASE
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# AGAINST THE START
# Every cell of the start keeps its place and orientation, and only logic cells may change size;
# ports and outline stay; no new cell enters a clock net except as a register's clock pin.
proc cell_states {block} {
    set cells [dict create]
    set fillers [dict create]
    foreach inst [$block getInsts] {
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[is_filler $inst]} {
            dict set fillers [$inst getName] $state
        } else {
            dict set cells [$inst getName] $state
        }
    }
    return [list $cells $fillers]
}

proc port_shapes {block} {
    set ports [dict create]
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set ports [$bterm getName] [lsort $shapes]
    }
    return $ports
}

proc outline {block} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_odb
set start_block [[$start_db getChip] getBlock]
lassign [cell_states $start_block] start_cells start_fillers
lassign [cell_states $block] final_cells final_fillers

set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $final_cells {
    if {![dict exists $start_cells $name]} { lappend added $name; continue }
    set before [dict get $start_cells $name]
    if {[lindex $before 0] ne [lindex $state 0]} { lappend resized $name }
    if {[lrange $before 1 end] ne [lrange $state 1 end]} { lappend moved $name }
}
dict for {name state} $start_cells {
    if {![dict exists $final_cells $name]} { lappend removed $name }
}
set fillers_gone 0
dict for {name state} $start_fillers {
    if {![dict exists $final_fillers $name] || [dict get $final_fillers $name] ne $state} { incr fillers_gone }
}
set fillers_new 0
dict for {name state} $final_fillers {
    if {![dict exists $start_fillers $name] || [dict get $start_fillers $name] ne $state} { incr fillers_new }
}

set errors {}
if {[port_shapes $start_block] ne [port_shapes $block]} { lappend errors "ports or pin shapes changed" }
if {[outline $start_block] ne [outline $block]} { lappend errors "die or core area changed" }
foreach name $resized {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isSequential]} { lappend errors "register $name resized" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend errors "clock cell $name resized" }
    }
}
if {[llength $moved]} { lappend errors "[llength $moved] start cells moved: [lrange $moved 0 9]" }
set clock_sinks {}
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
            lappend clock_sinks "$name on [$net getName] ([llength [net_loads $net]] loads)"
        } else {
            lappend errors "$name sits on clock net [$net getName]"
        }
    }
}
set changed [expr {[llength $added] + [llength $moved]}]
if {$changed > $max_changed} { lappend errors "$changed cells added or moved, over $max_changed" }

set kinds [dict create]
foreach name $added {
    dict incr kinds [[[$block findInst $name] getMaster] getName]
}
set report [open $report_dir/eco_cells.rpt w]
puts $report "start $start_odb"
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "cells_added_or_moved $changed"
puts $report "fillers_removed $fillers_gone"
puts $report "fillers_placed $fillers_new"
dict for {master count} $kinds { puts $report [format "  %-22s %d" $master $count] }
foreach line $clock_sinks { puts $report "clock sink $line" }
foreach name $resized { puts $report "resized $name [lindex [dict get $start_cells $name] 0] -> [lindex [dict get $final_cells $name] 0]" }
foreach name $removed { puts $report "removed $name" }
foreach error $errors { puts $report "ERROR $error" }
close $report
puts [exec cat $report_dir/eco_cells.rpt]
if {[llength $errors]} { fail "the ECO database breaks what stays frozen" }

# EXTRACTED TIMING
# Written after the database, since extraction drops the router's patches from it.
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/final.spef
