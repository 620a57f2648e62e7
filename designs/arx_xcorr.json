{
  "top": "arx_xcorr",
  "files": [
    "rtl/arx_clock_gate.v",
    "rtl/arx_xcorr_lane.v",
    "rtl/arx_xcorr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "arx_tb",
    "files": [
      "rtl/arx_sync.v",
      "rtl/arx_reset_sync.v",
      "rtl/arx_clock_mux.v",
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
      "rtl/arx_detector.v",
      "rtl/arx_snr.v",
      "rtl/arx_timing.v",
      "rtl/arx_host.v",
      "rtl/arx_ring.v",
      "rtl/arx_bscell.v",
      "rtl/arx_boundary.v",
      "rtl/arx_tap.v",
      "rtl/arx_mbist.v",
      "rtl/arx_chip.v",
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
      "+test=drift",
      "+test=delays_edge"
    ],
    "instance": "dut.u_xcorr"
  },
  "spec": "doc/plan.rst",
  "model": "model/arx_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/arx_xcorr.mk",
    "sdc": [
      "flow/arx_xcorr.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
