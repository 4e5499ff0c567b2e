{
  "top": "rovereto_ce",
  "files": [
    "rtl/ce_clock_gate.sv",
    "rtl/ce_sync.sv",
    "rtl/ce_reset_sync.sv",
    "rtl/ce_reset_merge.sv",
    "rtl/ce_sram_512x32.sv",
    "rtl/ce_sram_512x16.sv",
    "rtl/ce_sram_64x64.sv",
    "rtl/ce_softbit_pipe.sv",
    "rtl/ce_regs.sv",
    "rtl/ce_cdc_config.sv",
    "rtl/ce_cdc_status.sv",
    "rtl/ce_pn_gen.sv",
    "rtl/ce_known_seq.sv",
    "rtl/ce_corr_lane.sv",
    "rtl/ce_corr_array.sv",
    "rtl/ce_readout.sv",
    "rtl/ce_threshold.sv",
    "rtl/ce_tail_conv.sv",
    "rtl/ce_sample_in.sv",
    "rtl/ce_decision_in.sv",
    "rtl/ce_response_out.sv",
    "rtl/ce_sequencer.sv",
    "rtl/rovereto_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.2672,
      "target_ns": 8.2672
    },
    {
      "port": "clk_reg",
      "period_ns": 33.333,
      "target_ns": 33.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rovereto_ce_tb",
    "files": [
      "tb/rovereto_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=odd_taps",
      "+test=late_eq",
      "+test=no_decisions",
      "+test=few_taps",
      "+test=midwrite",
      "+test=power_match",
      "+test=run_toggle",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_min +seed=7",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ce_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/constraints/func.sdc",
      "flow/constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}