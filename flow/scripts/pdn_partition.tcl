# Power grid of a partition
# Metal1 rails, Metal5 straps over the logic and across the banks, and
# TopMetal1 straps, which are the partition's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Logic
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 18.9

# Metal1 and Metal5 both run east-west, so the rails join TopMetal1 directly.
# Each Metal5 strap lies midway between two rails: over a rail it blocked the
# rail's vias, and the grid then left rows unconnected (PDN-0179).
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 13.12 -pitch 30.24 -offset 1.89
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Banks
# The banks' supply pins run upright on Metal4, VDD! only in the lowest
# 47 um, so the straps across them are closer than over the logic.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -spacing 5.56 -pitch 15.12 -offset 5.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
