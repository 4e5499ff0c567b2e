source flow/scripts/common.tcl

read_kit
read_corners
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# AREA
# The core holds the cells as global placement leaves them, after the scan swap and with the
# buffers and resizing of timing-driven placement, and the macros.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twin [$master getName]]]
        set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}
# A level that shares ties counts one tie cell for each group of tie_share_fanout loads, and a
# level with spare cells counts their sets and the ties of their inputs.
set tie_saving 0.0
if {[info exists tie_share_fanout]} {
    foreach name [list [lindex $tie_high 0] [lindex $tie_low 0]] {
        set master [$db findMaster $name]
        set pin [output_pin $master]
        set ties 0
        set loads 0
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master} continue
            incr ties
            foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
        }
        set shared [expr {($loads + $tie_share_fanout - 1) / $tie_share_fanout}]
        set tie_saving [expr {$tie_saving + ($ties - $shared) * [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set cell_area [expr {$cell_area - $tie_saving}]
}
set spare_area 0.0
if {[info exists spare_groups]} {
    set set_area 0.0
    set set_inputs 0
    foreach {kind number} $spare_kinds {
        set master [$db findMaster $kind]
        set set_area [expr {$set_area + $number * [microns [$master getWidth]] * [microns [$master getHeight]]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni [concat $clock_pin_names SCE SCD]} {
                incr set_inputs $number
            }
        }
    }
    set tie [$db findMaster [lindex $tie_low 0]]
    set tie_area [expr {[microns [$tie getWidth]] * [microns [$tie getHeight]]}]
    foreach {group pattern sets clock} $spare_groups {
        set ties [expr {($sets * $set_inputs + $max_fanout - 1) / $max_fanout}]
        set spare_area [expr {$spare_area + $sets * $set_area + $ties * $tie_area}]
    }
    set cell_area [expr {$cell_area + $spare_area}]
}
if {[llength $fixed_die]} {
    # The outline fixed at RTL freeze. Its core must still be whole rows and sites.
    lassign $fixed_die die_width die_height
    set core_height [expr {$die_height - 2 * $core_margin_y}]
    set core_width [expr {$die_width - 2 * $core_margin_x}]
    foreach {length unit what} [list $core_height $row_height rows $core_width $site_width sites] {
        if {abs($length / $unit - round($length / $unit)) > 1e-6} { fail "the fixed outline's core is not whole $what" }
    }
} else {
    set core_area [expr {(($cell_area + $scan_area) * $placement_growth + $macro_area) / $target_utilization}]

    # The die is 3:2. Its height solves (1.5 h - 2 mx) (h - 2 my) = core area, then both sides
    # snap to whole rows and sites.
    set b [expr {3.0 * $core_margin_y + 2.0 * $core_margin_x}]
    set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_area}]
    set die_height [expr {($b + sqrt($b * $b - 6.0 * $c)) / 3.0}]
    set core_height [expr {round(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
    set die_height [expr {$core_height + 2 * $core_margin_y}]
    set core_width [expr {round(($aspect_ratio * $die_height - 2 * $core_margin_x) / $site_width) * $site_width}]
    set die_width [expr {$core_width + 2 * $core_margin_x}]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS BY ROLE
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

proc find_role {role} {
    lassign [dict get $::macro_roles $role] master pattern count
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp -nocase $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    set found [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
    if {[llength $found] != $count} {
        fail "$role: [llength $found] instances of $master match '$pattern', $count expected"
    }
    return $found
}

proc snap {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}

proc put_macro {inst x y orient} {
    set x [snap $x $::core_x0 $::site_width]
    set y [snap $y $::core_y0 $::row_height]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc size_of {inst orient} {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {$orient in {R90 R270 MXR90 MYR90}} { return [list $height $width] }
    return [list $width $height]
}

set placed {}
set strip_gaps {}

# north strip, flush with the core's north-east corner
set response [find_role response]
set orient [lindex [dict get $macro_roles response] 4]
lassign [size_of [lindex $response 0] $orient] width height
set count [llength $response]
set x [expr {$core_x1 - $count * $width - ($count - 1) * $strip_channel}]
set north_y [expr {$core_y1 - $height}]
set north_x0 $x
set previous {}
foreach inst $response {
    set box [put_macro $inst $x $north_y $orient]
    dict set placed [$inst getName] $box
    if {$previous ne ""} { lappend strip_gaps [list [lindex $previous 2] [lindex $box 1] [lindex $box 0] [lindex $box 3]] }
    set previous $box
    set x [expr {[lindex $box 2] + $strip_channel}]
}
set north_y [lindex $box 1]

# west column
set header [find_role header]
set orient [lindex [dict get $macro_roles header] 4]
lassign [size_of [lindex $header 0] $orient] header_width header_height
set lower [put_macro [lindex $header 0] $core_x0 $core_y0 $orient]
set upper [put_macro [lindex $header 1] $core_x0 [expr {[lindex $lower 3] + $west_column_gap}] $orient]
dict set placed [[lindex $header 0] getName] $lower
dict set placed [[lindex $header 1] getName] $upper

# south strip, west to east
set x [expr {[lindex $lower 2] + $west_channel}]
set previous {}
foreach role $south_strip_order {
    set orient [lindex [dict get $macro_roles $role] 4]
    foreach inst [find_role $role] {
        set box [put_macro $inst $x $core_y0 $orient]
        dict set placed [$inst getName] $box
        if {$previous ne ""} { lappend strip_gaps [list [lindex $previous 2] [lindex $box 1] [lindex $box 0] [lindex $box 3]] }
        set previous $box
        set x [expr {[lindex $box 2] + $strip_channel}]
    }
}
set south_x1 [lindex $box 2]

# east edge, below the soft-bit window
set taps [find_role taps]
set orient [lindex [dict get $macro_roles taps] 4]
lassign [size_of [lindex $taps 0] $orient] width height
set table [put_macro [lindex $taps 0] [expr {$core_x1 - $width}] [expr {$north_y - $sb_out_window - $height}] $orient]
dict set placed [[lindex $taps 0] getName] $table

check_macros
if {[lindex $upper 3] + $macro_halo > $north_y - $macro_halo - $corridor_height} {
    fail "the west column reaches into the soft-bit corridor"
}
if {[lindex $table 1] < $core_y0 + 2 * $macro_halo} {
    fail "the tap table leaves no rows in the south-east corner"
}
if {$south_x1 + $macro_halo > [lindex $table 0]} {
    fail "the south strip runs under the tap table"
}

# ROWS AND KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Channels inside a strip carry only routing, because cells there would choke the pin escape.
foreach gap $strip_gaps {
    lassign $gap x0 y0 x1 y1
    odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# SOFT-BIT CORRIDOR
# The bus registers are fenced into the rows below the north strip, from edge to edge. The
# region is inclusive, so other cells may share it. The placer then puts the entry register
# by the west pins, the exit register by the east pins and the middle register between.
set corridor_y0 [expr {$north_y - $macro_halo - $corridor_height}]
set corridor_y1 [expr {$north_y - $macro_halo}]
set region [odb::dbRegion_create $block soft_bit_corridor]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $core_x0] [dbu $corridor_y0] [dbu $core_x1] [dbu $corridor_y1]
set group [odb::dbGroup_create $region soft_bit_corridor]
set members 0
foreach inst [$block getInsts] {
    foreach pattern $corridor_cells {
        if {[string match $pattern [$inst getName]]} { $group addInst $inst; incr members; break }
    }
}
if {!$members} { fail "no cell matches the corridor patterns $corridor_cells" }
puts "soft-bit corridor: $members cells"

# PINS
set regions [dict create \
    header_gap    [list [lindex $lower 3] [lindex $upper 1]] \
    corridor_west [list [expr {max([lindex $upper 3], $corridor_y0 - $corridor_height)}] $north_y] \
    above_taps    [list [lindex $table 3] $north_y] \
    west_of_strip [list $core_x0 $north_x0] \
    east_of_strip [list $south_x1 $core_x1]]

foreach {group patterns edge region} $pin_groups {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    if {![llength $names]} { fail "pin group $group matches no port" }
    lassign [dict get $regions $region] from to
    set from [format %.2f [expr {$from + 2.0}]]
    set to [format %.2f [expr {$to - 2.0}]]
    set side [dict get {north top south bottom east right west left} $edge]
    set_io_pin_constraint -pin_names $names -region $side:$from-$to
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance $pin_min_distance

# REPORT
set report [open $report_dir/floorplan.rpt w]
puts $report [format "standard cells      %12.1f um2" $cell_area]
if {[info exists tie_share_fanout]} { puts $report [format "shared ties saving  %12.1f um2, not in the standard cells" $tie_saving] }
if {[info exists spare_groups]} { puts $report [format "spare cells         %12.1f um2, in the standard cells" $spare_area] }
puts $report [format "scan swap           %12.1f um2" $scan_area]
puts $report [format "placement growth    %12.1f um2" [expr {($cell_area + $scan_area) * ($placement_growth - 1)}]]
puts $report [format "macros              %12.1f um2" $macro_area]
puts $report [format "core                %9.2f x %.2f um (%.1f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "die                 %9.2f x %.2f um" $die_width $die_height]
puts $report [format "utilization         %12.2f %% expected at global placement" [expr {100.0 * (($cell_area + $scan_area) * $placement_growth + $macro_area) / ($core_width * $core_height)}]]
dict for {name box} $placed {
    set inst [$block findInst $name]
    puts $report [format "%-40s %-4s %9.2f %9.2f %9.2f %9.2f" $name [$inst getOrient] {*}$box]
}
close $report
puts [exec cat $report_dir/floorplan.rpt]

write_db $build_dir/floorplan.odb
