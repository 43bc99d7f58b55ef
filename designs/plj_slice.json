{
  "top": "plj_slice",
  "files": [
    "rtl/plj_pkg.sv",
    "rtl/plj_sync.sv",
    "rtl/plj_reset_sync.sv",
    "rtl/plj_clock_gate.sv",
    "rtl/plj_sram_256x64.sv",
    "rtl/plj_ring_node.sv",
    "rtl/plj_slice_regs.sv",
    "rtl/plj_open_table.sv",
    "rtl/plj_delta.sv",
    "rtl/plj_delta_buffer.sv",
    "rtl/plj_ingress.sv",
    "rtl/plj_slice_commit.sv",
    "rtl/plj_replay_out.sv",
    "rtl/plj_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "plj_tb",
    "files": [
      "rtl/plj_crc32c.sv",
      "rtl/plj_sram_512x64.sv",
      "rtl/plj_secded_enc.sv",
      "rtl/plj_secded_dec.sv",
      "rtl/plj_journal_index.sv",
      "rtl/plj_cpl_tracker.sv",
      "rtl/plj_commit_seq.sv",
      "rtl/plj_axi_master.sv",
      "rtl/plj_walker.sv",
      "rtl/plj_dma_stage.sv",
      "rtl/plj_dma_pipe.sv",
      "rtl/plj_top_regs.sv",
      "rtl/plj_top.sv",
      "model/plj_ref_pkg.sv",
      "tb/plj_tb_pkg.sv",
      "tb/plj_tb_nv.sv",
      "tb/plj_tb_engine.sv",
      "tb/plj_tb_dma.sv",
      "tb/plj_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=overlap",
      "+test=nv_errors",
      "+test=tokens",
      "+test=reset_core",
      "+test=power_loss",
      "+test=retire_order",
      "+test=resets_other",
      "+test=ring_traffic",
      "+test=review_cases",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/plj_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/plj_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
