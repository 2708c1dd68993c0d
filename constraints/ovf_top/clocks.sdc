# Clocks of the top level

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach side {n e s w} {
    create_clock -name cam_${side}_clk -period $camera_period [get_ports cam_${side}_clk]
}
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
# The specification sets no rate for the TAP, so 40 ns is our own choice.
create_clock -name tap_tck -period $tap_period [get_ports tap_tck]

# All clocks are asynchronous to each other. They get no clock groups, since a
# group would remove the bound that crossings.sdc puts on every crossing.

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
