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
# Driver and load count of every signal net.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver "port [$bterm getName]" }
    }
    puts $handle [join [list net [$net getName] $driver [llength [net_loads $net]]] \t]
}
close $handle
puts "spare cells: wrote $out"
