{
  "top": "gcu_top",
  "files": [
    "build/b0/rtl/gcu_slice_pkg.sv",
    "build/b0/rtl/gcu_clock_gate.sv",
    "build/b0/rtl/gcu_bank_ram.sv",
    "build/b0/rtl/gcu_pending_ram.sv",
    "build/b0/rtl/gcu_quantize.sv",
    "build/b0/rtl/gcu_vertex_write.sv",
    "build/b0/rtl/gcu_pending.sv",
    "build/b0/rtl/gcu_gather.sv",
    "build/b0/rtl/gcu_collect.sv",
    "build/b0/rtl/gcu_bounds.sv",
    "build/b0/rtl/gcu_morton.sv",
    "build/b0/rtl/gcu_record.sv",
    "build/b0/rtl/gcu_slice.sv",
    "build/b0/rtl/gcu_reset_sync.sv",
    "build/b0/rtl/gcu_input.sv",
    "build/b0/rtl/gcu_dealer.sv",
    "build/b0/rtl/gcu_merge_node.sv",
    "build/b0/rtl/gcu_output.sv",
    "build/b0/rtl/gcu_regs.sv",
    "build/b0/rtl/gcu_regs_core.sv",
    "build/b0/rtl/gcu_top.sv"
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
      "build/b0/tb/gcu_tb.sv"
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
      "+test=axi",
      "+test=revision_b0 +cases=tests/cases/b0"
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
      "constraints/gcu_top_compact.func.sdc"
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
