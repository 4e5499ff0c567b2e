source flow/settings.tcl
if {[info exists ::env(FLOORPLAN_CHECK_SETTINGS)] && $::env(FLOORPLAN_CHECK_SETTINGS) ne ""} {
    source $::env(FLOORPLAN_CHECK_SETTINGS)
}
set database $build_dir/global_place.odb
if {[info exists ::env(FLOORPLAN_CHECK_DB)] && $::env(FLOORPLAN_CHECK_DB) ne ""} {
    set database $::env(FLOORPLAN_CHECK_DB)
}

# TARGETS
set utilization_target 46.0
set utilization_margin 2.0                  ;# points, at global placement
set pin_facing {response south clean north decision north header east taps west}
set chain_target {clk_core 8 clk_reg 1}
set signal_top Metal5
set supply_top TopMetal1
set empty_layer TopMetal2
# A derivative level's targets, beside its settings in flow/variants.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source flow/variants/$::env(FLOW_VARIANT)_targets.tcl
}

set failures 0
proc verdict {ok what} {
    if {$ok} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr ::failures
    }
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::scale}] }
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
    [format "utilization %.2f %% within %.1f +- %.1f" $utilization $utilization_target $utilization_margin]
verdict [expr {abs(100.0 * $target_utilization - $utilization_target) < 1e-6}] "settings aim at $utilization_target %"
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - 1.5) < 0.005}] [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]

# MACROS
# A master's pins all sit on one edge. Which edge they face follows from the orientation.
proc facing {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($dx) > abs($dy)} { return [expr {$dx > 0 ? "east" : "west"}] }
    return [expr {$dy > 0 ? "north" : "south"}]
}

proc turned {orient side} {
    set turns {R0 {north north south south east east west west} MX {north south south north east east west west}
               R90 {north west south east east north west south} R270 {north east south west east south west north}
               R180 {north south south north east west west east} MY {north north south south east west west east}}
    return [dict get [dict get $turns $orient] $side]
}

dict for {role entry} $macro_roles {
    lassign $entry master pattern count place orient
    set want [dict get $pin_facing $role]
    verdict [expr {[turned $orient south] eq $want}] "settings turn the $role macros' pins $want ($orient)"
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp -nocase $pattern [$inst getName]]} { lappend found $inst }
    }
    verdict [expr {[llength $found] == $count}] "$count $role macros found"
    foreach inst $found {
        verdict [expr {[$inst getOrient] eq $orient && [facing $inst] eq $want && [$inst isFixed]}] \
            "[$inst getName] placed [$inst getOrient], fixed, pins facing [facing $inst]"
    }
}

# KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set intruders 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        set halo [expr {round(($macro_halo - 0.01) * $scale)}]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "no row within the $macro_halo um halo of a macro ($intruders found)"

set hard 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] in {0 100 0.0 100.0}} { incr hard }
}
set gaps 0
dict for {role entry} $macro_roles {
    if {[lindex $entry 3] in {north south}} { incr gaps [lindex $entry 2] }
}
incr gaps -2
verdict [expr {$hard >= $gaps}] "$hard hard blockages over the $gaps strip channels"

# The corridor spans the core below the north strip, no macro lies under it, and the soft-bit
# registers sit in it.
set region [$block findRegion soft_bit_corridor]
set corridor_ok 0
set outside 0
set members 0
if {$region ne "NULL"} {
    set box [lindex [$region getBoundaries] 0]
    set corridor_ok [expr {[$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]}]
    foreach inst $macros {
        set macro [$inst getBBox]
        if {[$macro yMin] < [$box yMax] && [$box yMin] < [$macro yMax]} { set corridor_ok 0 }
    }
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            set cell [$inst getBBox]
            if {[$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} { incr outside }
        }
    }
}
verdict [expr {$corridor_ok && $members > 0 && $outside == 0}] "soft-bit corridor edge to edge, clear of macros, holding $members cells ($outside outside)"

# PINS
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set wrong {}
set layers_wrong {}
foreach {group patterns edge region} $pin_groups {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {![string match $pattern [$bterm getName]]} continue
            if {[edge_of $bterm] ne $edge} { lappend wrong "[$bterm getName] on [edge_of $bterm], $edge wanted" }
            break
        }
    }
}
set layer_names {}
foreach layer [$tech getLayers] { if {[$layer getType] eq "ROUTING"} { lappend layer_names [$layer getName] } }
set signal_layers [lrange $layer_names [lsearch $layer_names Metal2] [lsearch $layer_names $signal_top]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $signal_layers} { lappend layers_wrong "[$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
verdict [expr {![llength $wrong]}] "signal pins on their planned edges [lrange $wrong 0 5]"
verdict [expr {![llength $layers_wrong]}] "signal pins on $signal_layers [lrange $layers_wrong 0 5]"

# SUPPLY AND LAYERS
set supply_wrong 0
set empty_used 0
foreach name [list $supply_power $supply_ground] {
    set net [$block findNet $name]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_top} { incr supply_wrong }
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set layers [list [[[$box getTechVia] getTopLayer] getName]] } else { set layers [list [[$via getTopLayer] getName]] }
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {$empty_layer in $layers} { incr empty_used }
        }
    }
    foreach wire [list [$net getWire]] {
        if {$wire eq "NULL"} continue
        set above 0
        foreach shape [$wire getShapes] {
            if {[lsearch $layer_names [[$shape getTechLayer] getName]] > [lsearch $layer_names $signal_top]} { incr above }
        }
        if {$above} { incr empty_used }
    }
}
verdict [expr {$supply_wrong == 0}] "supply pins only on $supply_top"
verdict [expr {$empty_used == 0}] "nothing drawn on $empty_layer, no signal wire above $signal_top"
verdict [expr {$max_routing_layer eq $signal_top && $min_routing_layer in $signal_layers}] \
    "the flow routes signals on $min_routing_layer to $max_routing_layer"

# SCAN CHAINS
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The scan inputs that a net reaches, through buffers, and the ports.
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match "${::scan_out_port}\\\[*" [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found $iterm
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} { lappend found {*}[scan_loads [$output getNet]] }
        }
    }
    return $found
}

# The flop that must come next: the only load of this flop's Q, when that is a D pin in the same domain.
proc single_follower {inst} {
    set net [[$inst findITerm Q] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} { return "" }
    set follower [[lindex $loads 0] getInst]
    if {![string match sg13g2_sdf* [[$follower getMaster] getName]]} { return "" }
    if {[clock_root [[$follower findITerm CLK] getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]} { return "" }
    return $follower
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set plain_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_df* $name]} { incr plain_flops }
}
verdict [expr {$plain_flops == 0}] "every flop has scan ($scan_flops scan flops, $plain_flops without)"

# TIES AND SPARE CELLS, on a level whose settings share ties or place spare cells
if {[info exists tie_share_fanout]} {
    set ties 0
    set over 0
    set most 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        incr ties
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { incr loads } }
        }
        set most [expr {max($most, $loads)}]
        if {$loads > $tie_share_fanout} { incr over }
    }
    verdict [expr {$over == 0 && $most > 1}] "$ties tie cells, the most loaded with $most loads of at most $tie_share_fanout ($over over)"
}
if {[info exists spare_groups]} {
    set per_set 0
    foreach {kind number} $spare_kinds { incr per_set $number }
    set want 0
    foreach {group pattern sets clock} $spare_groups { incr want [expr {$sets * $per_set}] }
    proc tied_to {net master_name} {
        if {$net eq "NULL"} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $master_name} { return 1 }
        }
        return 0
    }

    # Inputs tied, clocked or on the scan path; outputs open, or a flop's Q driving the chain.
    set found 0
    set wrong_inputs 0
    set wrong_outputs 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        incr found
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$pin in $clock_pin_names} {
                    set ok [expr {$net ne "NULL" && [clock_root $net] ne ""}]
                } elseif {$pin eq "SCE"} {
                    set ok [expr {$net ne "NULL" && [$net getName] eq $scan_enable_port}]
                } elseif {$pin eq "SCD"} {
                    set ok [expr {$net ne "NULL" && [$net getName] ne "[$inst getName]_q"}]
                } else {
                    set ok [tied_to $net [lindex [expr {$pin in $spare_high_pins ? $tie_high : $tie_low}] 0]]
                }
                if {!$ok} { incr wrong_inputs }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                set ok [expr {$pin eq "Q"}]
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} continue
                    if {![string match scan_hop_* [[$load getInst] getName]]} { set ok 0 }
                }
                foreach bterm [$net getBTerms] {
                    if {![string match "${scan_out_port}\\\[*" [$bterm getName]]} { set ok 0 }
                }
                if {!$ok} { incr wrong_outputs }
            }
        }
    }
    verdict [expr {$found == $want && $wrong_inputs == 0 && $wrong_outputs == 0}] \
        "$found spare cells of $want planned, inputs tied, clocked or stitched ($wrong_inputs not), outputs open or on the chain ($wrong_outputs not)"
}

set on_chain [dict create]
set chain_count [dict create]
set chain_errors {}
for {set index 0} {$index < 64} {incr index} {
    set port [$block findBTerm "${scan_in_port}\[$index\]"]
    if {$port eq "NULL"} break
    set net [$port getNet]
    set domains {}
    set length 0
    set previous ""
    while {1} {
        set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
        if {[llength $loads] != 1} { lappend chain_errors "chain $index breaks after $length flops"; break }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "${scan_out_port}\[$index\]"} { lappend chain_errors "chain $index ends on [$load getName]" }
            break
        }
        set inst [$load getInst]
        if {[dict exists $on_chain $inst]} { lappend chain_errors "[$inst getName] is on two chains"; break }
        dict set on_chain $inst $index
        if {$previous ne ""} {
            set follower [single_follower $previous]
            if {$follower ne "" && $follower ne $inst} { lappend chain_errors "[$previous getName] feeds [$follower getName] but shifts into [$inst getName]" }
        }
        set domain [clock_root [[$inst findITerm CLK] getNet]]
        if {$domain ni $domains} { lappend domains $domain }
        incr length
        set previous $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {$previous ne "" && [single_follower $previous] ne ""} {
        lappend chain_errors "chain $index ends on [$previous getName], which feeds [[single_follower $previous] getName]"
    }
    if {[llength $domains] != 1} { lappend chain_errors "chain $index spans clocks $domains" }
    dict incr chain_count [lindex $domains 0]
    puts "      chain $index: $length flops on $domains"
}
foreach error $chain_errors { puts "      $error" }
verdict [expr {![llength $chain_errors]}] "chains unbroken, one clock each, no first stage at an end"
verdict [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops scan flops on a chain"
foreach {clock count} $chain_target {
    set found [expr {[dict exists $chain_count $clock] ? [dict get $chain_count $clock] : 0}]
    verdict [expr {$found == $count}] "$found chains on $clock, $count planned"
    verdict [expr {[dict exists $scan_chains $clock] && [dict get $scan_chains $clock] == $count}] "settings plan $count chains on $clock"
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
