{
  "top": "obe_partition",
  "files": [
    "rtl/clock_reset_control.sv",
    "rtl/clock_gate.sv",
    "rtl/synchroniser.sv",
    "rtl/reset_synchroniser.sv",
    "rtl/ring_node.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/age_order.sv",
    "rtl/book_init.sv",
    "rtl/commit_unit.sv",
    "rtl/context_table.sv",
    "rtl/forward_unit.sv",
    "rtl/free_list.sv",
    "rtl/header_store.sv",
    "rtl/intake.sv",
    "rtl/node_store.sv",
    "rtl/result_tx.sv",
    "rtl/walk_context.sv",
    "rtl/obe_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "rtl/dispatch.sv",
      "rtl/feed_rx.sv",
      "rtl/merge.sv",
      "rtl/obe_engine.sv",
      "rtl/result_queue.sv",
      "rtl/tob_store.sv",
      "rtl/tob_tx.sv",
      "rtl/top_counters.sv",
      "build/src/tb/obe_tb_pkg.sv",
      "build/src/tb/obe_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/obe_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "partition_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
