# Camera partition, hardened once and placed four times at the top
include = "signoff/ovf_cam.limits.toml"
design = "build/source/ovf_cam.json"

[files]
synth = "build/synth/ovf_cam/ovf_cam.v"
def = "build/ovf_cam/final/ovf_cam.def"
gds = "build/ovf_cam/final/ovf_cam.gds"

# The extra rules of the kit's DRC deck are left out, as a release run
# leaves them out above 10,000 cells. Run alone (make drc-extra-cam) on the
# filled GDS of release 1.1 they ended in 2,250 s and found nothing in any
# of their 862 rules (run 09).
[decks]
extra_rules = false
# the kit's density rules, on the filled GDS
density = true

[[mode]]
name = "func"
sdc = ["constraints/ovf_cam/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ovf_cam/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ovf_cam/mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ovf_cam/capture.sdc"]

# capture pulses at the shift rate
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0

# drivers and loads are the specification's choice for every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Capture runs at the shift rate and takes the budgets below, since the
# specification gives it none of its own.

# camera link: 0.2 ns of the top's 4.5 ns is kept for the top's port buffer and wire
[[timing.port]]
name = ["cam_*"]
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

# core-side ports are register to register across the boundary: 5.0 ns outside
[[timing.port]]
name = ["pix_*", "win_*", "smp_*", "cfg_*", "bist_*"]
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist", "shift", "capture"]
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

# clock-domain crossings of the window protocol
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.completed_gray", "u_ingest.marker_req", "u_ingest.cam_live", "u_window.core_live", "u_window.marker_ack", "u_window.released_gray"]
reason = "Gray row counts stepping one bit at a time, and the marker and liveness toggles and levels, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.marker_strip", "u_ingest.marker_base"]
reason = "strip marker held on the camera side until its acknowledge; the core side loads it only when the synchronized request toggles"

[[crossing]]
scheme = "reset"
from = ["cam_rst_n", "core_rst_n"]
modes = ["func", "mbist"]
reason = "outside pins, asserted asynchronously and released through a two-flop synchronizer in each domain that shares the crossing"

[[crossing]]
scheme = "reset"
from = ["bist_quiesce_q"]
modes = ["func", "mbist"]
reason = "the BIST quiesce clears the camera crossing as a reset does: it joins the raw resets at the camera side's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["cam_rst_n", "core_rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers, so each reset pin reaches its registers directly in capture; the tester holds every reset high through the capture pulses, and test_mode keeps the BIST quiesce off the crossing reset"
