{
  "top": "pe_tile",
  "files": [
    "build/lp/src/rtl/lepe_pkg.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/fp_leading_zeros.sv",
    "build/lp/src/rtl/fp_recip_seed.sv",
    "build/lp/src/rtl/fp_unit.sv",
    "build/lp/src/rtl/link_credit.sv",
    "build/lp/src/rtl/load_node.sv",
    "build/lp/src/rtl/operand_store.sv",
    "build/lp/src/rtl/pe_tile.sv",
    "build/lp/src/rtl/perf_counters.sv",
    "build/lp/src/rtl/receive_fifo.sv",
    "build/lp/src/rtl/ring_node.sv",
    "build/lp/src/rtl/sram_256x32.sv",
    "build/lp/src/rtl/sram_256x64.sv",
    "build/lp/src/rtl/synchronizer.sv",
    "build/lp/src/rtl/tile_issue.sv",
    "build/lp/src/rtl/tile_sequencer.sv",
    "build/lp/src/rtl/tile_writeback.sv",
    "build/lp/src/rtl/unload_node.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cluster_tb",
    "files": [
      "build/lp/src/rtl/boundary_link.sv",
      "build/lp/src/rtl/cluster.sv",
      "build/lp/src/rtl/dma_engine.sv",
      "build/lp/src/rtl/fp_adder.sv",
      "build/lp/src/rtl/fp_divider.sv",
      "build/lp/src/rtl/reduction.sv",
      "build/lp/src/rtl/reduction_control.sv",
      "build/lp/src/rtl/reset_pipeline.sv",
      "build/lp/src/rtl/shift_fifo.sv",
      "build/lp/src/rtl/skid_slice.sv",
      "build/lp/src/rtl/sum_tree.sv",
      "build/lp/src/rtl/unload_fifo.sv",
      "build/lp/src/tb/cluster_tb.sv"
    ],
    "inc": [
      "build/lp/src/tb"
    ],
    "instance": "dut.u_tile0",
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
      "tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cluster.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pe_tile.func.sdc"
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
