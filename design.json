{
  "top": "sumas_irc",
  "files": [
    "rtl/common/irc_clock_gate.v",
    "rtl/common/irc_reset_sync.v",
    "rtl/common/irc_sram_256x128.v",
    "rtl/common/irc_sram_256x64.v",
    "rtl/common/irc_sync_2ff.v",
    "rtl/lane/irc_lane.v",
    "rtl/lane/irc_lane_fetch.v",
    "rtl/lane/irc_lane_mac.v",
    "rtl/lane/irc_lane_product.v",
    "rtl/solver/irc_solver.v",
    "rtl/solver/irc_solver_complex_multiplier.v",
    "rtl/solver/irc_solver_divider.v",
    "rtl/solver/irc_solver_estimate_store.v",
    "rtl/solver/irc_solver_gram.v",
    "rtl/solver/irc_solver_inverse_store.v",
    "rtl/solver/irc_solver_inverter.v",
    "rtl/solver/irc_solver_parser.v",
    "rtl/solver/irc_solver_sequencer.v",
    "rtl/solver/irc_solver_weight.v",
    "rtl/top/irc_collector.v",
    "rtl/top/irc_estimate_stage.v",
    "rtl/top/irc_ingress.v",
    "rtl/top/irc_lane_repeater.v",
    "rtl/top/irc_register_file.v",
    "rtl/top/irc_reset_tree.v",
    "rtl/top/irc_ring_node.v",
    "rtl/top/irc_slot_timer.v",
    "rtl/top/sumas_irc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_sumas_irc",
    "files": [
      "tb/tb_phy_pkg.sv",
      "tb/frontend_phy_model.sv",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/tb_sumas_irc.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=join_lead",
      "+test=straddle",
      "+test=wrong_slot",
      "+test=partial_valid",
      "+test=link_drop",
      "+test=north_stall",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=first_set"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/irc_model.py",
  "macros": [
    "frontend_phy",
    "irc_lane",
    "irc_solver",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sumas_irc.func.sdc"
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
