{
  "top": "santee_rx",
  "files": [
    "rtl/rx_pkg.sv",
    "rtl/rx_clock_gate.sv",
    "rtl/rx_config.sv",
    "rtl/rx_config_counter.sv",
    "rtl/rx_deinterleaver.sv",
    "rtl/rx_demapper.sv",
    "rtl/rx_fft.sv",
    "rtl/rx_fft_multiplier.sv",
    "rtl/rx_fft_twiddle.sv",
    "rtl/rx_frame_ctrl.sv",
    "rtl/rx_front_end.sv",
    "rtl/rx_front_end_profile.sv",
    "rtl/rx_ijtag.sv",
    "rtl/rx_ijtag_sib.sv",
    "rtl/rx_mbist.sv",
    "rtl/rx_out_stream.sv",
    "rtl/rx_reset_sync.sv",
    "rtl/rx_rs_decoder.sv",
    "rtl/rx_rs_decoder_gf_inverse.sv",
    "rtl/rx_rs_decoder_gf_multiply.sv",
    "rtl/rx_rs_decoder_solver.sv",
    "rtl/rx_rs_decoder_syndromes.sv",
    "rtl/rx_sram_256x16.sv",
    "rtl/rx_sram_256x32.sv",
    "rtl/rx_sram_512x32.sv",
    "rtl/rx_sram_512x64.sv",
    "rtl/rx_sram_64x64.sv",
    "rtl/rx_symbol_port.sv",
    "rtl/rx_sync.sv",
    "rtl/rx_tap.sv",
    "rtl/rx_viterbi.sv",
    "rtl/rx_viterbi_acs.sv",
    "rtl/rx_viterbi_best.sv",
    "rtl/rx_viterbi_traceback.sv",
    "rtl/santee_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "santee_rx_tb",
    "files": [
      "tb/santee_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=modulations",
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=rslimits",
      "+test=mains",
      "+test=crossings",
      "+test=config",
      "+test=tap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rx.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
