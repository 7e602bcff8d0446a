{
  "top": "udr_shim",
  "files": [
    "rtl/udr_pkg.sv",
    "rtl/udr_sram_256x128.sv",
    "rtl/udr_shard_memory.sv",
    "rtl/udr_shard_queue.sv",
    "rtl/udr_shard_order.sv",
    "rtl/udr_shard_issue.sv",
    "rtl/udr_shard_compare.sv",
    "rtl/udr_shard_update.sv",
    "rtl/udr_shard_retransmit.sv",
    "rtl/udr_shard_way_check.sv",
    "rtl/udr_shard.sv",
    "rtl/udr_sync.sv",
    "rtl/udr_reset_sync.sv",
    "rtl/udr_cdc_tx.sv",
    "rtl/udr_cdc_rx.sv",
    "rtl/udr_apb.sv",
    "rtl/udr_dispatch.sv",
    "rtl/udr_merge.sv",
    "rtl/udr_merge_buffer.sv",
    "rtl/udr_merge_order.sv",
    "rtl/udr_skid.sv",
    "rtl/udr_sweeper.sv",
    "rtl/udr_shim.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "udr_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/udr_ref_model.sv",
      "tb/udr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order",
      "+test=backpressure",
      "+test=window",
      "+test=sweep",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_crossing",
      "+test=random +seed=1 +rounds=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/udr_ref_model.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.v"
    },
    {
      "name": "udr_shard",
      "model": null
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/udr_shim.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
