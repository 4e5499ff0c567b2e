# DESIGN
set design rovereto_ce
set file_list rtl/files.f
if {[info exists ::env(FLOW_FILE_LIST)] && $::env(FLOW_FILE_LIST) ne ""} {
    set file_list $::env(FLOW_FILE_LIST)
}
set build_dir build/flow
set report_dir $build_dir/reports

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_corner(slow) slow_1p08V_125C
set macro_corner(fast) fast_1p32V_m55C
set macro_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set rc_script $platform_dir/setRC.tcl
set site CoreSite
set row_height 3.78
set site_width 0.48

# The kit's SRAM library comes first. The platform's copy of the 64x64 Liberty gives A_DOUT a
# max_capacitance of 6.4e-14 pF, a unit slip that stops repair; its LEF is the same.
proc macro_view {master kind {corner ""}} {
    set file [expr {$kind eq "lef" ? "$master.lef" : "${master}_$corner.lib"}]
    foreach dir [list $::sram_dir $::platform_dir] {
        if {[file exists $dir/$kind/$file]} { return $dir/$kind/$file }
    }
    error "no $kind view of $master $corner"
}

proc corner_libs {corner} {
    set libs [list $::cell_lib($corner)]
    foreach master $::macro_masters {
        lappend libs [macro_view $master lib $::macro_corner($corner)]
    }
    return $libs
}

# Kept out of synthesis and repair. The scan twins are placed only by the scan swap, the
# delay cells only by hold repair, and the tri-state and probe cells are never used.
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*
    sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
    sg13g2_dlh* sg13g2_dll*
}
set repair_dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dlh* sg13g2_dll*
}

# CONSTRAINTS
set sdc_func flow/constraints/func.sdc

# SYNTHESIS
set abc_script flow/synth/abc.script
set abc_period_ps 8267
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_bits 8                   ;# smaller enable groups keep their feedback mux
set scan_enable_port scan_en
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}

# FLOORPLAN
set target_utilization 0.46
# The outline, fixed at RTL freeze from the frozen netlist sized at the target utilization:
# width and height of the die in um, 3,981,194.6 um2. Empty, the floorplan sizes the die itself.
set fixed_die {2443.68 1629.18}
set placement_growth 1.07                   ;# cell area added by timing-driven global placement
set aspect_ratio 1.5                        ;# width over height
set core_margin_x 10.08                      ;# whole sites
set core_margin_y 11.34                      ;# whole rows
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Macro roles: master, instance name pattern (regexp), count, place and orientation.
# R0 keeps the pins on the south edge, MX turns them north, R90 east and R270 west.
set macro_roles {
    response {RM_IHPSG13_1P_512x32_c2_bm_bist {(rsp|resp)} 4 north R0}
    clean    {RM_IHPSG13_1P_512x32_c2_bm_bist {(clean|cln)} 1 south MX}
    decision {RM_IHPSG13_1P_512x16_c2_bm_bist {dec} 4 south MX}
    header   {RM_IHPSG13_1P_512x32_c2_bm_bist {(hdr|header)} 2 west R90}
    taps     {RM_IHPSG13_1P_64x64_c2_bm_bist {(tap|sparse)} 1 east R270}
}
set south_strip_order {clean decision}      ;# west to east
set macro_halo 8.0                          ;# rows cut around every macro
set strip_channel 20.16                     ;# between macros of one strip, blocked for cells
set row_min_width 30.0                       ;# shorter row pieces, such as those in strip channels, are dropped
set west_column_gap 60.48                   ;# between the header buffers, for the sample pins
set west_channel 60.48                      ;# west column to the south strip, for the lower header's pins
set corridor_height 75.6                    ;# soft-bit rows below the north strip
set corridor_cells {u_softbit.* sb_out_*}     ;# the bus registers and their gates
set sb_out_window 151.2                     ;# east edge between the tap table and the north strip

# Pin groups: ports, edge and the span that the floorplan leaves free for them.
set pin_groups {
    samples   {smp_*}                                       west  header_gap
    bus_in    {sb_in_*}                                     west  corridor_west
    bus_out   {sb_out_*}                                    east  above_taps
    equalizer {dec_* rsp_*}                                 north west_of_strip
    host      {reg_* clk_* rst_* scan_* test_mode}          south east_of_strip
}
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set pin_min_distance 0.84

# POWER GRID
set supply_power VDD
set supply_ground VSS
set macro_power_pins {VDD! VDDARRAY!}
set macro_ground_pins {VSS!}
set rail_width 0.44
set core_strap_width 2.2
set core_strap_pitch 75.6
set core_strap_offset 13.6
set strip_strap_width 2.0                   ;# Metal5 across the upright macros' Metal4 bars
set strip_strap_pitch 20.0
set strip_strap_offset 4.0
set rotated_strap_width 1.8                 ;# TopMetal1 across the rotated macros' bars
set rotated_strap_pitch 8.0
set rotated_strap_offset 2.0

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# PLACEMENT
set thread_count 8
set place_density 0.55
set eco_room_patterns {u_readout.* u_decision_in.* u_cdc_status.*}
set eco_room_sites 2
set scan_chains {clk_core 8 clk_reg 1}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band_height 40.0                   ;# serpentine bands of the stitch order
# Sign-off extracts the slow corner with its maximum RC, about 11% above the nominal rules that
# the flow estimates with; on the long lane paths that cost 0.4 ns in the first sign-off run.
set setup_slack_margin 0.3
set rebuffer_chain_length 4                ;# removed after setup repair from this length on
set max_fanout 8                            ;# the kit's limit, on clock nets too
set repair_slew_margin 15                   ;# percent, for the wire growth after routing
set repair_cap_margin 20                    ;# percent; SRAM outputs read 84 fF against 64 routed
set worst_path_count 5
set case_ports {scan_en test_mode}
set port_buffer sg13g2_buf_4

# CLOCK TREE
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8                      ;# the kit's fanout limit holds on clock nets too
set cts_buffer_distance 200.0
set clock_wire_resistance 1.56e-3          ;# kohm/um, the routed clock layers' mix
set clock_wire_capacitance 1.67e-4         ;# pF/um
set sram_clock_port clk_core
set sram_clock_pin A_CLK
set sram_branch_cell sg13g2_buf_2              ;# outside the tree's buffer list
set sram_clock_lead 0.5                     ;# macro clock ahead of the flops' mean, slow corner
set sram_lead_tolerance 0.05
set sram_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set hold_slack_margin 0.10                  ;# 0.04 left -0.062 ns on routed scan-in paths
array set scan_hold_cells {short sg13g2_dlygate4sd1_1 long sg13g2_dlygate4sd3_1}
set clock_split_buffer sg13g2_buf_8         ;# regroups clock loads beyond the fanout limit
set clock_balance_cell sg13g2_buf_4         ;# ahead of clock gates whose registers are early
set clock_balance_tolerance 0.05            ;# ns at slow, of each group's mean from the clock's
set clock_delay_buffer_step 0.06            ;# ns at slow, one of the builder's delay buffers

# GLOBAL AND DETAILED ROUTE
set grt_congestion_iterations 50
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 10
set detail_end_iteration 64
set macro_input_diodes 1                    ;# a diode beside each driven SRAM input pin

# ECO ON THE ROUTED DATABASE
# Parasitics from the flow's rules, scaled to the corners that sign-off times: the slow corner
# with maximum RC and the fast one with minimum RC, which sign-off takes as the nominal
# capacitance times 1.12 and 0.88.
set eco_cap_scale(slow) 1.12
set eco_cap_scale(fast) 0.88
set eco_setup_margin 0.10                   ;# 0.05 left -0.031 ns at sign-off on the lane paths
set eco_hold_margin 0.05
set eco_clock_slew 0.20                     ;# ns at slow, for the specification's 150 ps at typical
set eco_clock_buffer sg13g2_buf_8
set clock_pin_names {CLK A_CLK}               ;# register, clock gate and SRAM clock pins
set eco_clock_group_span 120.0             ;# um, width plus height of the pins behind one buffer
set eco_sram_input_slew 0.45                ;# ns at slow, against the macros' 0.595
set eco_sram_input_distance 150.0           ;# um from the driver
set eco_sram_input_buffer sg13g2_buf_4
set eco_sram_output_buffer sg13g2_buf_4
set eco_slow_driver_slew 0.8                ;# ns at slow, on paths short of the setup margin
set eco_slow_driver_buffer sg13g2_buf_8

# FINISH
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}   ;# no decap cells
set rcx_rules $platform_dir/rcx_patterns.rules

# VIEWS
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_corner(typ) typ_1p20V_25C

# DERIVATIVES
# A derivative level runs this flow in a copy of the sources, with FLOW_VARIANT naming the file
# of its settings, which overrides those above. The base sets no variant.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source flow/variants/$::env(FLOW_VARIANT).tcl
}
