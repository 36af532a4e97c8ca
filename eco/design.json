{
  "top": "gnss_rre",
  "files": [
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_sp_512x64.sv",
    "build/eco/rtl/sram_sp_256x64.sv",
    "build/eco/rtl/sram_tp_256x32.sv",
    "build/eco/rtl/mbist_collar.sv",
    "build/eco/rtl/mbist_controller.sv",
    "build/eco/rtl/jtag_tap.sv",
    "build/eco/rtl/apb_bridge.sv",
    "build/eco/rtl/regfile.sv",
    "build/eco/rtl/capture_in.sv",
    "build/eco/rtl/bfp_encoder.sv",
    "build/eco/rtl/buffer_manager.sv",
    "build/eco/rtl/replay_decoder.sv",
    "build/eco/rtl/sine_table.sv",
    "build/eco/rtl/resampler.sv",
    "build/eco/rtl/carrier_rotator.sv",
    "build/eco/rtl/gnss_rre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 8.4268,
      "target_ns": 8.4268
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gnss_rre_tb",
    "files": [
      "build/eco/tb/gnss_rre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=jtag",
      "+test=apb",
      "+test=resets +seed=1",
      "+test=replay_control",
      "+test=record_control",
      "+test=apply",
      "+test=format",
      "+test=steps",
      "+test=coef_map",
      "+test=dac_format"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gnss_rre_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gnss_rre/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
