source flow/scripts/common.tcl
source scripts/eco/eco_lib.tcl

set eco_dir $::env(ECO_DIR)
set top_layer [env_or ECO_TOP_LAYER Metal3]
read_kit
read_def $eco_dir/patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_thread_count [env_or ECO_THREADS 8]

set changed [dict create]
set gained [dict create]
set handle [open $eco_dir/changed_nets.txt]
foreach line [split [string trim [read $handle]] \n] {
    set fields [split $line \t]
    lassign $fields name kind
    if {$kind eq "removed"} continue
    dict set changed $name $kind
    if {$kind eq "grown"} { dict set gained $name [lrange $fields 2 end] }
}
close $handle

# HELD WIRES
# Every other net becomes a special net whose wires are special wires of the same shapes, so
# that the router takes them as fixed and routes the changed nets alone.
proc wire_shapes {wire} {
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes {}
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend shapes [list via $via [$point getX] [$point getY]]
            } else {
                lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# The wire iterator leaves out the patches that the router added for minimum area (RECT in the
# DEF), so they are read from the DEF and held too.
set patches [dict create]
foreach line [split [exec python3 scripts/eco/metal_splice.py --patches $eco_dir/patched.def] \n] {
    lassign [split $line \t] name layer x0 y0 x1 y1
    dict lappend patches $name [list wire [$tech findLayer $layer] $x0 $y0 $x1 $y1]
}

proc hold_shapes {net shapes} {
    if {[dict exists $::patches [$net getName]]} { lappend shapes {*}[dict get $::patches [$net getName]] }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            lassign $shape kind layer x0 y0 x1 y1
            odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}

# Distance from a point to a rectangle, in database units.
proc rect_distance {point shape} {
    lassign $point x y
    lassign $shape kind layer x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    return [expr {hypot($dx, $dy)}]
}

set held 0
set branch_report {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set wire [$net getWire]
    if {[dict exists $changed $name] && [dict get $changed $name] ne "grown"} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        continue
    }
    if {$wire eq "NULL"} continue
    set shapes [wire_shapes $wire]
    if {![dict exists $changed $name]} {
        hold_shapes $net $shapes
        incr held
        continue
    }

    # BRANCHES
    # A net that gained pins keeps its wire. Its new pins form a branch net whose other end is a
    # pin laid over the old wire's Metal2 and Metal3 segments near them, so that the branch's
    # route lands on one of those. The segments are left out of the held shapes for the route only.
    set new_pins {}
    foreach iterm [$net getITerms] {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in [dict get $gained $name]} { lappend new_pins $iterm }
    }
    set centre [centroid [lmap iterm $new_pins { inst_center [$iterm getInst] }]]
    set segments {}
    foreach shape $shapes {
        lassign $shape kind layer x0 y0 x1 y1
        if {$kind ne "wire" || [$layer getName] ni {Metal2 Metal3}} continue
        if {max($x1 - $x0, $y1 - $y0) < [dbu 1.0]} continue
        lappend segments [list [rect_distance $centre $shape] $shape]
    }
    if {![llength $segments]} { fail "branch of $name: no Metal2 or Metal3 segment of 1 um" }
    set segments [lsort -real -index 0 $segments]
    set reach [expr {[lindex $segments 0 0] + [dbu 20.0]}]
    set anchors [lmap item $segments { expr {[lindex $item 0] <= $reach ? [lindex $item 1] : [continue]} }]
    hold_shapes $net [lmap shape $shapes { expr {$shape in $anchors ? [continue] : $shape} }]
    set branch [odb::dbNet_create $block ${name}__branch]
    foreach iterm $new_pins {
        $iterm disconnect
        $iterm connect $branch
    }
    set bterm [odb::dbBTerm_create $branch ${name}__branch]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    foreach anchor $anchors {
        lassign $anchor kind layer x0 y0 x1 y1
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus FIRM
    lappend branch_report [join [list $name ${name}__branch [llength $anchors] [format %.1f [microns [lindex $segments 0 0]]]] \t]
}
set handle [open $eco_dir/branches.txt w]
puts $handle [join $branch_report \n]
close $handle
puts "held nets: $held, changed nets: [dict size $changed]"

# ROUTE
set_routing_layers -signal Metal1-$top_layer
global_route -verbose
detailed_route -output_drc $eco_dir/reports/route_drc.rpt -verbose 1

write_def $eco_dir/routed_changed.def
