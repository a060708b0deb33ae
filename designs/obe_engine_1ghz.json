{
  "top": "obe_engine",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "obe_engine_tb",
    "files": [
      "tb/obe_tb_pkg.sv",
      "tb/obe_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=partition_rate +seed=2",
      "+test=partial +seed=3",
      "+test=idle",
      "+test=deep_walks +seed=5",
      "+test=errors +seed=6",
      "+test=backpressure +seed=7",
      "+test=ring +seed=8",
      "+test=core_reset +seed=9",
      "+test=ring_reset +seed=10",
      "+test=races +seed=11",
      "+test=latency +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/obe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "obe_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/obe_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "engine_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
