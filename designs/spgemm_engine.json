{
  "top": "spgemm_engine",
  "files": [
    "rtl/sram_256x64.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x128.v",
    "rtl/fp64_add.v",
    "rtl/fp64_mul.v",
    "rtl/hash_accum.v",
    "rtl/sorter.v",
    "rtl/task_queue.v",
    "rtl/bfetch.v",
    "rtl/spgemm_engine.v"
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
    "top": "spgemm_cluster_tb",
    "files": [
      "rtl/sync_2ff.v",
      "rtl/reset_sync.v",
      "rtl/event_sender.v",
      "rtl/sram_64x256.v",
      "rtl/apb_regs.v",
      "rtl/desc_port.v",
      "rtl/axi_master.v",
      "rtl/lookahead.v",
      "rtl/dispatcher.v",
      "rtl/tag_match.v",
      "rtl/victim_select.v",
      "rtl/bcache.v",
      "rtl/cret_stage.v",
      "rtl/xbar.v",
      "rtl/task_stage.v",
      "rtl/wb_buffer.v",
      "rtl/wb_collector.v",
      "rtl/spgemm_cluster.v",
      "tb/spgemm_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=bigb",
      "+test=r1_setconflict",
      "+test=r2_rewrite",
      "+test=r3_reset",
      "+test=r4_errors",
      "+test=r5_limits",
      "+test=r8_split",
      "+test=preset",
      "+test=r14_overrun",
      "+test=wstall",
      "+test=wstall +case=small +limit=8 +window=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spgemm.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/spgemm_engine.func.sdc"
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
