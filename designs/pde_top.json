{
  "top": "pde_top",
  "files": [
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/line_buf.sv",
    "rtl/grad_bin.sv",
    "rtl/cell_hist.sv",
    "rtl/block_stats.sv",
    "rtl/pair_gen.sv",
    "rtl/bank_arb.sv",
    "rtl/mac_array.sv",
    "rtl/win_score.sv",
    "rtl/slice_ctrl.sv",
    "rtl/pde_slice.sv",
    "rtl/reset_sync.sv",
    "rtl/pix_in.sv",
    "rtl/stripe_dist.sv",
    "rtl/det_merge.sv",
    "rtl/ring_node.sv",
    "rtl/cfg_regs.sv",
    "rtl/slice_clock.sv",
    "rtl/pde_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "pde_top_tb",
    "files": [
      "tb/pde_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=reload",
      "+test=pyramid",
      "+test=thresholds", "+test=schedule", "+test=slices"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pde_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "pde_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pde_top/config.mk",
    "sdc": [
      "constraints/pde_top_func.sdc"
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
