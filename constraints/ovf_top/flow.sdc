# Top level: synthesis and placement

set core_period 8.68
set camera_period 10.0
set apb_period 20.0
set tap_period 40.0
source [file join [file dirname [info script]] clocks.sdc]

source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] ports.sdc]

# Test controls
# Unlike the sign-off modes, the flow leaves test_mode and scan_en free, so that
# what each reaches (the reset bypass, the clock gates' test enables and every
# scan enable) is timed and gets its buffer tree and hold repair for both values.
# They take the scan ports' budget, a quarter of the core period.
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max [expr {0.25 * $core_period}] [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]

# Both also reach each partition's camera registers, whose checks against the
# camera clock the partition's timing view carries. Those paths are static while
# a mode runs, so they get the same bound as a crossing and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {test_mode scan_en}] -to [get_clocks {cam_n_clk cam_e_clk cam_s_clk cam_w_clk}]
set_false_path -hold -from [get_ports {test_mode scan_en}] -to [get_clocks {cam_n_clk cam_e_clk cam_s_clk cam_w_clk}]
