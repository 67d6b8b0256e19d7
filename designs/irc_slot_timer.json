{
  "top": "irc_slot_timer",
  "files": [
    "rtl/top/irc_slot_timer.v"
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
    "top": "tb_irc_slot_timer",
    "files": [
      "tb/tb_irc_slot_timer.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=cutoff",
      "+test=flip",
      "+test=symbols",
      "+test=reset",
      "+test=idle",
      "+test=settings",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
