{
  "top": "idx_partition",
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
    "rtl/idx_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tropicbird_idx_tb",
    "files": [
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
      "rtl/tropicbird_idx.sv",
      "tb/idx_reference_pkg.sv",
      "tb/tropicbird_idx_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/idx_partition.sdc"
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
