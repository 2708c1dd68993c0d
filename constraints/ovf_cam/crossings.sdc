# Crossings between core_clk and cam_clk

# Every path between the two clocks ends in a two-flop synchronizer, in a Gray
# row count through synchronizers, or in held data that a synchronized handshake
# qualifies. Its delay needs only a bound of one core period, counted without
# clock latency, and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam_clk]
set_false_path -hold -from [get_clocks cam_clk] -to [get_clocks core_clk]
