source flow/scripts/common.tcl
source flow/scripts/report.tcl
source flow/scripts/repair.tcl
source scripts/eco/eco_lib.tcl
set_thread_count [env_or ECO_THREADS 4]
proc estimate_parasitics_for_stage {} {}

set eco_name $::env(ECO_NAME)
set start_odb $::env(ECO_START_ODB)
set edit_file $::env(ECO_EDITS)
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
foreach file [list $start_odb $edit_file] {
    if {![file exists $file]} { fail "no file $file" }
}

read_kit
read_corners
read_db $start_odb
set ::clock_tree_built 1
read_constraints $sdc_func
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $repair_dont_use_cells
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# STATE BEFORE
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_signature $net]
}

set start_flops [tcl::mathop::+ {*}[lmap chain [trace_scan_chains] { llength [lindex $chain 0] }]]

# Fillers come out, so that the new cells find free sites. The finish stage fills again, and
# the filler placement puts the same cells back into every gap that no new cell takes.
remove_fillers
global_route -start_incremental

# EDIT PROCEDURES
set new_cells [dict create]
set new_registers [dict create]

proc find_named {kind name} {
    set block [ord::get_db_block]
    set candidates [list $name]
    if {![string match {*\\*} $name]} { lappend candidates [string map {[ \\[ ] \\]} $name] }
    foreach candidate $candidates {
        set object [expr {$kind eq "cell" ? [$block findInst $candidate] : [$block findNet $candidate]}]
        if {$object ne "NULL"} { return $object }
    }
    fail "edit: no $kind $name"
}

proc check_new_name {name} {
    if {![string match "${::eco_name}_*" $name]} { fail "edit: new name $name does not start with ${::eco_name}_" }
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} { fail "edit: $name exists" }
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { fail "edit: no cell $name" }
    return $master
}

proc eco_new_net {name} {
    check_new_name $name
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_new_cell {name master_name} {
    check_new_name $name
    set master [find_master $master_name]
    if {[$master isSequential]} { fail "edit: $name: $master_name is a register, use eco_new_register" }
    odb::dbInst_create [ord::get_db_block] $master $name
    dict set ::new_cells $name cell
}

# The flop is created as its scan twin at once; the twin has the plain flop's pins and more.
proc eco_new_register {name master_name reference} {
    check_new_name $name
    if {[dict exists $::scan_twin $master_name]} {
        set master_name [dict get $::scan_twin $master_name]
    } elseif {$master_name ni [dict values $::scan_twin]} {
        fail "edit: $name: $master_name has no scan twin"
    }
    set reference_inst [find_named cell $reference]
    if {![is_register $reference_inst]} { fail "edit: $name: $reference is not a register" }
    odb::dbInst_create [ord::get_db_block] [find_master $master_name] $name
    dict set ::new_cells $name register
    dict set ::new_registers $name [$reference_inst getName]
}

proc eco_pin {inst_name pin} {
    set iterm [[find_named cell $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { fail "edit: $inst_name has no pin $pin" }
    return $iterm
}

proc eco_connect {inst_name pin net_name} {
    set iterm [eco_pin $inst_name $pin]
    set net [find_named net $net_name]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc eco_disconnect {inst_name pin} {
    set iterm [eco_pin $inst_name $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
}

# A register that goes leaves its scan chain closed: what its output fed on the chain (the next
# scan input, a hold delay cell or scan_out) takes the register's own scan input instead.
set removed_registers 0
proc eco_remove_cell {name} {
    set inst [find_named cell $name]
    if {[[$inst getMaster] isBlock]} { fail "edit: $name is a macro" }
    if {[is_register $inst] && ![dict exists $::new_cells [$inst getName]]} {
        set scan_in [[$inst findITerm SCD] getNet]
        set output [[$inst findITerm Q] getNet]
        if {$scan_in ne "NULL" && $output ne "NULL"} {
            foreach iterm [net_loads $output] {
                set load [$iterm getInst]
                set on_chain [expr {[[$iterm getMTerm] getName] eq "SCD" && [is_register $load]}]
                if {!$on_chain && [regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} [[$load getMaster] getName]]} {
                    set on_chain [llength [scan_successors [[$load findITerm X] getNet]]]
                }
                if {$on_chain} {
                    $iterm disconnect
                    $iterm connect $scan_in
                }
            }
            foreach bterm [$output getBTerms] {
                if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
                    $bterm disconnect
                    $bterm connect $scan_in
                }
            }
        }
        incr ::removed_registers
    }
    dict unset ::new_cells [$inst getName]
    odb::dbInst_destroy $inst
}

# EDITS
source $edit_file
puts "edit file $edit_file: [dict size $new_cells] new cells, [dict size $new_registers] of them registers"

# REGISTER PINS
# Scan enable from the reference register, which placement may move to a leaf with room below.
# A reset pin that the edit leaves open gets a tie cell of its own, as synthesis gives every flop
# without reset.
set tie_master [find_master [lindex $tie_high 0]]
dict for {name reference} $new_registers {
    set inst [$block findInst $name]
    set reference_inst [$block findInst $reference]
    foreach pin {D Q} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} { fail "$name: pin $pin is left open" }
    }
    set enable [[$reference_inst findITerm SCE] getNet]
    [$inst findITerm SCE] connect $enable
    set reset [$inst findITerm RESET_B]
    if {[$reset getNet] eq "NULL"} {
        set tie [odb::dbInst_create $block $tie_master ${name}_reset_tie]
        set net [odb::dbNet_create $block ${name}_reset]
        [$tie findITerm [lindex $tie_high 1]] connect $net
        $reset connect $net
        dict set new_cells [$tie getName] tie
    }
    foreach pin {CLK SCD} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
            puts "$name: the edit's $pin connection is replaced by the stage's own"
            [$inst findITerm $pin] disconnect
        }
    }
}

dict for {name kind} $new_cells {
    if {$kind ne "cell"} continue
    foreach iterm [[$block findInst $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { fail "$name: pin [[$iterm getMTerm] getName] is left open" }
    }
}

# TARGETS
# Each new cell goes to the centre of the cells and ports that share its signal nets; cells that
# only meet other new cells follow once those have a place. A register's clock, scan and reset
# pins do not pull, since its leaf and chain are chosen after placement.
set skip_pins {CLK SCD SCE RESET_B}
set target [dict create]
for {set round 0} {$round < 8} {incr round} {
    set progress 0
    dict for {name kind} $new_cells {
        if {$kind eq "tie" || [dict exists $target $name]} continue
        set inst [$block findInst $name]
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {$kind eq "register" && [[$iterm getMTerm] getName] in $skip_pins} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_name eq $name} continue
                if {[dict exists $new_cells $other_name]} {
                    if {[dict exists $target $other_name]} { lappend points [dict get $target $other_name] }
                } else {
                    lappend points [inst_center $other_inst]
                }
            }
            foreach bterm [$net getBTerms] { lappend points [bterm_center $bterm] }
        }
        if {[llength $points]} {
            dict set target $name [centroid $points]
            incr progress
        }
    }
    if {!$progress} break
}
dict for {name kind} $new_cells {
    if {$kind ne "tie"} continue
    dict set target $name [dict get $target [string range $name 0 end-[string length _reset_tie]]]
}
dict for {name kind} $new_cells {
    if {![dict exists $target $name]} { fail "$name: no placed cell shares a net with it" }
    set inst [$block findInst $name]
    lassign [dict get $target $name] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# FANOUT
# A pin that the edit hangs on a buffered net already at the fanout limit moves to the nearest
# leaf of the same tree with room, such as a scan enable or reset leaf; on a net without a
# tree a buffer takes the new loads. The new loads are the new cells' pins, or, where the edit
# only rewires existing cells onto the net, those rewired pins.
proc fix_fanout {net} {
    set loads [net_loads $net]
    if {[llength $loads] <= $::max_fanout} { return 0 }
    set moved {}
    foreach iterm $loads {
        if {[dict exists $::new_cells [[$iterm getInst] getName]]} { lappend moved $iterm }
    }
    if {![llength $moved] && [dict exists $::nets_before [$net getName]]} {
        set before [dict get $::nets_before [$net getName]]
        foreach iterm $loads {
            if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $before} { lappend moved $iterm }
        }
    }
    if {![llength $moved]} { fail "[$net getName]: [llength $loads] loads and none of them new" }
    set root [tree_root $net]
    set driver [$net getFirstOutput]
    set tree [expr {$root ne $net || ($driver ne "NULL" && [tree_buffer_output [$driver getInst]] ne "NULL")}]
    # A port's input buffer counts as a tree of one net, which has no leaf with room when the
    # new loads bring it over the limit. They then go behind a buffer of their own.
    if {$tree && ![llength [leaves_with_room $root [inst_center [[lindex $moved 0] getInst]] 0]]} {
        set tree 0
    }
    if {$tree} {
        foreach iterm $moved {
            set point [inst_center [$iterm getInst]]
            set leaf [lindex [leaves_with_room $root $point 0] 0]
            if {$leaf eq ""} { fail "[$net getName]: no leaf of its tree has room" }
            $iterm disconnect
            $iterm connect [lindex $leaf 0]
            puts [format "fanout: %s/%s to %s (%d loads, %.1f um)" [[$iterm getInst] getName] \
                [[$iterm getMTerm] getName] [[lindex $leaf 0] getName] {*}[lrange $leaf 1 2]]
        }
    } else {
        # The buffer's own input stays on the net, so when the new loads alone are too few to
        # bring it back to the limit, the existing loads nearest to them join the buffer too.
        set point [centroid [lmap iterm $moved { inst_center [$iterm getInst] }]]
        set needed [expr {[llength $loads] - $::max_fanout + 1}]
        if {[llength $moved] < $needed} {
            set others {}
            foreach iterm $loads {
                if {$iterm in $moved || [[$iterm getMTerm] getName] eq "SCD"} continue
                lappend others [list $iterm [distance_um $point [inst_center [$iterm getInst]]]]
            }
            foreach item [lrange [lsort -real -index 1 $others] 0 [expr {$needed - [llength $moved] - 1}]] {
                lappend moved [lindex $item 0]
            }
            if {[llength $moved] < $needed} { fail "[$net getName]: too few loads can move behind a buffer" }
        }
        set pins [lmap iterm $moved { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
        set buffer_name ${::eco_name}_fanout_[llength [dict keys $::new_cells]]
        insert_buffer -buffer_cell $::port_buffer -load_pins $pins -buffer_name $buffer_name \
            -net_name ${buffer_name}_net -location [list [microns [lindex $point 0]] [microns [lindex $point 1]]]
        # insert_buffer adds a number to the name, so the buffer is found as the loads' new driver.
        set buffer_name [[[[[lindex $moved 0] getNet] getFirstOutput] getInst] getName]
        dict set ::new_cells $buffer_name buffer
        dict set ::target $buffer_name $point
        puts "fanout: [llength $moved] loads of [$net getName] behind $buffer_name"
    }
    return 1
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} continue
    fix_fanout $net
}

# LEGALIZE THE NEW CELLS ONLY
# Every other cell is locked. The padding that placement kept beside the readout, decision port
# and status crossing is not set here: that room is for these cells.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/eco_check_placement.rpt

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $cells_before $name] ne $state} { lappend moved $name }
}
if {[llength $moved]} { fail "[llength $moved] existing cells changed in legalization: [lrange $moved 0 9]" }
set report [open $report_dir/eco_cells_placed.rpt w]
dict for {name kind} $new_cells {
    set inst [$block findInst $name]
    set distance [distance_um [dict get $target $name] [inst_center $inst]]
    puts $report [format "%-40s %-8s %-20s (%.2f, %.2f) um, %.1f um from its target" $name $kind \
        [[$inst getMaster] getName] [microns [lindex [inst_center $inst] 0]] [microns [lindex [inst_center $inst] 1]] $distance]
}
close $report

# CLOCK LEAVES
# Each new flop hangs on the nearest leaf of its reference register's tree (same clock, same
# gate) that has fewer loads than the fanout limit.
set report [open $report_dir/eco_registers.rpt w]
dict for {name reference} $new_registers {
    set inst [$block findInst $name]
    set root [tree_root [[[$block findInst $reference] findITerm CLK] getNet]]
    set leaf [lindex [leaves_with_room $root [inst_center $inst] 1] 0]
    if {$leaf eq ""} { fail "$name: no leaf under [root_gate $root] has room" }
    lassign $leaf net loads distance
    [$inst findITerm CLK] connect $net
    puts $report [format "%s: clock leaf %s (%d loads before, %.1f um), gate %s, like %s" $name \
        [$net getName] $loads $distance [root_gate $root] $reference]
}

# SCAN CHAINS
# Each new flop goes into the chain of its clock domain that passes nearest, just ahead of the
# nearest flop of that chain, which then shifts from the new flop's output.
set chains [trace_scan_chains]
set lengths_before [lmap chain $chains { llength [lindex $chain 0] }]
dict for {name reference} $new_registers {
    set inst [$block findInst $name]
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    set best ""
    set index 0
    foreach chain $chains {
        set flops [lindex $chain 0]
        if {[clock_port [[[lindex $flops 0] findITerm CLK] getNet]] eq $domain} {
            foreach flop $flops {
                set distance [distance_um [inst_center $inst] [inst_center $flop]]
                if {$best eq "" || $distance < [lindex $best 2]} { set best [list $index $flop $distance] }
            }
        }
        incr index
    }
    if {$best eq ""} { fail "$name: no chain on $domain" }
    lassign $best index follower distance
    set scan_in [[$follower findITerm SCD] getNet]
    [$follower findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_in
    [$follower findITerm SCD] connect [[$inst findITerm Q] getNet]
    puts $report [format "%s: scan chain %d ahead of %s (%.1f um)" $name $index [$follower getName] $distance]
}
close $report
puts [exec cat $report_dir/eco_registers.rpt]

set chains [trace_scan_chains]
set index 0
foreach chain $chains before $lengths_before {
    lassign $chain flops ending
    if {$ending ne "closed"} { fail "scan chain $index is open after [llength $flops] flops" }
    if {[llength $flops] != $before} { puts "scan chain $index: $before flops, now [llength $flops]" }
    incr index
}
set total [tcl::mathop::+ {*}[lmap chain $chains { llength [lindex $chain 0] }]]
set expected [expr {$start_flops - $removed_registers + [dict size $new_registers]}]
if {$total != $expected} {
    fail "scan chains hold $total flops, $expected expected ($start_flops at the start, $removed_registers removed, [dict size $new_registers] added)"
}
write_chain_report $chains $report_dir/scan_chains.rpt

foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [net_loads $net]] <= $max_fanout} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
        fail "changed net $name has [llength [net_loads $net]] loads, over the limit of $max_fanout"
    }
}

# NETS TO ROUTE AGAIN
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]}]
    if {!$changed} continue
    lappend touched $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $new_cells] cells added, [llength $touched] nets to route"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $detail_end_iteration -verbose 1

set antennas [repair_route_antennas $report_dir/eco_drc.rpt $report_dir/eco_antenna.rpt]

rename_nets_apart_from_cells
write_db $eco_dir/eco_route.odb

set violations [count_router_violations $report_dir/eco_drc.rpt]

# Touched nets and new cells, for the timing check. The antenna repair's diodes count as new
# cells, since repair on a later round must be free to buffer the nets that they sit on.
set added_cells [dict keys $new_cells]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_filler $inst]} continue
    if {![dict exists $cells_before $name] && ![dict exists $new_cells $name]} { lappend added_cells $name }
}
set touch [open $eco_dir/eco_touched.tcl w]
puts $touch [list set eco_touched_nets [lmap net $touched { $net getName }]]
puts $touch [list set eco_new_cells $added_cells]
close $touch

set summary [open $report_dir/eco_route.rpt w]
puts $summary "cells_added [dict size $new_cells]"
puts $summary "registers_added [dict size $new_registers]"
puts $summary "nets_routed [llength $touched]"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
puts [exec cat $report_dir/eco_route.rpt]
if {$violations || $antennas} { fail "the ECO route left $violations router and $antennas antenna violations" }
