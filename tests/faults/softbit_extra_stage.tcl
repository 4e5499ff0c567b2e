# Two more registers between the soft-bit exit stage and sb_out_data[0], clocked like the exit
# stage: five cycles pin to pin, so the latency measurement must fail its target of four.
set block [ord::get_db_block]
set port [$block findBTerm {sb_out_data[0]}]
if {$port eq "NULL"} { error "no port sb_out_data\[0\]" }
set clock_net ""
foreach inst [$block getInsts] {
    if {[string match "sb_out_data*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set clock_net [[$inst findITerm CLK] getNet]
        break
    }
}
if {$clock_net eq ""} { error "no exit-stage register found" }
set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
foreach stage {1 2} {
    set net [$port getNet]
    set flop [odb::dbInst_create $block $master fault_extra_stage_$stage]
    set out [odb::dbNet_create $block fault_extra_stage_q_$stage]
    $port disconnect
    $port connect $out
    [$flop findITerm D] connect $net
    [$flop findITerm Q] connect $out
    [$flop findITerm CLK] connect $clock_net
}
puts "fault: two extra registers on sb_out_data\[0\]"
