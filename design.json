{
  "top": "arx_chip",
  "files": [
    "rtl/arx_sync.v",
    "rtl/arx_reset_sync.v",
    "rtl/arx_clock_mux.v",
    "rtl/arx_clock_gate.v",
    "rtl/arx_sram_sp64x64.v",
    "rtl/arx_sram_tp256x32.v",
    "rtl/arx_sram_tp512x32.v",
    "rtl/arx_mbist_collar.v",
    "rtl/arx_capture.v",
    "rtl/arx_mixer.v",
    "rtl/arx_decimator.v",
    "rtl/arx_mfilter.v",
    "rtl/arx_bufbank.v",
    "rtl/arx_sweep.v",
    "rtl/arx_xcorr_lane.v",
    "rtl/arx_xcorr.v",
    "rtl/arx_detector.v",
    "rtl/arx_snr.v",
    "rtl/arx_timing.v",
    "rtl/arx_host.v",
    "rtl/arx_ring.v",
    "rtl/arx_bscell.v",
    "rtl/arx_boundary.v",
    "rtl/arx_tap.v",
    "rtl/arx_mbist.v",
    "rtl/arx_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "adc_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "arx_tb",
    "files": [
      "tb/models/arx_sram_model_core.v",
      "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
      "tb/arx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "doc/arx_chip.bsd"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=adc_slow",
      "+test=drift",
      "+test=delays_edge",
      "+test=tag_error",
      "+test=reset_rst",
      "+test=reset_soft",
      "+test=reset_bist",
      "+test=jtag",
      "+test=mbist",
      "+test=mbist_reload",
      "+test=mbist_fault +sram_fault_tp256x32=77 +sram_fault_tp512x32=300 +sram_fault_last_tp512x32=301 +sram_fault_port_tp512x32=b"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/arx_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "arx_xcorr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/arx_chip.mk",
    "sdc": [
      "flow/arx_chip.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
