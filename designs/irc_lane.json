{
  "top": "irc_lane",
  "files": [
    "rtl/common/irc_clock_gate.v",
    "rtl/common/irc_sram_256x64.v",
    "rtl/lane/irc_lane.v",
    "rtl/lane/irc_lane_fetch.v",
    "rtl/lane/irc_lane_mac.v",
    "rtl/lane/irc_lane_product.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_irc_lane",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/tb_irc_lane.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=gaps",
      "+test=reset",
      "+test=prefetch"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/irc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/irc_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
