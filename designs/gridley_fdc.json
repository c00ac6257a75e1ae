{
  "top": "gridley_fdc",
  "files": [
    "rtl/common/fdc_clock_gate.sv",
    "rtl/common/fdc_sram_hist.sv",
    "rtl/common/fdc_sram_bank.sv",
    "rtl/common/fdc_booth_product.sv",
    "rtl/common/fdc_sync.sv",
    "rtl/common/fdc_reset_sync.sv",
    "rtl/common/fdc_reset_gate.sv",
    "rtl/common/fdc_clock_mux.sv",
    "rtl/branch/fdc_symbol_control.sv",
    "rtl/branch/fdc_history.sv",
    "rtl/branch/fdc_estimate.sv",
    "rtl/branch/fdc_complex_product.sv",
    "rtl/branch/fdc_equalizer.sv",
    "rtl/branch/fdc_sparse_update.sv",
    "rtl/branch/fdc_live_set.sv",
    "rtl/branch/fdc_shadow_set.sv",
    "rtl/branch/fdc_sequencer.sv",
    "rtl/branch/fdc_branch.sv",
    "rtl/top/fdc_clock_root.sv",
    "rtl/top/fdc_io.sv",
    "rtl/top/fdc_basis.sv",
    "rtl/top/fdc_agent.sv",
    "rtl/top/fdc_bridge.sv",
    "rtl/top/fdc_bridge_request.sv",
    "rtl/top/fdc_domain_ctrl.sv",
    "rtl/top/fdc_regport.sv",
    "rtl/top/gridley_fdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_c0",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_c1",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_cfg",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_c0_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_c1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdc_tb",
    "files": [
      "model/fdc_model_pkg.sv",
      "tb/fdc_tb_pkg.sv",
      "tb/fdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stop_restart",
      "+test=resets",
      "+test=reset_length +seed=1",
      "+test=reset_length +seed=2",
      "+test=phases",
      "+test=profile",
      "+test=regs",
      "+test=saturation",
      "+test=low_level",
      "+test=corners",
      "+test=cfg_reset_access"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fdc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "fdc_branch"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/gridley_fdc.tcl",
    "sdc": [
      "constraints/gridley_fdc.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
