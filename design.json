{
  "top": "bpe",
  "files": [
    "rtl/bpe_clock_gate.sv",
    "rtl/bpe_sync.sv",
    "rtl/bpe_reset_sync.sv",
    "rtl/bpe_table_ram.sv",
    "rtl/bpe_hist_ram.sv",
    "rtl/bpe_bist_port.sv",
    "rtl/bpe_mul16.sv",
    "rtl/bpe_lane.sv",
    "rtl/bpe_divider.sv",
    "rtl/bpe_result_fifo.sv",
    "rtl/bpe_peak.sv",
    "rtl/bpe_ring.sv",
    "rtl/bpe_ring_core.sv",
    "rtl/bpe_mbist.sv",
    "rtl/bpe_passthrough.sv",
    "rtl/bpe_ingress.sv",
    "rtl/bpe_geometry.sv",
    "rtl/bpe_dispatch.sv",
    "rtl/bpe_control.sv",
    "rtl/bpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "bpe_tb",
    "files": [
      "tb/bpe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=slots",
      "+test=geometry",
      "+test=results",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=g_lane[5].u_lane.u_table +sram_fault_word=300 +sram_fault_bit=9",
      "+test=model"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bpe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_track_cycles",
    "claimed": 1088
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
