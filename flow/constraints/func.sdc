# CLOCKS
create_clock -name clk_core -period 8.2672 [get_ports clk_core]
create_clock -name clk_reg -period 33.333 [get_ports clk_reg]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the scan muxes select D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_CORE INTERFACES
set core_clock [at_mean_arrival clk_core]

# samples
set samples [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$core_clock -max 3.3 $samples
set_input_delay {*}$core_clock -min 0.0 $samples

# soft-bit bus
set bus_in [get_ports {sb_in_valid sb_in_data[*]}]
set bus_out [get_ports {sb_out_valid sb_out_data[*]}]
set_input_delay {*}$core_clock -max 4.1 $bus_in
set_input_delay {*}$core_clock -min 0.0 $bus_in
set_output_delay {*}$core_clock -max 4.1 $bus_out
set_output_delay {*}$core_clock -min 0.0 $bus_out

# decisions
set decisions_in [get_ports {dec_valid dec_code0[*] dec_code1[*]}]
set_input_delay {*}$core_clock -max 3.7 $decisions_in
set_input_delay {*}$core_clock -min 0.0 $decisions_in
set_output_delay {*}$core_clock -max 3.7 [get_ports dec_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports dec_ready]

# response
set response_out [get_ports {rsp_valid rsp_index[*] rsp_i[*] rsp_q[*]}]
set_output_delay {*}$core_clock -max 3.7 $response_out
set_output_delay {*}$core_clock -min 0.0 $response_out
set_input_delay {*}$core_clock -max 3.7 [get_ports rsp_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports rsp_ready]

# CLK_REG INTERFACE
set reg_clock [at_mean_arrival clk_reg]
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clock -max 13.3 $register_in
set_input_delay {*}$reg_clock -min 0.0 $register_in
set_output_delay {*}$reg_clock -max 13.3 $register_out
set_output_delay {*}$reg_clock -min 0.0 $register_out

# SCAN PORTS
# The tester holds the scan ports still in this mode, but the kit's scan flops check SCD in
# every mode. Half a period each way keeps the first and last flop of each chain timed
# without an exception.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 4.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 4.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$reg_clock -max 4.0 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_clock -max 4.0 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_clock -min 0.0 [get_ports {scan_out[8]}]

# CROSSINGS
# clk_reg and clk_core are asynchronous. The held-data handshakes allow at least two
# destination cycles, so one clk_core period bounds the data and the hold check is void.
set_max_delay 8.2672 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Status words cross back the same way and get the same bound.
set_max_delay 8.2672 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# RESETS
# rst_core_n and rst_reg_n assert asynchronously and release through the reset synchronizers,
# so they get a bound instead of a budget and no hold check.
set_max_delay 8.2672 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
