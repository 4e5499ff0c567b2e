source flow/settings.tcl
file mkdir $report_dir
set_thread_count $thread_count

proc read_kit {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::macro_masters {
        read_lef [macro_view $master lef]
    }
}

proc read_corners {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc fail {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# An SDC object that matches nothing is an error here, not the timer's warning.
proc read_constraints {sdc} {
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            error "STA-$id $message"
        }
        ::sta::sta_warn_plain $id $message
    }
    set failed [catch {read_sdc $sdc} message]
    rename ::sta::sta_warn ""
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        fail "$sdc: $message"
    }
}

proc check_constraints {} {
    set report [sta::redirect_string_begin]
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set report [sta::redirect_string_end]
    puts $report
    if {[string trim $report] ne ""} {
        fail "check_setup found unconstrained or unclocked timing"
    }
}

# Macros lie inside the core, on the manufacturing grid, in a legal orientation, fixed and apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {$grid == 0} { set grid 1 }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set errors {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} { lappend errors "$name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { lappend errors "$name is off the manufacturing grid" }
        set orient [$inst getOrient]
        set master [$inst getMaster]
        if {$orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]} {
            lappend errors "$name is rotated but its master has no R90 symmetry"
        }
        if {$orient in {MX R180} && ![$master getSymmetryX]} { lappend errors "$name is mirrored in y without X symmetry" }
        if {$orient in {MY R180} && ![$master getSymmetryY]} { lappend errors "$name is mirrored in x without Y symmetry" }
    }
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend errors "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    foreach error $errors { puts "FLOW-ERROR: $error" }
    if {[llength $errors]} { fail "illegal macro placement" }
    puts "macros: $count legal"
}

# Every supply pin is on the supply net of its kind, and each net's grid reaches all of them.
proc check_supplies {} {
    set block [ord::get_db_block]
    set errors {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? $::supply_power : $::supply_ground}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
            }
        }
    }
    foreach error [lrange $errors 0 20] { puts "FLOW-ERROR: $error" }
    if {[llength $errors]} { fail "[llength $errors] supply pins unconnected" }
    foreach net [list $::supply_power $::supply_ground] {
        if {[catch {check_power_grid -net $net -error_file $::report_dir/grid_$net.rpt} message]} {
            fail "check_power_grid $net: $message"
        }
    }
}
