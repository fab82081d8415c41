{
  "top": "vma_pair",
  "files": [
    "rtl/vma_clock_gate.sv",
    "rtl/vma_sync.sv",
    "rtl/vma_reset_sync.sv",
    "rtl/vma_sram.sv",
    "rtl/vma_response_gate.sv",
    "rtl/vma_apb_port.sv",
    "rtl_1_3_1/vma_reg_bridge.sv",
    "rtl_rev1/vma_regs.sv",
    "rtl/vma_frame_start.sv",
    "rtl/vma_raster.sv",
    "rtl/vma_binner.sv",
    "rtl_rev1/vma_mac_lane.sv",
    "rtl_rev1/vma_mac.sv",
    "rtl/vma_accum.sv",
    "rtl/vma_frame_mem.sv",
    "rtl/vma_readout.sv",
    "rtl_rev1/vma.sv",
    "rtl/vma_pair.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vma_pair_tb",
    "files": [
      "model/vma_model.sv",
      "tb/vma_apb_master.sv",
      "tb/vma_pair_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=apb",
      "+test=frames",
      "+test=forward",
      "+test=sweeps",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_access"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vma_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "vma"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile.pair",
    "sdc": [
      "constraints/vma_pair_func.sdc"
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
