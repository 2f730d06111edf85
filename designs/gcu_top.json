{
  "top": "gcu_top",
  "files": [
    "rtl/gcu_slice_pkg.sv",
    "rtl/gcu_clock_gate.sv",
    "rtl/gcu_bank_ram.sv",
    "rtl/gcu_pending_ram.sv",
    "rtl/gcu_quantize.sv",
    "rtl/gcu_vertex_write.sv",
    "rtl/gcu_pending.sv",
    "rtl/gcu_gather.sv",
    "rtl/gcu_collect.sv",
    "rtl/gcu_bounds.sv",
    "rtl/gcu_morton.sv",
    "rtl/gcu_record.sv",
    "rtl/gcu_slice.sv",
    "rtl/gcu_reset_sync.sv",
    "rtl/gcu_input.sv",
    "rtl/gcu_dealer.sv",
    "rtl/gcu_merge_node.sv",
    "rtl/gcu_output.sv",
    "rtl/gcu_regs.sv",
    "rtl/gcu_regs_core.sv",
    "rtl/gcu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gcu_tb",
    "files": [
      "tb/gcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges",
      "+test=config",
      "+test=backpressure",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=axi"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gcu_model.py",
  "macros": [
    "gcu_slice",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/gcu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triangles_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
