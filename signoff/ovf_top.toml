# Top level: height path, blend, registers, test, and the four partitions
include = "signoff/ovf_top.limits.toml"
design = "build/source/design.json"

[files]
synth = "build/synth/ovf_top/ovf_top.v"
def = "build/ovf_top/final/ovf_top.def"
gds = "build/ovf_top/final/ovf_top.gds"

# The extra rules of the kit's DRC deck are left out, as a release run
# leaves them out above 10,000 cells. Run alone (make drc-extra-top) on the
# filled GDS of release 1.1 they ended in 3,760 s with no marker, the
# latch-up rules included (run 09).
[decks]
extra_rules = false
# the kit's density rules, on the filled GDS
density = true

[[mode]]
name = "func"
sdc = ["constraints/ovf_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ovf_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ovf_top/mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ovf_top/capture.sdc"]

# drivers and loads are the specification's choice for every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# the TAP clock's rate is not a requirement of the specification; 25 MHz is the team's choice
[[timing.clock]]
name = ["tap_tck"]
modes = ["func", "mbist"]
period_ns = 40.0

# capture times every clock at the shift rate, tap_tck too, though the tester leaves it still
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0

# Capture runs at the shift rate and takes the shift budgets, since the
# specification gives it none of its own.
[[timing.port]]
name = ["tap_tms", "tap_tdi", "tap_tdo"]
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# shift and capture keep the functional port budgets of the specification
[[timing.port]]
name = ["hgt_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["fus_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["cam_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["apb_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Supply enters at three TopMetal2 taps per rail on the north edge and three
# on the south edge, at about W/6, W/2 and 5W/6: the tap straps that the
# grid script draws to the die's edges, 3.815 um inside the north edge and
# on the south edge stripe, for the outline of run 11
[power]
sources.VDD = [["TopMetal2", 772.620, 2211.265], ["TopMetal2", 772.620, 7.500], ["TopMetal2", 2227.720, 2211.265], ["TopMetal2", 2227.720, 7.500], ["TopMetal2", 3708.060, 2211.265], ["TopMetal2", 3708.060, 7.500]]
sources.VSS = [["TopMetal2", 734.820, 2211.265], ["TopMetal2", 734.820, 7.500], ["TopMetal2", 2195.960, 2211.265], ["TopMetal2", 2195.960, 7.500], ["TopMetal2", 3670.260, 2211.265], ["TopMetal2", 3670.260, 7.500]]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "ovf_cam"
lef = "build/ovf_cam/abstract/ovf_cam.lef"
gds = "build/ovf_cam/final/ovf_cam.gds"
lib = { slow = "build/ovf_cam/abstract/ovf_cam_slow.lib", typical = "build/ovf_cam/abstract/ovf_cam_typ.lib", fast = "build/ovf_cam/abstract/ovf_cam_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# APB accesses start on apb_psel alone, and the registers are word-aligned
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "an access starts on apb_psel alone, so that one whose setup cycle falls in the release of the APB reset still runs, and the registers are word-aligned"

# clock-domain crossings of the registers and the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb_side.req_toggle", "u_regs.u_regs_core.ack_toggle", "u_test.u_tap.start_toggle", "u_test.u_tap.abort_toggle"]
reason = "request and acknowledge toggles of the APB and TAP crossings, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_test.u_bist_ctrl.done", "u_test.u_bist_ctrl.running", "u_test.u_bist_ctrl.fail"]
reason = "BIST status levels, each through two flops; the fail bits change only while BIST runs, and the TAP reads them once done has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb_side.req_write", "u_regs.u_apb_side.req_addr", "u_regs.u_apb_side.req_wdata"]
reason = "held on the APB side from the request toggle until its acknowledge; the core side loads them only when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_regs_core.resp_error", "u_regs.u_regs_core.resp_data"]
reason = "held on the core side until the next request; the APB side loads them only when the synchronized acknowledge toggles"

# The partitions synchronize their own resets, as their sign-off checks
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cam_n_rst_n", "cam_e_rst_n", "cam_s_rst_n", "cam_w_rst_n"]
to = ["u_cam_n.core_rst_n", "u_cam_e.core_rst_n", "u_cam_s.core_rst_n", "u_cam_w.core_rst_n", "u_cam_n.cam_rst_n", "u_cam_e.cam_rst_n", "u_cam_s.cam_rst_n", "u_cam_w.cam_rst_n"]
reason = "reset pins of the partitions, each released inside through a two-flop synchronizer in every domain that it resets, which the partition's own sign-off run checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn", "tap_trst_n"]
modes = ["func", "mbist"]
reason = "outside pins, asserted asynchronously and released through a two-flop synchronizer in each domain that they reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn", "tap_trst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers, so each reset pin reaches its registers directly in capture; the tester holds every reset high through the capture pulses"
