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
    "top": "arx_xcorr_tb",
    "files": [
      "tb/arx_xcorr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=sweep +seed=1",
      "+test=sweep +seed=2",
      "+test=search",
      "+test=reset",
      "+test=cancel",
      "+test=adjacent",
      "+test=cancel_edges",
      "+test=fresh_start"
    ]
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
