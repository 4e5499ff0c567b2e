proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set database [env_or PINS_ODB build/flow/final.odb]
set report_file [env_or PINS_REPORT build/handoff/pins.rpt]

if {![file exists $database]} {
    puts "PINS ERROR: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::scale}] }
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# SIDE AND OFFSET
# Offsets run from the die's south-west corner to the pin's centre: x on the north and south
# sides, y on the east and west sides.
proc side_of {x0 y0 x1 y1} {
    if {$y1 == $::die_y1} { return north }
    if {$y0 == $::die_y0} { return south }
    if {$x1 == $::die_x1} { return east }
    if {$x0 == $::die_x0} { return west }
    return inside
}

set signal_pins {}
set supply_boxes {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set kind [$bterm getSigType]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$kind in {POWER GROUND}} {
        dict set supply_boxes $name $boxes
        continue
    }
    if {![llength $boxes]} {
        lappend signal_pins [list none 0.0 - $name [$bterm getIoType]]
        continue
    }
    lassign [lindex $boxes 0] layer x0 y0 x1 y1
    set side [side_of $x0 $y0 $x1 $y1]
    if {$side in {north south}} {
        set offset [um [expr {($x0 + $x1) / 2.0 - $die_x0}]]
    } else {
        set offset [um [expr {($y0 + $y1) / 2.0 - $die_y0}]]
    }
    lappend signal_pins [list $side $offset $layer $name [$bterm getIoType]]
}

# PORT GROUPS BY SIDE
# A bus is one group; its bit range, layers and offset span are given.
set sides {north east south west inside none}
set groups {}
foreach pin $signal_pins {
    lassign $pin side offset layer name direction
    set bit ""
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { set base $name }
    set key [list $side $base]
    if {![dict exists $groups $key]} {
        dict set groups $key [dict create bits {} layers {} low $offset high $offset direction $direction]
    }
    dict with groups $key {
        if {$bit ne ""} { lappend bits $bit }
        if {$layer ni $layers} { lappend layers $layer }
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
    }
}

set lines {}
lappend lines "database $database"
lappend lines "sha256   [lindex [exec sha256sum $database] 0]"
lappend lines [format "die      %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
lappend lines ""
lappend lines "SIGNAL PINS BY SIDE"
lappend lines [format "%-6s %-14s %-4s %6s %-8s %-16s %10s %10s" side port dir bits range layers "from (um)" "to (um)"]
foreach side $sides {
    set rows {}
    dict for {key group} $groups {
        lassign $key group_side base
        if {$group_side ne $side} continue
        set bits [dict get $group bits]
        if {[llength $bits]} {
            set sorted [lsort -integer $bits]
            set range "\[[lindex $sorted end]:[lindex $sorted 0]\]"
            set width [llength $bits]
        } else {
            set range -
            set width 1
        }
        set direction [dict get {INPUT in OUTPUT out INOUT inout} [dict get $group direction]]
        lappend rows [list [dict get $group low] [format "%-6s %-14s %-4s %6d %-8s %-16s %10.2f %10.2f" \
            $side $base $direction $width $range [join [lsort [dict get $group layers]] ,] \
            [dict get $group low] [dict get $group high]]]
    }
    foreach row [lsort -real -index 0 $rows] { lappend lines [lindex $row 1] }
}

lappend lines ""
lappend lines "PIN COUNT BY SIDE AND LAYER"
set counts {}
foreach pin $signal_pins {
    lassign $pin side offset layer
    dict incr counts [list $side $layer]
}
foreach side $sides {
    set total 0
    set parts {}
    foreach key [lsort [dict keys $counts]] {
        if {[lindex $key 0] ne $side} continue
        lappend parts "[lindex $key 1] [dict get $counts $key]"
        incr total [dict get $counts $key]
    }
    if {$total} { lappend lines [format "%-6s %4d  %s" $side $total [join $parts {, }]] }
}
lappend lines [format "%-6s %4d" all [llength $signal_pins]]

# SUPPLY PINS
# Straps of one layer and width are cut into runs at gaps wider than their pitch. Each run
# gives its count, pitch, first and last centre, and extent along the straps.
lappend lines ""
lappend lines "SUPPLY PINS"
lappend lines [format "%-4s %-10s %-10s %6s %6s %8s %10s %10s %10s %10s" \
    net layer direction width shapes pitch "first" "last" "from" "to"]
dict for {net boxes} $supply_boxes {
    set kinds {}
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$y1 - $y0 >= $x1 - $x0} {
            set key [list $layer vertical [format %.2f [um [expr {$x1 - $x0}]]]]
            dict lappend kinds $key [list [um [expr {($x0 + $x1) / 2.0}]] [um $y0] [um $y1]]
        } else {
            set key [list $layer horizontal [format %.2f [um [expr {$y1 - $y0}]]]]
            dict lappend kinds $key [list [um [expr {($y0 + $y1) / 2.0}]] [um $x0] [um $x1]]
        }
    }
    foreach key [lsort [dict keys $kinds]] {
        set straps [lsort -real -index 0 [dict get $kinds $key]]
        set gaps {}
        for {set i 1} {$i < [llength $straps]} {incr i} {
            lappend gaps [expr {[lindex $straps $i 0] - [lindex $straps [expr {$i - 1}] 0]}]
        }
        set pitch [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : 0.0}]
        set runs {}
        set run {}
        foreach strap $straps {
            if {[llength $run] && [lindex $strap 0] - [lindex $run end 0] > 1.5 * $pitch} {
                lappend runs $run
                set run {}
            }
            lappend run $strap
        }
        lappend runs $run
        foreach run $runs {
            set pitch [expr {[llength $run] > 1 ? [lindex $run 1 0] - [lindex $run 0 0] : 0.0}]
            set from [tcl::mathfunc::min {*}[lmap strap $run { lindex $strap 1 }]]
            set to [tcl::mathfunc::max {*}[lmap strap $run { lindex $strap 2 }]]
            lappend lines [format "%-4s %-10s %-10s %6s %6d %8.2f %10.2f %10.2f %10.2f %10.2f" \
                $net [lindex $key 0] [lindex $key 1] [lindex $key 2] [llength $run] $pitch \
                [lindex $run 0 0] [lindex $run end 0] $from $to]
        }
    }
}

# EVERY SIGNAL PIN
lappend lines ""
lappend lines "SIGNAL PINS"
lappend lines [format "%-6s %10s %-8s %-4s %s" side "offset" layer dir port]
set order [dict create north 0 east 1 south 2 west 3 inside 4 none 5]
set keyed {}
foreach pin $signal_pins {
    lassign $pin side offset layer name direction
    lappend keyed [list [dict get $order $side] $offset $side $layer $name [dict get {INPUT in OUTPUT out INOUT inout} $direction]]
}
foreach pin [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lassign $pin rank offset side layer name direction
    lappend lines [format "%-6s %10.3f %-8s %-4s %s" $side $offset $layer $direction $name]
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join [lrange $lines 0 [expr {[lsearch -exact $lines "SIGNAL PINS"] - 1}]] \n]
puts "pins: [llength $signal_pins] signal pins written to $report_file"
