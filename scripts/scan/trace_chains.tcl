read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set work $::env(SCAN_WORK)

# NET WALK
# Returns the scan data pins and ports that a net reaches through buffers, inverters and
# the delay cells of hold repair, each with its count of inversions on the way.
proc reached {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
            lappend found [list flop $inst $inversions]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} $master -> kind]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set step [expr {$kind eq "inv" ? 1 : 0}]
                    lappend found {*}[reached [$output getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    return $found
}

if {[info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) ne ""} {
    source $::env(SCAN_FAULT)
}

# CHAINS
set table [open $work/chains.txt w]
set problems 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set out_name "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    set ending ""
    while {$ending eq ""} {
        if {$net eq "NULL"} { set ending "an unconnected pin"; break }
        set next {}
        set ports {}
        foreach item [reached $net $inversions] {
            lassign $item kind object count
            if {$kind eq "flop"} { lappend next [list $object $count] }
            if {$kind eq "port" && $object eq $out_name} { lappend ports $count }
        }
        if {[llength $ports] && [llength $next]} { set ending "scan_out and a scan input on one net"; break }
        if {[llength $ports]} { set inversions [lindex $ports 0]; set ending done; break }
        if {[llength $next] != 1} { set ending "[llength $next] scan inputs on net [$net getName]"; break }
        lassign [lindex $next 0] flop inversions
        if {[lsearch -exact $flops $flop] >= 0} { set ending "a loop at [$flop getName]"; break }
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    set first [expr {[llength $flops] ? [[lindex $flops 0] getName] : "-"}]
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]
    if {$ending ne "done"} {
        puts "SCAN: chain $chain: the trace stops after [llength $flops] flops at $ending"
        incr problems
    }
    puts $table [format "%d %d %d %s %s %s" $chain [llength $flops] $inversions \
        [expr {$ending eq "done" ? "closed" : "open"}] $first $last]
}
close $table

write_verilog $work/netlist.v
puts "SCAN: traced $chain chains, $problems open"
