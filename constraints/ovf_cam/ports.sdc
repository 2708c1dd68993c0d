# Ports of the camera partition

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# 10 fF in the library unit (pF)
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Camera link
# The top's 4.5 ns link budget, less 0.2 ns for the top's port buffer and the
# wire from the die edge to these pins.
set link [at_mean_arrival cam_clk]
set link_inputs [get_ports {cam_valid cam_data* cam_first cam_strip*}]
set_input_delay {*}$link -max 4.7 $link_inputs
set_input_delay {*}$link -min 0.0 $link_inputs
set_output_delay {*}$link -max 4.7 [get_ports cam_ready]
set_output_delay {*}$link -min 0.0 [get_ports cam_ready]

# Core side: feed, window status, samples, configuration and BIST
# Every core-side signal is registered on both sides of the boundary, here and in
# the top. Of the 8.68 ns period, 0.26 ns is uncertainty. A budget of 5.0 ns
# outside the partition leaves the top about 4.5 ns for the wire and buffers
# between the levels once its own clock-to-output or setup (about 0.5 ns) is
# taken off, which is more than half the period. The partition keeps
# 8.68 - 0.26 - 5.0 = 3.42 ns between each pin and its register. In shift mode
# the same 5.0 ns stands against 40 ns.
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {pix_* cfg_enable cfg_write cfg_read cfg_addr* cfg_wdata* cfg_commit
    bist_en bist_quiesce bist_wr bist_rd bist_addr* bist_bg bist_val bist_clear}]
set core_outputs [get_ports {win_* smp_* cfg_rdata* cfg_pending bist_quiesce_ack bist_fail*}]
set_input_delay {*}$core -max 5.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 5.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Scan chains
# Chains 0 to 4 shift on core_clk and chain 5 on cam_clk. The top passes each
# chain straight to its own pins and takes a quarter of the period there, so a
# partition scan port gets half its chain's period (20 ns in shift mode) and the
# wires between the levels the remaining quarter.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$link -max [expr {0.5 * $camera_period}] [get_ports {scan_in[5]}]
set_input_delay {*}$link -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$link -max [expr {0.5 * $camera_period}] [get_ports {scan_out[5]}]
set_output_delay {*}$link -min 0.0 [get_ports {scan_out[5]}]

# Asynchronous resets
# Each reset is asserted without a clock and released through two-flop
# synchronizers in every domain that it reaches, so it has no input delay. Its
# wires are bounded by one core period, and removal is left to the synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cam_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cam_rst_n}]
