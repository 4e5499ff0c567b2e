source flow/settings.tcl
set_thread_count 2

# KIT AND DATABASE
read_db $::env(POWER_ODB)
read_liberty $cell_lib(typ)
foreach master $macro_masters {
    read_liberty [macro_view $master lib $macro_corner(typ)]
}
read_spef $::env(POWER_SPEF)
read_sdc $sdc_func
set_propagated_clock [all_clocks]

set out_dir $::env(POWER_DUMP_DIR)
file mkdir $out_dir
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

proc fail {message} {
    puts "POWER-DUMP-ERROR: $message"
    exit 1
}

# Routed length of a net in um, from the wire's path points. A via keeps the point, and a
# junction or short restarts from the point it names. One decoder serves every net, because
# deleting one from Tcl aborts OpenROAD with a double free.
set decoder [odb::dbWireDecoder]
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set decoder $::decoder
    $decoder begin $wire
    set total 0
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_VWIRE} {
            set previous {}
        } elseif {$op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
            set previous [lrange [$decoder getPoint] 0 1]
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                incr total [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        }
    }
    return [expr {double($total) / $::scale}]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc net_cap_ff {net} {
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} { return [list 0.0 0.0] }
    return [list [expr {[sta::Net_capacitance $sta_net $::scene max] * 1e15}] \
                 [expr {[sta::Net_wire_capacitance $sta_net $::scene max] * 1e15}]]
}

proc input_slew {inst pin} {
    set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
    if {$sta_pin eq ""} { return 0.0 }
    return [get_property $sta_pin slew_max]
}

# Names are written without the netlist's escapes, as the power and activity files give them.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc register_group {name} {
    regsub {\$.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

# CLOCK NETWORK
# Walked from each clock port through buffers, inverters, delay cells and clock gates. A clock
# gate passes CLK to GCLK; a buffer passes its one input to its output. Anything else that a
# clock net reaches is a sink, a register or macro clock pin, or an other load.
set tree_file [open $out_dir/tree.tsv w]
puts $tree_file [join {instance cell kind clock level driver fanout wire_um load_ff wire_ff input_slew_ns gate output_net} \t]
set sink_file [open $out_dir/registers.tsv w]
puts $sink_file [join {instance cell kind pin clock clock_net driver gate level} \t]

set gate_info [dict create]
set tree_count 0
set sink_count 0
set seen [dict create]
foreach clock {clk_core clk_reg} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} { fail "no port $clock" }
    set queue [list [list [$port getNet] 1 $clock none]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level driver gate
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set name [plain [$inst getName]]
            set master [$inst getMaster]
            set cell [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[dict exists $seen $name/$pin]} { fail "$name/$pin reached twice" }
            dict set seen $name/$pin 1
            set kind ""
            if {[$master isBlock]} {
                set kind macro
            } elseif {$cell eq $clock_gate_cell && $pin eq "CLK"} {
                set kind gate
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell -> kind]} {
                set kind [dict get {buf buffer inv inverter dlygate delay} $kind]
            } elseif {$pin in $clock_pin_names} {
                set kind register
            } else {
                set kind other
            }
            if {$kind in {macro register other}} {
                puts $sink_file [join [list $name $cell $kind $pin $clock [plain [$net getName]] $driver $gate $level] \t]
                incr sink_count
                continue
            }

            set out [output_net $inst]
            set fanout 0
            set length 0.0
            set caps {0.0 0.0}
            if {$out ne "NULL"} {
                set fanout [llength [loads_of $out]]
                set length [routed_length $out]
                set caps [net_cap_ff $out]
            }
            puts $tree_file [join [list $name $cell $kind $clock $level $driver $fanout \
                [format %.2f $length] [format %.3f [lindex $caps 0]] [format %.3f [lindex $caps 1]] \
                [format %.4f [input_slew $inst $pin]] $gate [expr {$out eq "NULL" ? "none" : [plain [$out getName]]}]] \t]
            incr tree_count
            if {$out eq "NULL"} continue
            set below_gate $gate
            if {$kind eq "gate"} {
                set enable [[$inst findITerm GATE] getNet]
                set test [[$inst findITerm SCE] getNet]
                dict set gate_info $name [list $clock $level $gate \
                    [expr {$enable eq "NULL" ? "none" : [plain [$enable getName]]}] \
                    [expr {$test eq "NULL" ? "none" : [plain [$test getName]]}]]
                set below_gate $name
            }
            lappend queue [list $out [expr {$level + 1}] $name $below_gate]
        }
    }
}
close $tree_file
close $sink_file
puts "clock network: $tree_count cells, $sink_count sinks"
if {!$tree_count || !$sink_count} { fail "empty clock network" }

# CLOCK GATES
# Registers and tree cells counted behind their nearest gate.
set registers [dict create]
set macros [dict create]
set groups [dict create]
set sink_in [open $out_dir/registers.tsv r]
gets $sink_in
while {[gets $sink_in line] >= 0} {
    lassign [split $line \t] name cell kind pin clock net driver gate level
    if {$gate eq "none"} continue
    if {$kind eq "macro"} {
        dict incr macros $gate
    } else {
        dict incr registers $gate
        dict set groups $gate [register_group $name] [expr {[dict exists $groups $gate [register_group $name]] ? [dict get $groups $gate [register_group $name]] + 1 : 1}]
    }
}
close $sink_in
set cells_below [dict create]
set tree_in [open $out_dir/tree.tsv r]
gets $tree_in
while {[gets $tree_in line] >= 0} {
    set gate [lindex [split $line \t] 11]
    if {$gate ne "none"} { dict incr cells_below $gate }
}
close $tree_in

set gate_file [open $out_dir/gates.tsv w]
puts $gate_file [join {gate clock level outer_gate enable_net test_net registers macros tree_cells register_groups} \t]
dict for {name info} $gate_info {
    set text {}
    if {[dict exists $groups $name]} {
        dict for {group count} [dict get $groups $name] { lappend text "$group*$count" }
    }
    puts $gate_file [join [concat [list $name] $info [list \
        [expr {[dict exists $registers $name] ? [dict get $registers $name] : 0}] \
        [expr {[dict exists $macros $name] ? [dict get $macros $name] : 0}] \
        [expr {[dict exists $cells_below $name] ? [dict get $cells_below $name] : 0}] \
        [join $text " "]]] \t]
}
close $gate_file
puts "clock gates: [dict size $gate_info]"

# HOLD DELAY CELLS
# Hold repair names its cells hold<N> and the scan-input repair scan_hold<N>. The SRAM clock
# lead uses delay cells too, on the clock tree.
set hold_file [open $out_dir/hold.tsv w]
puts $hold_file [join {instance cell origin on_clock_tree input_net output_net fanout wire_um load_ff} \t]
set hold_count 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set cell [[$inst getMaster] getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        set origin hold_repair
    } elseif {[regexp {^scan_hold[0-9]*$} $name]} {
        set origin scan_hold_repair
    } elseif {[string match sg13g2_dlygate* $cell]} {
        set origin [expr {[string match sram_clock_delay* $name] ? "sram_clock_lead" : "other"}]
    } else {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set out [output_net $inst]
    set caps [expr {$out eq "NULL" ? {0.0 0.0} : [net_cap_ff $out]}]
    puts $hold_file [join [list $name $cell $origin [dict exists $seen $name/A] \
        [expr {$input eq "NULL" ? "none" : [plain [$input getName]]}] \
        [expr {$out eq "NULL" ? "none" : [plain [$out getName]]}] \
        [expr {$out eq "NULL" ? 0 : [llength [loads_of $out]]}] \
        [format %.2f [expr {$out eq "NULL" ? 0.0 : [routed_length $out]}]] \
        [format %.3f [lindex $caps 0]]] \t]
    incr hold_count
}
close $hold_file
puts "delay and hold cells: $hold_count"

# CONNECTIVITY
# Every cell, every signal pin of each for the unit attribution of unnamed logic, and every
# signal net's routed length.
set cell_file [open $out_dir/cells.tsv w]
puts $cell_file [join {instance cell} \t]
foreach inst [$block getInsts] {
    puts $cell_file [join [list [plain [$inst getName]] [[$inst getMaster] getName]] \t]
}
close $cell_file

set pin_file [open $out_dir/pins.tsv w]
puts $pin_file [join {instance cell pin direction net} \t]
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        puts $pin_file [join [list [plain [$inst getName]] $cell [[$iterm getMTerm] getName] \
            [expr {[$iterm isOutputSignal] ? "output" : "input"}] [plain [$net getName]]] \t]
    }
}
close $pin_file

set net_file [open $out_dir/nets.tsv w]
puts $net_file [join {net type wire_um ports} \t]
set total 0.0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set length [routed_length $net]
    set total [expr {$total + $length}]
    set ports [lmap bterm [$net getBTerms] { plain [$bterm getName] }]
    puts $net_file [join [list [plain [$net getName]] [$net getSigType] [format %.2f $length] [join $ports " "]] \t]
}
close $net_file
puts [format "routed signal wire: %.0f um" $total]
