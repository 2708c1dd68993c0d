# Power grid of the top
# Metal1 rails and TopMetal1 straps in the band, TopMetal2 straps over the
# whole die, joined to the partitions' TopMetal1 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Band and die
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 18.9
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 24.0 -pitch 60.0 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions, through their TopMetal1 pins
define_pdn_grid -name partition -macro -cells ovf_cam -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Line buffers
# Their supply pins run upright on Metal4, VDD! only in the lowest 47 um.
define_pdn_grid -name line_buffer -macro -cells RM_IHPSG13_2P_256x16_c2_bm_bist -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid line_buffer -layer Metal5 -width 2.0 -spacing 5.56 -pitch 15.12 -offset 5.0
add_pdn_connect -grid line_buffer -layers {Metal4 Metal5}
add_pdn_connect -grid line_buffer -layers {Metal5 TopMetal1}
