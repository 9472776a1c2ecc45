{
  "top": "szd_top",
  "files": [
    "build/offset/src/rtl/common/szd_pkg.sv",
    "build/offset/src/rtl/common/szd_clock_gate.sv",
    "build/offset/src/rtl/common/szd_sram_256x16.sv",
    "build/offset/src/rtl/common/szd_sram_256x64.sv",
    "build/offset/src/rtl/common/szd_sram_512x64.sv",
    "build/offset/src/rtl/band/szd_band.sv",
    "build/offset/src/rtl/band/szd_chain_hop.sv",
    "build/offset/src/rtl/band/szd_history.sv",
    "build/offset/src/rtl/band/szd_lane.sv",
    "build/offset/src/rtl/band/szd_operand_crossbar.sv",
    "build/offset/src/rtl/band/szd_pair_weights.sv",
    "build/offset/src/rtl/band/szd_row_register.sv",
    "build/offset/src/rtl/band/szd_scorer.sv",
    "build/offset/src/rtl/band/szd_sram_clear.sv",
    "build/offset/src/rtl/band/szd_sweep_sequencer.sv",
    "build/offset/src/rtl/top/szd_acq_receiver.sv",
    "build/offset/src/rtl/top/szd_band_power.sv",
    "build/offset/src/rtl/top/szd_chain_tx.sv",
    "build/offset/src/rtl/top/szd_combiner.sv",
    "build/offset/src/rtl/top/szd_config.sv",
    "build/offset/src/rtl/top/szd_filter_datapath.sv",
    "build/offset/src/rtl/top/szd_margin_pipe.sv",
    "build/offset/src/rtl/top/szd_phasor.sv",
    "build/offset/src/rtl/top/szd_reset_ctrl.sv",
    "build/offset/src/rtl/top/szd_spectral.sv",
    "build/offset/src/rtl/top/szd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "build/offset/src/model/szd_model_pkg.sv",
      "build/offset/src/tb/top/szd_top_tb_pkg.sv",
      "build/offset/src/tb/top/szd_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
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
      "+test=hysteresis",
      "+test=offset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/offset/src/model/szd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "szd_band"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/szd_top_func.sdc"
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
