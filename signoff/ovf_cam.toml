# Camera partition, hardened once and placed four times at the top
include = "signoff/ovf_cam.limits.toml"
design = "designs/ovf_cam.json"

[files]
synth = "build/synth/ovf_cam/ovf_cam.v"
def = "build/ovf_cam/final/ovf_cam.def"
gds = "build/ovf_cam/final/ovf_cam.gds"

[[mode]]
name = "func"
sdc = ["constraints/ovf_cam/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ovf_cam/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ovf_cam/mbist.sdc"]

# drivers and loads are the specification's choice for every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# camera link: 0.2 ns of the top's 4.5 ns is kept for the top's port buffer and wire
[[timing.port]]
name = ["cam_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

# core-side ports are register to register across the boundary: 5.0 ns outside
[[timing.port]]
name = ["pix_*", "win_*", "smp_*", "cfg_*", "bist_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the partition is tested where it stands, in the top's bench, beside the line buffers
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
