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
      "build/src/tb/obe_tb_pkg.sv",
      "build/src/tb/obe_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +engine=15",
      "+test=partition_rate +seed=2 +engine=10",
      "+test=partial +seed=3 +engine=5",
      "+test=idle +engine=12",
      "+test=deep_walks +seed=5 +engine=3",
      "+test=errors +seed=6 +engine=6",
      "+test=backpressure +seed=7 +engine=9",
      "+test=ring +seed=8 +engine=15 +second_engine=10",
      "+test=core_reset +seed=9 +engine=10",
      "+test=ring_reset +seed=10 +engine=10 +second_engine=15",
      "+test=races +seed=11 +engine=15",
      "+test=latency +seed=12 +engine=0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/src/model/obe_model.py",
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
