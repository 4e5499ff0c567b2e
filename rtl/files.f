rtl/ce_clock_gate.sv
rtl/ce_sync.sv
rtl/ce_reset_sync.sv
rtl/ce_reset_merge.sv
rtl/ce_sram_512x32.sv
rtl/ce_sram_512x16.sv
rtl/ce_sram_64x64.sv
rtl/ce_softbit_pipe.sv
rtl/ce_regs.sv
rtl/ce_cdc_config.sv
rtl/ce_cdc_status.sv
rtl/ce_pn_gen.sv
rtl/ce_known_seq.sv
rtl/ce_corr_lane.sv
rtl/ce_corr_array.sv
rtl/ce_readout.sv
rtl/ce_threshold.sv
rtl/ce_tail_conv.sv
rtl/ce_sample_in.sv
rtl/ce_decision_in.sv
rtl/ce_response_out.sv
rtl/ce_sequencer.sv
rtl/rovereto_ce.sv
