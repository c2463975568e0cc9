{
  "top": "rim_beam",
  "files": [
    "rtl/common/rim_clock_gate.sv",
    "rtl/common/rim_sync.sv",
    "rtl/common/rim_reset_sync.sv",
    "rtl/common/rim_sync_reset.sv",
    "rtl/common/rim_sram_256x64.sv",
    "rtl/common/rim_sram_256x32.sv",
    "rtl/beam/rim_beam_accumulate.sv",
    "rtl/beam/rim_beam_broadcast.sv",
    "rtl/beam/rim_beam_control.sv",
    "rtl/beam/rim_beam_history.sv",
    "rtl/beam/rim_beam_input.sv",
    "rtl/beam/rim_beam_lane.sv",
    "rtl/beam/rim_beam_lane_group.sv",
    "rtl/beam/rim_beam_magnitude.sv",
    "rtl/beam/rim_beam_maxhold.sv",
    "rtl/beam/rim_beam_rank.sv",
    "rtl/beam/rim_pss_coef_rom.sv",
    "rtl/beam/rim_beam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.51,
      "target_ns": 6.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rim_beam_tb",
    "files": [
      "tb/beam/rim_beam_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/beam"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=single",
      "+test=multi",
      "+test=edge",
      "+test=window1",
      "+test=sat_shift0",
      "+test=sat_shift3",
      "+test=window1024",
      "+test=abort",
      "+test=reset",
      "+test=clock_stop",
      "+test=workload",
      "+test=sat_lanes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/run_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rim_beam/config.mk",
    "sdc": [
      "sdc/rim_beam_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211, NR; Physical channels and modulation, sections 5.4, 7.4.2.2 and 7.4.2.3"
    ]
  }
}
