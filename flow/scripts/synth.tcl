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
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
