{
  "top": "sort_slice",
  "files": [
    "build/power/src/rtl/sort_slice_pkg.sv",
    "build/power/src/rtl/sram_256x64.sv",
    "build/power/src/rtl/sram_256x64_gated.sv",
    "build/power/src/rtl/sram_128x64.sv",
    "build/power/src/rtl/clock_gate.sv",
    "build/power/src/rtl/sync_cell.sv",
    "build/power/src/rtl/reset_sync.sv",
    "build/power/src/rtl/refill_arbiter.sv",
    "build/power/src/rtl/merge_leaf.sv",
    "build/power/src/rtl/merge_node.sv",
    "build/power/src/rtl/run_buffer.sv",
    "build/power/src/rtl/merge_tree.sv",
    "build/power/src/rtl/tie_resolver.sv",
    "build/power/src/rtl/index_buffer.sv",
    "build/power/src/rtl/descriptor_queue.sv",
    "build/power/src/rtl/payload_loader.sv",
    "build/power/src/rtl/gather_scheduler.sv",
    "build/power/src/rtl/reorder_buffer.sv",
    "build/power/src/rtl/gather_output.sv",
    "build/power/src/rtl/gather.sv",
    "build/power/src/rtl/config_crossing.sv",
    "build/power/src/rtl/report_crossing.sv",
    "build/power/src/rtl/apb_registers.sv",
    "build/power/src/rtl/sort_slice.sv"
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
      "build/reset/src/tb/sort_slice_tb_pkg.sv",
      "build/reset/src/tb/sort_slice_tb.sv"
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
      "+test=errors"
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
