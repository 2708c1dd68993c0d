{
  "top": "ovf_top",
  "files": [
    "rtl/ovf_sync.sv",
    "rtl/ovf_rst_sync.sv",
    "rtl/ovf_rst_step.sv",
    "rtl/ovf_clkgate.sv",
    "rtl/ovf_mul.sv",
    "rtl/ovf_bank.sv",
    "rtl/ovf_collar.sv",
    "rtl/ovf_lerp.sv",
    "rtl/ovf_cam_coef.sv",
    "rtl/ovf_cam_proj.sv",
    "rtl/ovf_cam_recip.sv",
    "rtl/ovf_cam_gather.sv",
    "rtl/ovf_cam_interp.sv",
    "rtl/ovf_cam_datapath.sv",
    "rtl/ovf_cam_ingest.sv",
    "rtl/ovf_cam_window.sv",
    "rtl/ovf_cam.sv",
    "rtl/ovf_linebuf.sv",
    "rtl/ovf_rsqrt.sv",
    "rtl/ovf_divider.sv",
    "rtl/ovf_top_input.sv",
    "rtl/ovf_top_normal.sv",
    "rtl/ovf_top_weight.sv",
    "rtl/ovf_top_blend.sv",
    "rtl/ovf_apb_side.sv",
    "rtl/ovf_regs_core.sv",
    "rtl/ovf_top_regs.sv",
    "rtl/ovf_tap.sv",
    "rtl/ovf_bist_ctrl.sv",
    "rtl/ovf_test.sv",
    "rtl/ovf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "cam_n_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "cam_e_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "cam_s_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "cam_w_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tap_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cam_n_rst_n",
      "active": "low"
    },
    {
      "port": "cam_e_rst_n",
      "active": "low"
    },
    {
      "port": "cam_s_rst_n",
      "active": "low"
    },
    {
      "port": "cam_w_rst_n",
      "active": "low"
    },
    {
      "port": "apb_presetn",
      "active": "low"
    },
    {
      "port": "tap_trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "ovf_tb",
    "files": [
      "tb/ovf_tb_pkg.sv",
      "tb/ovf_tb_cases.sv",
      "tb/ovf_tb_apb.sv",
      "tb/ovf_tb_tap.sv",
      "tb/ovf_tb_height.sv",
      "tb/ovf_tb_camera.sv",
      "tb/ovf_tb_check.sv",
      "tb/ovf_tb_flow.sv",
      "tb/ovf_tb_upset.sv",
      "tb/ovf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=sweep",
      "+test=random +seed=3 +verilator+rand+reset+2",
      "+test=random +seed=11 +verilator+rand+reset+2",
      "+test=commit",
      "+test=disable",
      "+test=late",
      "+test=strips",
      "+test=edges",
      "+test=bist",
      "+test=numbering"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ovf_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "ovf_cam"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ovf_top/config.mk",
    "sdc": [
      "constraints/ovf_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fused_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
