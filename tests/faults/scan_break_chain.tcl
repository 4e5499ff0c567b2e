# deliberate test bug: the scan input of the 100th flop of chain 3 is moved to scan_in[3],
# so the chain loses its first 99 flops. The scan shift check must fail on it.
set source [[$block findBTerm "scan_in\[3\]"] getNet]
set net $source
for {set position 1} {$position <= 100} {incr position} {
    set flops {}
    foreach item [reached $net 0] {
        if {[lindex $item 0] eq "flop"} { lappend flops [lindex $item 1] }
    }
    if {[llength $flops] != 1} { error "chain 3 does not go on at flop $position" }
    set flop [lindex $flops 0]
    set net [[$flop findITerm Q] getNet]
}
set scan_data [$flop findITerm SCD]
$scan_data disconnect
$scan_data connect $source
puts "SCAN: fault: [$flop getName] now takes scan_in\[3\]"
