yosys -import
source flow/settings.tcl
file mkdir $report_dir

# READ
read_liberty -lib $cell_lib(slow)
foreach master $macro_masters {
    read_liberty -lib [macro_view $master lib $macro_corner(slow)]
}

set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list_file

set blackboxes {}
foreach master [concat $macro_masters $clock_gate_cell] {
    lappend blackboxes --blackboxed-module $master
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $design {*}$blackboxes {*}$sources
setattr -unset init

# ELABORATE
hierarchy -check -top $design
synth -top $design -flatten -run :fine
chformal -remove
delete t:\$print
opt -purge

# FINE MAPPING
synth -top $design -run fine:check -noabc
splitnets
yosys rename -wire t:*DFF*

# CLOCK GATES
# Gates for inferred enables start with SCE tied low and get scan_en below, as the RTL's own gates do.
set rtl_gates [tee -q -s result.string select -list t:$clock_gate_cell]
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_bits
yosys cd $design
foreach gate [tee -q -s result.string select -list t:$clock_gate_cell] {
    if {$gate ni $rtl_gates} {
        connect -port [lindex [split $gate /] end] SCE $scan_enable_port
    }
}
yosys cd ..

proc count_cells {selection} {
    set found [tee -q -s result.string select -count $selection]
    return [lindex $found 0]
}

proc cell_summary {label} {
    set all [count_cells t:*]
    set buffers [count_cells t:sg13g2_buf_*]
    set ties [count_cells t:sg13g2_tie*]
    set macros [count_cells t:RM_*]
    set summary [open $::report_dir/synth_cells.rpt a]
    puts $summary [format "%-22s %7d cells %7d without buffers and ties %6d buffers %6d ties %6d flops %4d clock gates %3d macros" \
        $label $all [expr {$all - $buffers - $ties - $macros}] $buffers $ties [count_cells t:sg13g2_df*] [count_cells t:sg13g2_slgcp_1] $macros]
    close $summary
}

# FLOPS
set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }
dfflibmap -liberty $cell_lib(slow) {*}$dont_use
opt

# LOGIC
setundef -zero
set constraints $build_dir/abc.constr
set constraint_file [open $constraints w]
puts $constraint_file "set_driving_cell $abc_driver"
puts $constraint_file "set_load $abc_load_ff"
close $constraint_file
abc -script $abc_script -liberty $cell_lib(slow) {*}$dont_use -constr $constraints -D $abc_period_ps
opt_clean -purge
tee -o $report_dir/synth_stat_abc.txt stat -liberty $cell_lib(slow)
file delete $report_dir/synth_cells.rpt
cell_summary "after ABC"

# ABC BUFFERS
techmap -map flow/synth/unbuffer.v t:sg13g2_buf_*
opt_clean -purge

# TIES AND PASS-THROUGHS
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
splitnets
opt_clean -purge

# CHECK AND WRITE
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $cell_lib(slow)
cell_summary "netlist"
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
