{
  "top": "udr_shard",
  "files": [
    "build/reve/src/rtl/udr_pkg.sv",
    "build/reve/src/rtl/udr_sram_256x128.sv",
    "build/reve/src/rtl/udr_shard_memory.sv",
    "build/reve/src/rtl/udr_shard_queue.sv",
    "build/reve/src/rtl/udr_shard_order.sv",
    "build/reve/src/rtl/udr_shard_issue.sv",
    "build/reve/src/rtl/udr_shard_compare.sv",
    "build/reve/src/rtl/udr_shard_update.sv",
    "build/reve/src/rtl/udr_shard_retransmit.sv",
    "build/reve/src/rtl/udr_shard_way_check.sv",
    "build/reve/src/rtl/udr_shard.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "udr_tb",
    "files": [
      "build/reve/src/rtl/udr_sync.sv",
      "build/reve/src/rtl/udr_reset_sync.sv",
      "build/reve/src/rtl/udr_cdc_tx.sv",
      "build/reve/src/rtl/udr_cdc_rx.sv",
      "build/reve/src/rtl/udr_apb.sv",
      "build/reve/src/rtl/udr_dispatch.sv",
      "build/reve/src/rtl/udr_merge.sv",
      "build/reve/src/rtl/udr_merge_buffer.sv",
      "build/reve/src/rtl/udr_merge_order.sv",
      "build/reve/src/rtl/udr_skid.sv",
      "build/reve/src/rtl/udr_sweeper.sv",
      "build/reve/src/rtl/udr_shim.sv",
      "build/reve/src/tb/models/fakeram_256x128.v",
      "build/reve/src/tb/udr_ref_model.sv",
      "build/reve/src/tb/udr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_shard[0].u_shard",
    "plusargs": [
      "+test=workload",
      "+test=latency,backpressure",
      "+test=order",
      "+test=window",
      "+test=sweep",
      "+test=apb",
      "+test=reset_core,reset_apb,reset_both",
      "+test=reset_crossing",
      "+test=random +seed=1 +rounds=2",
      "+test=first_psn_stall",
      "+test=first_psn_both,first_psn_reset",
      "+test=status_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/reve/src/tb/udr_ref_model.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "build/reve/src/tb/models/fakeram_256x128.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/udr_shard.func.sdc"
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
