source flow/scripts/common.tcl
source scripts/eco/eco_lib.tcl

set database $::env(SPARE_ODB)
set out $::env(SPARE_CELLS)
if {![file exists $database]} { fail "no database $database" }
read_db $database
set block [ord::get_db_block]

# CELLS
# Every cell's centre, and the connections of the spare and tie cells, which the mapping
# reuses. A flop's clock is traced to its port, so that a new register lands on its own domain.
set handle [open $out w]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [inst_center $inst] x y
    puts $handle [join [list cell $name $master [format %.3f [microns $x]] [format %.3f [microns $y]]] \t]
    set spare [string match spare_* $name]
    set tie [string match sg13g2_tie* $master]
    if {!$spare && !$tie && [$inst findITerm CLK] eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$spare || $tie} {
            puts $handle [join [list pin $name [[$iterm getMTerm] getName] $net_name] \t]
        }
        if {[[$iterm getMTerm] getName] eq "CLK" && $net ne "NULL"} {
            puts $handle [join [list clock $name [clock_port $net]] \t]
        }
    }
}

# NETS
# Driver and load count of every signal net, and the loads of the nets in buffer trees, whose
# nets carry one value.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver ""
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
            if {[is_buffer [$iterm getInst]]} { set buffered 1 }
        } elseif {[is_buffer [$iterm getInst]]} {
            set buffered 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver "port [$bterm getName]" }
    }
    set loads [net_loads $net]
    puts $handle [join [list net [$net getName] $driver [llength $loads]] \t]
    if {!$buffered || [$net getSigType] eq "CLOCK"} continue

    # A new pin joins a net on its Metal2 or Metal3 segments of 1 um or more, as the route of a
    # metal-only change does, so those measure how near it is.
    if {[$net getWire] ne "NULL"} {
        set iterator [odb::dbWirePathItr]
        $iterator begin [$net getWire]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal2 Metal3}} continue
                if {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) < [dbu 1.0]} continue
                puts $handle [join [list wire [$net getName] [format %.3f [microns [$shape xMin]]] [format %.3f [microns [$shape yMin]]] \
                    [format %.3f [microns [$shape xMax]]] [format %.3f [microns [$shape yMax]]]] \t]
            }
        }
    }
    foreach iterm $loads {
        set inst [$iterm getInst]
        puts $handle [join [list load [$net getName] [$inst getName]] \t]
        if {[is_buffer $inst]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { puts $handle [join [list buffer [$inst getName] [$net getName] [$output getName]] \t] }
        }
    }
}
close $handle
puts "spare cells: wrote $out"
