read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
proc um {value} { return [format %.2f [expr {double($value) / $::scale}]] }

# DIE, MACROS AND SPARE CELLS
set table [open $::env(SPARE_CSV) w]
puts $table "kind,group,x_min,y_min,x_max,y_max"
set die [$block getDieArea]
puts $table "die,,[um [$die xMin]],[um [$die yMin]],[um [$die xMax]],[um [$die yMax]]"
set count 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set corners "[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"
    if {[[$inst getMaster] isBlock]} {
        puts $table "macro,,$corners"
    } elseif {[regexp {^spare_([a-z]+)_[0-9]+_sg13g2} [$inst getName] -> group]} {
        puts $table "spare,$group,$corners"
        incr count
    }
}
close $table
if {!$count} {
    puts "no spare cells in $::env(SPARE_ODB)"
    exit 1
}
puts "$count spare cells"
