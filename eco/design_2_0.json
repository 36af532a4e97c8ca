{
  "top": "gnss_rre",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_controller.sv",
    "rtl/jtag_tap.sv",
    "rtl/apb_bridge.sv",
    "rtl/regfile.sv",
    "rtl/capture_in.sv",
    "rtl/bfp_encoder.sv",
    "rtl/buffer_manager.sv",
    "rtl/replay_decoder.sv",
    "rtl/sine_table.sv",
    "rtl/resampler.sv",
    "rtl/carrier_rotator.sv",
    "rtl/gnss_rre.sv"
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
      "+test=dac_format +max_errors=100000"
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
