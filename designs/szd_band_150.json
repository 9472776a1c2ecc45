{
  "top": "szd_band",
  "files": [
    "rtl/common/szd_pkg.sv",
    "rtl/common/szd_clock_gate.sv",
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
    "rtl/band/szd_sweep_sequencer.sv"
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
    "top": "szd_band_tb",
    "files": [
      "model/szd_model_pkg.sv",
      "tb/band/band_tb_pkg.sv",
      "tb/band/szd_band_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=config +band=1 +seed=11",
      "+test=config +band=3 +seed=12",
      "+test=config +band=2 +seed=17",
      "+test=reset +band=2 +seed=13",
      "+test=reset +band=1 +seed=14 +held=1",
      "+test=saturate +band=1 +seed=15",
      "+test=edges +band=3 +seed=16"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/szd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/grade_150.mk",
    "sdc": [
      "constraints/szd_band_150_func.sdc"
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
