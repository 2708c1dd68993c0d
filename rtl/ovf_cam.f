// camera partition, leaves first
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
