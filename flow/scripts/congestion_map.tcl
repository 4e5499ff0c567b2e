source flow/scripts/common.tcl
# Four threads, so that the map can be made beside a running stage.
set_thread_count 4

read_kit
read_corners
read_db $::env(CONGESTION_ODB)
set ::clock_tree_built 1
read_constraints $sdc_func
source $rc_script

# GLOBAL ROUTE
# The global route stage's layers and adjustments on the clock-tree database, without the SRAM
# input diodes that the stage places first. Overflow is allowed, so that an attempt that
# overflows gets its map too.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $grt_congestion_iterations -verbose

# ROUTED TRACKS PER GCELL
set tech [ord::get_db_tech]
set layers {}
set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
for {set level [[$tech findLayer $min_routing_layer] getRoutingLevel]} {$level <= $top} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach layer $layers {
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set routed([$layer getName],$x,$y) [expr {int([$grid getUsage $layer $x $y])}]
        }
    }
}

# BLOCKED TRACKS PER GCELL
# The grid counts the tracks lost to macros, straps and the layer adjustments as used. A second
# route with every signal net removed leaves only those, and they are taken off both capacity
# and usage. The database is never written.
# A net on a port keeps the port and loses only its cell pins. Destroying the net would destroy
# the port too, while the clocks read from the SDC still point at it, and the second route's
# clock search would then read the freed port ([CRITICAL ORD-2008] or a crash).
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
    } else {
        odb::dbNet_destroy $net
    }
}
global_route -allow_congestion
set grid [$block getGCellGrid]

# GCELL TABLE
# Tracks per GCell, by layer and summed by direction. Along the SRAM pin edges the router
# reopens blocked Metal2 tracks for pin access only while the nets exist, so those GCells read
# as blocked on Metal2 and their few wires there are not counted.
proc tally {key capacity usage} {
    if {![info exists ::total($key)]} { set ::total($key) {0 0 0.0 0 0} }
    lassign $::total($key) capacity_sum usage_sum peak over_85 over_100
    if {$capacity > 0} {
        set ratio [expr {double($usage) / $capacity}]
        set peak [expr {max($peak, $ratio)}]
        if {$ratio > 0.85} { incr over_85 }
        if {$ratio > 1.0} { incr over_100 }
    }
    set ::total($key) [list [expr {$capacity_sum + $capacity}] [expr {$usage_sum + $usage}] $peak $over_85 $over_100]
}

set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set header {x_min y_min x_max y_max}
foreach layer $layers {
    lappend header [$layer getName]_capacity [$layer getName]_usage
}
lappend header horizontal_capacity horizontal_usage vertical_capacity vertical_usage
set table [open $::env(CONGESTION_CSV) w]
puts $table [join $header ,]
for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
        set row {}
        foreach coordinate [list [lindex $xs $x] [lindex $ys $y] [lindex $xs $x+1] [lindex $ys $y+1]] {
            lappend row [format %.2f [microns $coordinate]]
        }
        set direction_capacity [dict create HORIZONTAL 0 VERTICAL 0]
        set direction_usage [dict create HORIZONTAL 0 VERTICAL 0]
        foreach layer $layers {
            set blocked [expr {int([$grid getUsage $layer $x $y])}]
            set capacity [expr {int([$grid getCapacity $layer $x $y]) - $blocked}]
            set usage [expr {max($routed([$layer getName],$x,$y) - $blocked, 0)}]
            lappend row $capacity $usage
            tally [$layer getName] $capacity $usage
            dict incr direction_capacity [$layer getDirection] $capacity
            dict incr direction_usage [$layer getDirection] $usage
        }
        foreach direction {HORIZONTAL VERTICAL} {
            set capacity [dict get $direction_capacity $direction]
            set usage [dict get $direction_usage $direction]
            lappend row $capacity $usage
            tally [string tolower $direction] $capacity $usage
        }
        puts $table [join $row ,]
    }
}
close $table

# DIE AND MACRO OUTLINES
set outlines [open [file rootname $::env(CONGESTION_CSV)]_outlines.csv w]
puts $outlines "kind,name,x_min,y_min,x_max,y_max"
set boxes [list [list die [$block getName] $die]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend boxes [list macro [$inst getName] [$inst getBBox]]
    }
}
foreach entry $boxes {
    lassign $entry kind name box
    set row [list $kind $name]
    foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend row [format %.2f [microns $coordinate]]
    }
    puts $outlines [join $row ,]
}
close $outlines

# SUMMARY
puts "GCells: $columns x $rows"
puts [format "%-10s %9s %9s %8s %8s %9s %10s" layer capacity usage mean% max% "over 85%" "over 100%"]
foreach key [concat [lmap layer $layers { $layer getName }] horizontal vertical] {
    lassign $total($key) capacity_sum usage_sum peak over_85 over_100
    set mean [expr {$capacity_sum ? 100.0 * $usage_sum / $capacity_sum : 0.0}]
    puts [format "%-10s %9d %9d %8.1f %8.1f %9d %10d" $key $capacity_sum $usage_sum $mean \
        [expr {100.0 * $peak}] $over_85 $over_100]
}
