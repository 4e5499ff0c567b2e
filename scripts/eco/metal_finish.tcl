source flow/scripts/common.tcl
source scripts/eco/eco_lib.tcl

set eco_dir $::env(ECO_DIR)
set start_odb $::env(ECO_START_ODB)
set report_dir $eco_dir/reports
read_kit
read_def $eco_dir/final.def
set block [ord::get_db_block]

# FINAL DATABASE
write_db $eco_dir/final.odb
write_verilog $eco_dir/final.v

# AGAINST THE START
# Every cell, filler included, keeps its master, place and orientation; ports and outline stay.
proc cell_states {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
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
    return [lsort -stride 2 -index 0 $ports]
}

proc outline {block} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_odb
set start_block [[$start_db getChip] getBlock]
set start_cells [cell_states $start_block]
set final_cells [cell_states $block]
set added 0
set removed 0
set changed 0
dict for {name state} $final_cells {
    if {![dict exists $start_cells $name]} { incr added } elseif {[dict get $start_cells $name] ne $state} { incr changed }
}
dict for {name state} $start_cells {
    if {![dict exists $final_cells $name]} { incr removed }
}
# A spare gate is in use when its output drives a net, and a spare flop when its data input
# has left the tie cells.
set spares_used 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
    set data [$inst findITerm D]
    if {$data ne "NULL"} {
        if {[$data getNet] ne "NULL" && ![string match *_tie_*_net [[$data getNet] getName]]} { incr spares_used }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr spares_used }
    }
}
set report [open $report_dir/eco_cells.rpt w]
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_moved_or_resized $changed"
puts $report "spare_cells_used $spares_used"
puts $report "ports_unchanged [expr {[port_shapes $block] eq [port_shapes $start_block]}]"
puts $report "outline_unchanged [expr {[outline $block] eq [outline $start_block]}]"
close $report
if {$added || $removed || $changed} { fail "$added cells added, $removed removed, $changed moved or resized" }
if {[port_shapes $block] ne [port_shapes $start_block] || [outline $block] ne [outline $start_block]} {
    fail "ports or outline changed"
}
