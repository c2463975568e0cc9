{
  "top": "rim_top",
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
    "rtl/beam/rim_beam.sv",
    "rtl/top/rim_axi_slave.sv",
    "rtl/top/rim_beamformer.sv",
    "rtl/top/rim_capture.sv",
    "rtl/top/rim_core_access.sv",
    "rtl/top/rim_decimator.sv",
    "rtl/top/rim_detect.sv",
    "rtl/top/rim_fft.sv",
    "rtl/top/rim_freq_shift.sv",
    "rtl/top/rim_ident.sv",
    "rtl/top/rim_merge.sv",
    "rtl/top/rim_nco_table.sv",
    "rtl/top/rim_passthrough.sv",
    "rtl/top/rim_pss_seq_rom.sv",
    "rtl/top/rim_reset_ctrl.sv",
    "rtl/top/rim_results.sv",
    "rtl/top/rim_sequencer.sv",
    "rtl/top/rim_sss_seq_rom.sv",
    "rtl/top/rim_twiddle_rom.sv",
    "rtl/top/rim_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.51,
      "target_ns": 6.51
    },
    {
      "port": "aclk",
      "period_ns": 13.02,
      "target_ns": 13.02
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rim_top_tb",
    "files": [
      "tb/top/rim_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload +case=offset3",
      "+test=offset1",
      "+test=beams",
      "+test=ssb_period",
      "+test=last_bin",
      "+test=lowsnr",
      "+test=axi",
      "+test=config",
      "+test=resets",
      "+test=random +case=phase90 +seed=7",
      "+test=fine_offset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/run_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "rim_beam"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rim_top/config.mk",
    "sdc": [
      "sdc/rim_top_func.sdc"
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
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ]
}
