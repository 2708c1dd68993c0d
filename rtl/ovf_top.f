// top level, leaves first
rtl/ovf_sync.sv
rtl/ovf_rst_sync.sv
rtl/ovf_rst_step.sv
rtl/ovf_clkgate.sv
rtl/ovf_mul.sv
rtl/ovf_bank.sv
rtl/ovf_collar.sv
rtl/ovf_lerp.sv
rtl/ovf_cam_coef.sv
rtl/ovf_cam_proj.sv
rtl/ovf_cam_recip.sv
rtl/ovf_cam_gather.sv
rtl/ovf_cam_interp.sv
rtl/ovf_cam_datapath.sv
rtl/ovf_cam_ingest.sv
rtl/ovf_cam_window.sv
rtl/ovf_cam.sv
rtl/ovf_linebuf.sv
rtl/ovf_rsqrt.sv
rtl/ovf_divider.sv
rtl/ovf_top_input.sv
rtl/ovf_top_normal.sv
rtl/ovf_top_weight.sv
rtl/ovf_top_blend.sv
rtl/ovf_apb_side.sv
rtl/ovf_regs_core.sv
rtl/ovf_top_regs.sv
rtl/ovf_tap.sv
rtl/ovf_bist_ctrl.sv
rtl/ovf_test.sv
rtl/ovf_top.sv
