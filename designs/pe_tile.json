{
  "top": "pe_tile",
  "files": [
    "rtl/lepe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fp_leading_zeros.sv",
    "rtl/fp_recip_seed.sv",
    "rtl/fp_unit.sv",
    "rtl/link_credit.sv",
    "rtl/load_node.sv",
    "rtl/operand_store.sv",
    "rtl/pe_tile.sv",
    "rtl/perf_counters.sv",
    "rtl/receive_fifo.sv",
    "rtl/ring_node.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/synchronizer.sv",
    "rtl/tile_issue.sv",
    "rtl/tile_sequencer.sv",
    "rtl/tile_writeback.sv",
    "rtl/unload_node.sv"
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
      "rtl/boundary_link.sv",
      "rtl/cluster.sv",
      "rtl/dma_engine.sv",
      "rtl/fp_adder.sv",
      "rtl/fp_divider.sv",
      "rtl/reduction.sv",
      "rtl/reduction_control.sv",
      "rtl/reset_pipeline.sv",
      "rtl/shift_fifo.sv",
      "rtl/skid_slice.sv",
      "rtl/sum_tree.sv",
      "rtl/unload_fifo.sv",
      "tb/cluster_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=dma +seed=1",
      "+test=fpvec",
      "+test=links +seed=1",
      "+test=reduction +seed=1",
      "+test=ring +seed=1",
      "+test=hazards",
      "+test=reset_core +seed=1",
      "+test=reset_ring +seed=1",
      "+test=dma +seed=2",
      "+test=links +seed=2",
      "+test=cg_stress +seed=3"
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
