{
  "top": "bivalve_roc",
  "files": [
    "rtl/roc_pkg.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_forward.sv",
    "rtl/link_deframer.sv",
    "rtl/link_fifo.sv",
    "rtl/link_monitor.sv",
    "rtl/link_rx.sv",
    "rtl/link_buffer.sv",
    "rtl/merge_node.sv",
    "rtl/merge_tree.sv",
    "rtl/bunch_window.sv",
    "rtl/coinc_first.sv",
    "rtl/coinc_window.sv",
    "rtl/out_fifo.sv",
    "rtl/out_port.sv",
    "rtl/config_ring.sv",
    "rtl/config_regs.sv",
    "rtl/scan_out_mux.sv",
    "rtl/roc_core.sv",
    "rtl/bivalve_roc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "link0_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "link1_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "link2_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "link3_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "link4_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "link5_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bivalve_roc_tb",
    "files": [
      "tb/roc_tb_pkg.sv",
      "tb/link_driver.sv",
      "tb/ring_driver.sv",
      "tb/out_receiver.sv",
      "tb/roc_model.sv",
      "tb/bivalve_roc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=merge",
      "+test=links",
      "+test=deframer",
      "+test=ring",
      "+test=resets",
      "+test=hysteresis"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bivalve_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
