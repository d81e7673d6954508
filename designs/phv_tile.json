{
  "top": "phv_tile",
  "files": [
    "rtl/phv_clock_gate.v",
    "rtl/phv_crossbar.v",
    "rtl/phv_thread_maps.v",
    "rtl/phv_dep_check.v",
    "rtl/phv_merge.v",
    "rtl/phv_wait_line.v",
    "rtl/phv_payload_stage.v",
    "rtl/phv_tile.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "phv_top_tb",
    "instance": "dut.u_tile_0",
    "files": [
      "rtl/phv_sync.v",
      "rtl/phv_reset_sync.v",
      "rtl/phv_head.v",
      "rtl/phv_tail.v",
      "rtl/phv_regport.v",
      "rtl/phv_top.v",
      "tb/phv_top_tb.sv"
    ],
    "inc": ["rtl", "tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle_backpressure",
      "+test=map_writes",
      "+test=map_readback",
      "+test=bypass",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_during_access",
      "+test=async_reset",
      "+test=map_in_flight",
      "+test=both_resets",
      "+test=selects"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/phv_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/phv_tile.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
