{
  "top": "tropicbird_idx",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bounds_sram.sv",
    "rtl/bounds_store.sv",
    "rtl/bound_scorer.sv",
    "rtl/prune_compare.sv",
    "rtl/bound_table.sv",
    "rtl/key_fetch.sv",
    "rtl/exact_scorer.sv",
    "rtl/topk_heap.sv",
    "rtl/partition_ctrl.sv",
    "rtl/partition_regs.sv",
    "rtl/idx_partition.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/port_skid.sv",
    "rtl/stream_fifo.sv",
    "rtl/proj_intake.sv",
    "rtl/key_stream.sv",
    "rtl/threshold_net.sv",
    "rtl/result_merge.sv",
    "rtl/reg_port.sv",
    "rtl/reg_bridge.sv",
    "rtl/slice_regs.sv",
    "rtl/tropicbird_idx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tropicbird_idx_tb",
    "files": [
      "tb/idx_reference_pkg.sv",
      "tb/tropicbird_idx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=queries",
      "+test=short_contexts",
      "+test=sram_overwrite",
      "+test=reset_append",
      "+test=reset_query",
      "+test=reset_register",
      "+test=registers",
      "+test=stalls",
      "+test=random_start",
      "+test=selection",
      "+test=bounds"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tropicbird_model.py",
  "macros": [
    "fakeram_256x128",
    "idx_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tropicbird_idx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_query_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
