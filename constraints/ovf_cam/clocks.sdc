# Clocks of the camera partition

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cam_clk -period $camera_period [get_ports cam_clk]

# The two clocks are asynchronous. They get no clock groups, since a group would
# remove the bound that crossings.sdc puts on every path between them.

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
