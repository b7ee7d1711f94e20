{
  "top": "sort_slice",
  "files": [
    "rtl/sort_slice_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/refill_arbiter.sv",
    "rtl/merge_leaf.sv",
    "rtl/merge_node.sv",
    "rtl/run_buffer.sv",
    "rtl/merge_tree.sv",
    "rtl/tie_resolver.sv",
    "rtl/index_buffer.sv",
    "rtl/descriptor_queue.sv",
    "rtl/payload_loader.sv",
    "rtl/gather_scheduler.sv",
    "rtl/reorder_buffer.sv",
    "rtl/gather_output.sv",
    "rtl/gather.sv",
    "rtl/config_crossing.sv",
    "rtl/report_crossing.sv",
    "rtl/apb_registers.sv",
    "rtl/sort_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "sort_slice_tb",
    "files": [
      "build/eco/src/tb/sort_slice_tb_pkg.sv",
      "build/eco/src/tb/sort_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=ties",
      "+test=sizes",
      "+test=stalls",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_width",
      "+test=config",
      "+test=hazards",
      "+test=latency",
      "+test=errors",
      "+test=framing_live",
      "+test=report_apb_reset",
      "+test=report_core_reset",
      "+test=reset_access"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sort_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
