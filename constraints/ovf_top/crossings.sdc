# Crossings between the top's clocks

# The APB register file meets core_clk through a handshake, and the TAP's BIST
# control and status registers meet it the same way. Every such path ends in a
# two-flop synchronizer or in held data that a synchronized handshake qualifies,
# so it needs only a bound of one core period, counted without clock latency,
# and no hold check. Camera data crosses to core_clk inside the partitions, and
# apb_pclk and tap_tck do not meet.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tap_tck]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]
