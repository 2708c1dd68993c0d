# Camera partition: synthesis and placement

set core_period 8.68
set camera_period 10.0
source [file join [file dirname [info script]] clocks.sdc]

source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] ports.sdc]

# Test controls
# Unlike the sign-off modes, the flow leaves test_mode and scan_en free, so that
# what each reaches (the reset bypass, the clock gates' test enables and every
# scan enable) is timed and gets its buffer tree and hold repair for both values.
# They come from the top's test pins like the scan chains and take the same
# budget, half the core period. Their paths into cam_clk registers fall under
# the core_clk to cam_clk bound.
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]
