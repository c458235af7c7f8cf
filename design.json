{
  "top": "howrah_pci",
  "files": [
    "rtl/howrah_pci_pkg.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/stream_in.sv",
    "rtl/core_ctrl.sv",
    "rtl/issue.sv",
    "rtl/crossbar.sv",
    "rtl/conditional_invert.sv",
    "rtl/conditional_select.sv",
    "rtl/norm_lane.sv",
    "rtl/sum_tree.sv",
    "rtl/accumulate.sv",
    "rtl/magnitude_step.sv",
    "rtl/output_stage.sv",
    "rtl/cdc.sv",
    "rtl/ahb_regs.sv",
    "rtl/howrah_pci.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "howrah_pci_tb",
    "files": [
      "tb/howrah_pci_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=extremes",
      "+test=modes",
      "+test=errors",
      "+test=registers",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=transfer_fabric +verilator+rand+reset+2 +verilator+seed+5",
      "+test=transfer_core",
      "+test=control_replaced",
      "+test=bus_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/howrah_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_at_four_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
