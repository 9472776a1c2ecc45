{
  "top": "szd_top",
  "files": [
    "rtl/common/szd_pkg.sv",
    "rtl/common/szd_clock_gate.sv",
    "rtl/common/szd_sram_256x16.sv",
    "rtl/common/szd_sram_256x64.sv",
    "rtl/common/szd_sram_512x64.sv",
    "rtl/band/szd_band.sv",
    "rtl/band/szd_chain_hop.sv",
    "rtl/band/szd_history.sv",
    "rtl/band/szd_lane.sv",
    "rtl/band/szd_operand_crossbar.sv",
    "rtl/band/szd_pair_weights.sv",
    "rtl/band/szd_row_register.sv",
    "rtl/band/szd_scorer.sv",
    "rtl/band/szd_sram_clear.sv",
    "rtl/band/szd_sweep_sequencer.sv",
    "rtl/top/szd_acq_receiver.sv",
    "rtl/top/szd_band_power.sv",
    "rtl/top/szd_chain_tx.sv",
    "rtl/top/szd_combiner.sv",
    "rtl/top/szd_config.sv",
    "rtl/top/szd_filter_datapath.sv",
    "rtl/top/szd_margin_pipe.sv",
    "rtl/top/szd_phasor.sv",
    "rtl/top/szd_reset_ctrl.sv",
    "rtl/top/szd_spectral.sv",
    "rtl/top/szd_top.sv"
  ],
  "inc": [],
  "defines": [
    "SZD_GRADE_150"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "szd_top_tb",
    "files": [
      "model/szd_model_pkg.sv",
      "tb/top/szd_top_tb_pkg.sv",
      "tb/top/szd_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reset_traffic",
      "+test=reset_packet",
      "+test=short_reset",
      "+test=reads",
      "+test=backpressure",
      "+test=ordering",
      "+test=wrap",
      "+test=random +seed=1",
      "+test=saturate",
      "+test=hysteresis"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/szd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "szd_band"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/grade_150.mk",
    "sdc": [
      "constraints/szd_top_150_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
