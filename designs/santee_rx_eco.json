{
  "top": "santee_rx",
  "files": [
    "build/eco/src/rtl/rx_pkg.sv",
    "build/eco/src/rtl/rx_clock_gate.sv",
    "build/eco/src/rtl/rx_config.sv",
    "build/eco/src/rtl/rx_config_counter.sv",
    "build/eco/src/rtl/rx_deinterleaver.sv",
    "build/eco/src/rtl/rx_demapper.sv",
    "build/eco/src/rtl/rx_fft.sv",
    "build/eco/src/rtl/rx_fft_multiplier.sv",
    "build/eco/src/rtl/rx_fft_twiddle.sv",
    "build/eco/src/rtl/rx_frame_ctrl.sv",
    "build/eco/src/rtl/rx_front_end.sv",
    "build/eco/src/rtl/rx_front_end_profile.sv",
    "build/eco/src/rtl/rx_ijtag.sv",
    "build/eco/src/rtl/rx_ijtag_sib.sv",
    "build/eco/src/rtl/rx_mbist.sv",
    "build/eco/src/rtl/rx_out_stream.sv",
    "build/eco/src/rtl/rx_reset_sync.sv",
    "build/eco/src/rtl/rx_rs_decoder.sv",
    "build/eco/src/rtl/rx_rs_decoder_gf_inverse.sv",
    "build/eco/src/rtl/rx_rs_decoder_gf_multiply.sv",
    "build/eco/src/rtl/rx_rs_decoder_solver.sv",
    "build/eco/src/rtl/rx_rs_decoder_syndromes.sv",
    "build/eco/src/rtl/rx_sram_256x16.sv",
    "build/eco/src/rtl/rx_sram_256x32.sv",
    "build/eco/src/rtl/rx_sram_512x32.sv",
    "build/eco/src/rtl/rx_sram_512x64.sv",
    "build/eco/src/rtl/rx_sram_64x64.sv",
    "build/eco/src/rtl/rx_symbol_port.sv",
    "build/eco/src/rtl/rx_sync.sv",
    "build/eco/src/rtl/rx_tap.sv",
    "build/eco/src/rtl/rx_viterbi.sv",
    "build/eco/src/rtl/rx_viterbi_acs.sv",
    "build/eco/src/rtl/rx_viterbi_best.sv",
    "build/eco/src/rtl/rx_viterbi_traceback.sv",
    "build/eco/src/rtl/santee_rx.sv"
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
      "build/eco/src/tb/santee_rx_tb.sv"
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
