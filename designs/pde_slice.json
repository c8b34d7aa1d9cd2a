{
  "top": "pde_slice",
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
    "rtl/pde_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pde_top_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/pix_in.sv",
      "rtl/stripe_dist.sv",
      "rtl/det_merge.sv",
      "rtl/ring_node.sv",
      "rtl/cfg_regs.sv",
      "rtl/slice_clock.sv",
      "rtl/pde_top.sv",
      "tb/pde_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pde_slice/config.mk",
    "sdc": [
      "constraints/pde_slice_func.sdc"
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
