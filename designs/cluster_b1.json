{
  "top": "cluster",
  "files": [
    "build/b1/src/rtl/lepe_pkg.sv",
    "build/b1/src/rtl/boundary_link.sv",
    "build/b1/src/rtl/clock_gate.sv",
    "build/b1/src/rtl/cluster.sv",
    "build/b1/src/rtl/dma_engine.sv",
    "build/b1/src/rtl/fp_adder.sv",
    "build/b1/src/rtl/fp_divider.sv",
    "build/b1/src/rtl/fp_leading_zeros.sv",
    "build/b1/src/rtl/fp_recip_seed.sv",
    "build/b1/src/rtl/fp_unit.sv",
    "build/b1/src/rtl/link_credit.sv",
    "build/b1/src/rtl/load_node.sv",
    "build/b1/src/rtl/operand_store.sv",
    "build/b1/src/rtl/pe_tile.sv",
    "build/b1/src/rtl/perf_counters.sv",
    "build/b1/src/rtl/receive_fifo.sv",
    "build/b1/src/rtl/reduction.sv",
    "build/b1/src/rtl/reduction_control.sv",
    "build/b1/src/rtl/reset_pipeline.sv",
    "build/b1/src/rtl/ring_node.sv",
    "build/b1/src/rtl/shift_fifo.sv",
    "build/b1/src/rtl/skid_slice.sv",
    "build/b1/src/rtl/sram_256x32.sv",
    "build/b1/src/rtl/sram_256x64.sv",
    "build/b1/src/rtl/sum_tree.sv",
    "build/b1/src/rtl/synchronizer.sv",
    "build/b1/src/rtl/tile_issue.sv",
    "build/b1/src/rtl/tile_sequencer.sv",
    "build/b1/src/rtl/tile_writeback.sv",
    "build/b1/src/rtl/unload_fifo.sv",
    "build/b1/src/rtl/unload_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "cluster_tb",
    "files": [
      "build/b1/src/tb/cluster_tb.sv"
    ],
    "inc": [
      "build/b1/src/tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=dma +seed=1 +seeds=2",
      "+test=fpvec",
      "+test=links +seed=1 +seeds=2",
      "+test=reduction +seed=1",
      "+test=ring +seed=1",
      "+test=hazards",
      "+test=reset_core +seed=1",
      "+test=reset_ring +seed=1",
      "+test=cg_stress +seed=3",
      "+test=b0_loops +seed=1 +seeds=2",
      "+test=b0_cg"
    ],
    "data": [
      "build/b1/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cluster.py",
  "macros": [
    "pe_tile",
    "reduction",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_issue_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
